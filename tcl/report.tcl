# result/report.txt and result/candidates.tsv

proc recoup::scene_folders {snap} {
    return [lsort [glob -nocomplain -types d -directory $snap scene_*]]
}

proc recoup::scene_figures {dir} {
    set setup_checks {setup recovery clock_gating_setup max_delay output_setup}
    set wns ""
    set tns 0.0
    set failing 0
    set hold ""
    foreach row [recoup::tsv_rows $dir/endpoints.tsv] {
        lassign $row pin check clock slack
        if {$slack eq "-"} {
            continue
        }
        if {$check in $setup_checks} {
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        } elseif {$hold eq "" || $slack < $hold} {
            set hold $slack
        }
    }
    set violations [llength [recoup::tsv_rows $dir/violations.tsv]]
    lassign [lindex [recoup::tsv_rows $dir/scene.tsv] 0] mode corner role
    return [dict create mode $mode corner $corner role $role wns $wns tns $tns failing $failing \
                hold $hold violations $violations]
}

proc recoup::leakage_figures {path} {
    set total 0.0
    set cells 0
    set libraries {}
    foreach row [recoup::tsv_rows $path] {
        lassign $row library count leakage
        set total [expr {$total + $leakage}]
        incr cells $count
        lappend libraries [list $library $count $leakage]
    }
    return [dict create total $total cells $cells libraries [lsort -index 0 $libraries]]
}

proc recoup::format_value {value {digits 1}} {
    if {$value eq ""} {
        return -
    }
    return [format %.${digits}f $value]
}

# Rows of a settle round's file, empty when the engine wrote none
proc recoup::settle_rows {run round file} {
    set path $run/settle/$round/$file
    if {![file exists $path]} {
        return {}
    }
    return [recoup::tsv_rows $path]
}

# Counts by kind, as "setup 2, hold 1"
proc recoup::count_words {words} {
    set counts [dict create]
    foreach word $words {
        dict incr counts $word
    }
    return [join [lmap {word count} $counts {string cat $word " " $count}] {, }]
}

proc recoup::version_name {version} {
    set name "settle round [dict get $version round] on reroute [dict get $version reroute]"
    if {[dict get $version in_place] ne ""} {
        set swaps [llength [dict get [recoup::load_change_list [dict get $version in_place]] changes]]
        append name " with $swaps [expr {$swaps == 1 ? "swap" : "swaps"}] in place"
    }
    return $name
}

proc recoup::write_report {run good versions reroutes stage_times status} {
    set out $run/result
    set lines {}
    lassign [split [lindex [recoup::read_lines $run/start.txt] 0] \t] design checksum
    lappend lines "recoup report for $design" ""
    if {[dict get $good round] eq "-"} {
        lappend lines "Written: the start, unchanged, because no settled version met every bar" ""
    } else {
        lappend lines "Written: [recoup::version_name $good]" ""
    }

    # Leakage and Vt mix
    set before [recoup::leakage_figures $run/work/leakage_start.tsv]
    set after [recoup::leakage_figures $run/work/leakage_result.tsv]
    set saved [expr {[dict get $before total] > 0
                     ? 100.0 * (1 - [dict get $after total] / [dict get $before total]) : 0.0}]
    lappend lines "Standard-cell leakage at the typical corner (nW, macros excluded)"
    lappend lines [format "  start %.1f, result %.1f, saved %.1f%%" \
                       [dict get $before total] [dict get $after total] $saved] ""
    lappend lines [format "  %-40s %12s %12s %15s %14s" "Liberty library" "cells before" "cells after" "leakage before" "leakage after"]
    set mix [dict create]
    foreach {side figures} [list before $before after $after] {
        foreach entry [dict get $figures libraries] {
            lassign $entry library count leakage
            dict set mix $library $side [list $count $leakage]
        }
    }
    foreach library [lsort [dict keys $mix]] {
        lassign [recoup::dict_get_or $mix [list $library before] {0 0}] count_before leak_before
        lassign [recoup::dict_get_or $mix [list $library after] {0 0}] count_after leak_after
        lappend lines [format "  %-40s %12d %12d %15.1f %14.1f" $library $count_before $count_after \
                           $leak_before $leak_after]
    }
    lappend lines [format "  %-40s %12d %12d" "standard cells" [dict get $before cells] [dict get $after cells]] ""

    # Timing per scene
    set final_snap [expr {[dict get $good round] eq "-" ? "$run/snap/0" : "$run/settle/[dict get $good round]/snap"}]
    lappend lines "Timing (ps)        setup WNS        setup TNS        failing      worst hold       violations"
    lappend lines "                   start  result    start  result    start result start  result   start result"
    foreach dir [recoup::scene_folders $run/snap/0] {
        set start [recoup::scene_figures $dir]
        set result [recoup::scene_figures $final_snap/[file tail $dir]]
        lappend lines [format "  %-14s %7s %7s %8s %7s %7d %6d %6s %7s %7d %6d" \
            "[dict get $start mode] [dict get $start corner]" \
            [recoup::format_value [dict get $start wns]] [recoup::format_value [dict get $result wns]] \
            [recoup::format_value [dict get $start tns]] [recoup::format_value [dict get $result tns]] \
            [dict get $start failing] [dict get $result failing] \
            [recoup::format_value [dict get $start hold]] [recoup::format_value [dict get $result hold]] \
            [dict get $start violations] [dict get $result violations]]
    }
    lappend lines ""

    # Guards and moves
    lappend lines "Guards (ps)"
    foreach file [lsort -dictionary [glob -nocomplain $run/pass/*/guards.tsv]] {
        set pass [file tail [file dirname $file]]
        foreach row [recoup::tsv_rows $file] {
            lappend lines "  pass $pass: [join $row { }]"
        }
    }
    if {[file exists $run/probe/guards.tsv]} {
        foreach row [recoup::tsv_rows $run/probe/guards.tsv] {
            lappend lines "  noise probe: [join $row { }]"
        }
    } else {
        lappend lines "  noise probe: no measurement, first-pass guards used"
    }
    lappend lines "" "Moves in the final change list by pass and kind"
    set final_list [recoup::change_map $out/changes.txt]
    set last_moves [lindex [lsort -dictionary [glob -nocomplain $run/pass/*/moves.tsv]] end]
    set counts [dict create]
    if {$last_moves ne ""} {
        foreach row [recoup::tsv_rows $last_moves] {
            lassign $row instance kind old new saved used pass
            if {[dict exists $final_list $instance]} {
                dict incr counts "pass $pass $kind"
            }
        }
    }
    foreach key [lsort -dictionary [dict keys $counts]] {
        lappend lines "  $key: [dict get $counts $key]"
    }
    set kinds [dict create]
    dict for {instance change} $final_list {
        dict incr kinds [lindex $change 0]
    }
    set summary "  final list: [dict size $final_list] changes"
    if {[dict size $kinds] > 0} {
        append summary " ([join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }])"
    }
    lappend lines $summary ""

    # Settling and time
    lappend lines "Settling: [llength $versions] rounds, $reroutes reroutes"
    foreach version $versions {
        set round [dict get $version round]
        set actions [llength [recoup::settle_rows $run $round actions.tsv]]
        set failing [llength [recoup::settle_rows $run $round failing.tsv]]
        switch -- [dict get $version status] {
            0 {
                set outcome [expr {[dict get $version unchanged] ? "every bar holds"
                                   : "repaired in place, nothing predicted to fail after it"}]
            }
            3 { set outcome "restores need a reroute" }
            default { set outcome "failures left that the engine cannot repair" }
        }
        lappend lines "  [recoup::version_name $version]: $actions actions, $failing still failing, $outcome"
    }
    set timing_restores 0
    set electrical_restores 0
    set antenna_restores 0
    foreach version $versions {
        foreach row [recoup::settle_rows $run [dict get $version round] actions.tsv] {
            lassign $row instance action reason
            if {$action ne "restored"} {
                continue
            }
            if {$reason in {slew cap fanout}} {
                incr electrical_restores
            } elseif {$reason eq "antenna"} {
                incr antenna_restores
            } else {
                incr timing_restores
            }
        }
    }
    lappend lines "Settling restores: $timing_restores for timing (setup, hold),\
                   $electrical_restores electrical (slew, cap, fanout)[expr {$antenna_restores ?
                   ", $antenna_restores antenna" : ""}]"
    lappend lines ""
    lappend lines "Time per stage (s)"
    dict for {stage spent} $stage_times {
        lappend lines [format "  %-12s %8.0f" $stage $spent]
    }
    lappend lines ""

    # Outcome, and what failed where the start was written
    if {$status == 0} {
        lappend lines "Every bar holds in the tool's own timing."
    } else {
        lappend lines "No settled version met every bar, so the start was written in their place:" \
            "result/changes.txt lists no change, and the database, DEF and netlist are the start's." \
            "Failing versions, with what still failed after each round's own repairs" \
            "(settle/R/failing.tsv) or, where nothing did, what the round repaired in place:"
        foreach version $versions {
            set round [dict get $version round]
            set failing [recoup::settle_rows $run $round failing.tsv]
            set actions [recoup::settle_rows $run $round actions.tsv]
            if {[llength $failing] > 0} {
                lappend lines "  [recoup::version_name $version]:\
                               [recoup::count_words [lmap row $failing {lindex $row 2}]] still failing"
                foreach row [lrange $failing 0 4] {
                    lassign $row scene pin check slack limit
                    lappend lines "    $scene $pin $check slack $slack limit $limit"
                }
            } elseif {[llength $actions] == 0} {
                lappend lines "  [recoup::version_name $version]: the engine named no failure"
            } else {
                lappend lines "  [recoup::version_name $version]:\
                               [recoup::count_words [lmap row $actions {lindex $row 2}]] repaired in place"
                foreach row [lrange $actions 0 4] {
                    lassign $row instance action reason endpoint
                    lappend lines "    $instance $action for $reason at $endpoint"
                }
            }
        }
    }
    recoup::write_file $out/report.txt [join $lines \n]\n

    # Candidates, with the outcome of settling applied
    set columns {instance master kind target action reason saved_nw}
    set candidates [recoup::tsv_open $out/candidates.tsv $columns]
    set source [lindex [lsort -dictionary [glob -nocomplain $run/pass/*/candidates.tsv]] end]
    set listed [dict create]
    if {$source ne ""} {
        foreach row [recoup::tsv_rows $source] {
            lassign $row instance master kind target action reason saved
            if {[dict exists $final_list $instance]} {
                # settling's own swaps to a faster variant
                lassign [dict get $final_list $instance] final_kind name old new
                set final_target [expr {$final_kind eq "remove" ? "-" : $new}]
                if {$action ne "applied" || $final_kind ne $kind || $final_target ne $target} {
                    lassign [list $final_kind $final_target applied settle -] kind target action reason saved
                }
            } elseif {$action eq "applied"} {
                set action undone
                set reason settle
            }
            dict set listed $instance 1
            puts $candidates [join [list $instance $master $kind $target $action $reason $saved] \t]
        }
    }
    dict for {instance change} $final_list {
        if {![dict exists $listed $instance]} {
            lassign $change kind name old new
            set target [expr {$kind eq "remove" ? "-" : $new}]
            puts $candidates [join [list $instance $old $kind $target applied ok -] \t]
        }
    }
    recoup::tsv_close $candidates $out/candidates.tsv
}
