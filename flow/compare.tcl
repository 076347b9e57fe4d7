#!/usr/bin/env tclsh
# Bars of a recoup result against its start and null run

proc usage {} {
    puts stderr "usage: compare.tcl JUDGE_DIR --leakage-pct N \[--baseline FIGURES_DIR\] \[--agreement-ps N\]\
        \[--left-out CHECK=REASON ...\]"
    exit 2
}

if {[llength $argv] < 3} {
    usage
}
set judge [lindex $argv 0]
set leakage_pct ""
set baseline ""
set agreement_ps 1.0
set left_out [dict create]
foreach {option value} [lrange $argv 1 end] {
    switch -- $option {
        --leakage-pct { set leakage_pct $value }
        --baseline { set baseline $value }
        --agreement-ps { set agreement_ps $value }
        --left-out {
            if {![regexp {^(drc|lvs|grid|macros|antenna)=(.+)$} $value -> check reason]} {
                usage
            }
            dict set left_out $check $reason
        }
        default { usage }
    }
}
if {![string is double -strict $leakage_pct]} {
    usage
}

set rows {}
set failed 0

proc bar {name where start result limit ok {note ""}} {
    if {!$ok} {
        incr ::failed
    }
    lappend ::rows [list $name $where $start $result $limit [expr {$ok ? "PASS" : "FAIL"}] $note]
}

# Rows that decide nothing: NOTE for the record, N/A for a check with nothing to judge
proc record {verdict name where start result limit note} {
    lappend ::rows [list $name $where $start $result $limit $verdict $note]
}

# A problem reading the inputs is a failed row of its own, never a pass.
proc problem {name where text} {
    bar $name $where - - - 0 $text
}

# Figures files

proc is_number {text} {
    regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $text
}

proc read_figures {path} {
    set data [dict create figure {} setup {} hold {} slew {} cap {} fanout {} clock_net {} scene {}]
    if {![file readable $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup figures 1"} {
        error "$path: not a figures file"
    }
    if {[lindex $lines 1] ne "kind\tname\tvalue\tdetail"} {
        error "$path: wrong column line"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set number 2
    foreach line [lrange $lines 2 end-1] {
        incr number
        set fields [split $line \t]
        lassign $fields kind name value detail
        if {[llength $fields] != 4 || ![dict exists $data $kind]} {
            error "$path, line $number: unparsed line: $line"
        }
        if {$kind ni {scene clock_net} && ![is_number $value]} {
            error "$path, line $number: not a number: $line"
        }
        if {$kind in {slew cap fanout} && ![is_number $detail]} {
            error "$path, line $number: not a number: $line"
        }
        dict set data $kind $name $value
    }
    foreach key {mode corner role} {
        if {![dict exists $data scene $key]} {
            error "$path: no scene $key"
        }
    }
    return $data
}

proc figure {data name} {
    if {![dict exists $data figure $name]} {
        error "no figure $name"
    }
    return [dict get $data figure $name]
}

set runs {start result null}
set scenes {}
foreach path [lsort [glob -nocomplain -directory [file join $judge start figures] */*/figures.tsv]] {
    lappend scenes [join [lrange [file split $path] end-2 end-1] /]
}
if {[llength $scenes] == 0} {
    problem inputs start "no figures under [file join $judge start figures]"
}
set figures [dict create]
foreach run $runs {
    foreach scene $scenes {
        set path [file join $judge $run figures $scene figures.tsv]
        if {[catch {dict set figures $run $scene [read_figures $path]} message]} {
            problem inputs $run/$scene $message
        }
    }
}

proc have {run scene} {
    dict exists $::figures $run $scene
}

proc role_of {scene} {
    dict get $::figures start $scene scene role
}

# Leakage

set typical 0
foreach scene $scenes {
    if {![have start $scene] || [role_of $scene] ne "typical"} {
        continue
    }
    incr typical
    if {![have result $scene]} {
        continue
    }
    if {[catch {
        set before [figure [dict get $figures start $scene] leakage_nw]
        set after [figure [dict get $figures result $scene] leakage_nw]
    } message]} {
        problem leakage $scene $message
        continue
    }
    if {$before <= 0} {
        problem leakage $scene "start leakage is $before nW"
        continue
    }
    # With --leakage-pct 0 the bar is below the start, as on IHP; equal to the start fails. One
    # resize there saves a few hundredths of a nW, so the note gives the saving in nW too.
    set saved [expr {100.0 * ($before - $after) / $before}]
    set note [format "%.2f%% less" $saved]
    if {$leakage_pct == 0} {
        set note [format "%.4f nW (%.4f%%) less" [expr {$before - $after}] $saved]
    }
    bar leakage $scene $before $after [expr {$leakage_pct > 0 ? "at least $leakage_pct% less" : "below the start"}] \
        [expr {$saved >= $leakage_pct && $after < $before}] $note
    if {$baseline ne ""} {
        set path [file join $baseline $scene figures.tsv]
        if {[catch {figure [read_figures $path] leakage_nw} greedy]} {
            problem leakage_baseline $scene $greedy
        } else {
            bar leakage_baseline $scene $greedy $after "below the baseline" [expr {$after < $greedy}]
        }
    }
}
if {$typical == 0 && [llength $scenes] > 0} {
    problem leakage - "no scene at a typical corner"
}

# Setup TNS and failing count at the slow corner

set slow 0
foreach scene $scenes {
    if {![have start $scene] || [role_of $scene] ne "slow"} {
        continue
    }
    incr slow
    if {![have result $scene]} {
        continue
    }
    set start [dict get $figures start $scene]
    set result [dict get $figures result $scene]
    if {[catch {
        set tns_before [figure $start setup_tns_ps]
        set tns_after [figure $result setup_tns_ps]
        set count_before [figure $start setup_failing]
        set count_after [figure $result setup_failing]
    } message]} {
        problem setup_tns $scene $message
        continue
    }
    bar setup_tns $scene $tns_before $tns_after "at least $tns_before" [expr {$tns_after >= $tns_before}]
    bar setup_failing $scene $count_before $count_after "at most $count_before" \
        [expr {$count_after <= $count_before}]
}
if {$slow == 0 && [llength $scenes] > 0} {
    problem setup_tns - "no scene at a slow corner"
}

# New setup failures beyond the null run's noise

foreach scene $scenes {
    if {![have start $scene] || [role_of $scene] ni {slow fast}} {
        continue
    }
    if {![have result $scene] || ![have null $scene]} {
        continue
    }
    set start [dict get $figures start $scene setup]
    set null [dict get $figures null $scene setup]
    set result [dict get $figures result $scene setup]
    set noise 0.0
    set unmatched {}
    dict for {pin slack} $start {
        if {$slack < 0} {
            continue
        }
        if {![dict exists $null $pin]} {
            lappend unmatched $pin
            continue
        }
        set noise [expr {max($noise, $slack - [dict get $null $pin])}]
    }
    if {[llength $unmatched] > 0} {
        problem new_setup $scene "[llength $unmatched] endpoints met at start are not timed in the null run\
            (first [lindex $unmatched 0])"
        continue
    }
    set new {}
    set worst ""
    dict for {pin slack} $start {
        if {$slack < 0} {
            continue
        }
        if {![dict exists $result $pin]} {
            lappend new "$pin untimed"
            continue
        }
        set after [dict get $result $pin]
        if {$after < -$noise} {
            lappend new "$pin $after"
        }
        if {$worst eq "" || $after < $worst} {
            set worst $after
        }
    }
    set noise [format %.3f $noise]
    set met [llength [lmap slack [dict values $start] {expr {$slack >= 0 ? 1 : [continue]}}]]
    bar new_setup $scene $met [llength $new] "none below -$noise ps" \
        [expr {[llength $new] == 0}] [expr {[llength $new] ? "first [lindex $new 0]" : "worst met-at-start $worst ps"}]
}

# Hold in every scene

foreach scene $scenes {
    if {![have result $scene]} {
        continue
    }
    set result [dict get $figures result $scene]
    if {[catch {
        set count [figure $result hold_failing]
        set wns [figure $result hold_wns_ps]
    } message]} {
        problem hold $scene $message
        continue
    }
    set pins [dict keys [dict get $result hold]]
    if {[llength $pins] != $count} {
        problem hold $scene "$count failing but [llength $pins] endpoints listed"
        continue
    }
    set note [expr {$count ? "first [lindex $pins 0]" : ""}]
    bar hold $scene - $wns "no negative slack" [expr {$count == 0}] $note
}

# Electrical violations, a subset of the start's and the null run's

foreach scene $scenes {
    if {![have result $scene] || ![have start $scene] || ![have null $scene]} {
        continue
    }
    set new {}
    set total 0
    foreach kind {slew cap fanout} {
        if {[catch {
            set count [figure [dict get $figures result $scene] ${kind}_violations]
        } message]} {
            problem electrical $scene $message
            continue
        }
        set listed [dict get $figures result $scene $kind]
        if {[dict size $listed] != $count} {
            problem electrical $scene "$count $kind violations but [dict size $listed] pins listed"
            continue
        }
        incr total $count
        foreach pin [dict keys $listed] {
            if {![dict exists $figures start $scene $kind $pin] && ![dict exists $figures null $scene $kind $pin]} {
                lappend new "$kind $pin"
            }
        }
    }
    set before 0
    foreach kind {slew cap fanout} {
        incr before [dict size [dict get $figures start $scene $kind]]
    }
    bar electrical $scene $before $total "no new violation" [expr {[llength $new] == 0}] \
        [expr {[llength $new] ? "[llength $new] new, first [lindex $new 0]" : ""}]
}

# Signoff results against the start

proc read_signoff {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup signoff 1"} {
        error "$path: not a signoff table"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set checks [dict create]
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "$path: unparsed line: $line"
        }
        lassign $fields check item status text
        dict set checks $check $item [list $status $text]
    }
    return $checks
}

set reports [dict create]
foreach run $runs {
    if {[catch {dict set reports $run [read_signoff [file join $judge $run signoff.tsv]]} message]} {
        problem signoff $run $message
    }
}

# The row "*" is the check's own status, named only when no item says more.
proc failing {items} {
    set found {}
    dict for {item entry} $items {
        if {$item ne "*" && [lindex $entry 0] in {fail error}} {
            lappend found $item
        }
    }
    if {[llength $found] == 0 && [dict exists $items *] && [lindex [dict get $items *] 0] in {fail error}} {
        lappend found *
    }
    return $found
}

if {[dict exists $reports start] && [dict exists $reports result]} {
    set before [dict get $reports start]
    set after [dict get $reports result]
    foreach {check group} {placement placement routing routing equiv logic frozen logic
                            structure logic crossings logic} {
        if {![dict exists $after $check]} {
            problem $group $check "signoff's report of the result has no $check check"
            continue
        }
        set items [dict get $after $check]
        set bad [failing $items]
        set states [lsort -unique [lmap {item entry} $items {
            expr {[lindex $entry 0] eq "note" ? [continue] : [lindex $entry 0]}
        }]]
        if {$check in {equiv frozen}} {
            # Both compare the result with the start, so the start's own row means nothing here.
            set ok [expr {[llength $bad] == 0 && "pass" in $states}]
            set note [expr {[llength $bad] ? "[lindex $bad 0]: [lindex [dict get $items [lindex $bad 0]] 1]" : ""}]
            if {!$ok && $note eq ""} {
                set note "nothing judged ([join $states ,])"
            }
            bar $group $check - [join $states ,] "passes" $ok $note
            continue
        }
        set known [expr {[dict exists $before $check] ? [failing [dict get $before $check]] : {}}]
        set new {}
        foreach item $bad {
            if {$item ni $known} {
                lappend new $item
            }
        }
        set note [expr {[llength $new] ? "[lindex $new 0]: [lindex [dict get $items [lindex $new 0]] 1]" : ""}]
        bar $group $check [llength $known] [llength $bad] "no failure the start lacks" \
            [expr {[llength $new] == 0}] $note
    }

    # A rule that failed at the start too may still have gained markers.
    set name router_violations
    if {![dict exists $before figure $name] || ![dict exists $after figure $name]} {
        problem routing markers "signoff gives no $name"
    } else {
        set count_before [lindex [dict get $before figure $name] 1]
        set count_after [lindex [dict get $after figure $name] 1]
        bar routing markers $count_before $count_after "at most $count_before" \
            [expr {$count_after <= $count_before}]
    }
}

# DRC, LVS, supply grid, macros and antennas against the start

proc read_drc {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup drc 1"} {
        error "$path: not a DRC table"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set table [dict create die {} windows {} markers {}]
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        lassign $fields kind name value detail
        set box [expr {$kind eq "window" ? $detail : $value}]
        if {[llength $fields] != 4 || $kind ni {die window marker} || ($kind ne "die" && [llength $box] != 4)} {
            error "$path: unparsed line: $line"
        }
        switch -- $kind {
            die { dict set table die [list $name $value] }
            window { dict set table windows $name $detail }
            marker { dict lappend table markers [list $name $value] }
        }
    }
    if {[dict get $table die] eq "" || [dict size [dict get $table windows]] == 0} {
        error "$path: no die or no window"
    }
    return $table
}

proc touches {box other} {
    lassign $box left bottom right top
    lassign $other other_left other_bottom other_right other_top
    expr {$right >= $other_left && $left <= $other_right && $top >= $other_bottom && $bottom <= $other_top}
}

# signoff's item text "N things: first, second and M more", split at the commas outside brackets
proc offenders {text} {
    if {![regexp {^([0-9]+) } $text -> count]} {
        return [list "" {} 0]
    }
    set listed {}
    set complete 1
    set colon [string first ": " $text]
    if {$colon >= 0} {
        set rest [string range $text [expr {$colon + 2}] end]
        if {[regexp {^(.*) and [0-9]+ more$} $rest -> rest]} {
            set complete 0
        }
        set depth 0
        set current ""
        foreach char [split $rest ""] {
            if {$char in {( [ \{}} {
                incr depth
            } elseif {$char in {) ] \}}} {
                incr depth -1
            }
            if {$char eq "," && $depth == 0} {
                lappend listed [string trim $current]
                set current ""
            } else {
                append current $char
            }
        }
        lappend listed [string trim $current]
    }
    return [list $count $listed $complete]
}

# Why a check could not run, or nothing
proc unrun {items} {
    set why ""
    foreach {item entry} $items {
        if {[lindex $entry 0] ne "error"} {
            continue
        }
        if {$item ne "*"} {
            return "$item: [lindex $entry 1]"
        }
        set why "the check ended in an error"
    }
    return $why
}

# What the judged database fails that the start does not. A DRC rule is compared marker by marker,
# and a marker outside every window of the start's sample counts as new, since the start was not
# checked there. Other items are compared by name, then by count and by the places or names listed.
proc findings {check before after drc_before drc_after} {
    set found {}
    foreach item [failing $after] {
        set text [lindex [dict get $after $item] 1]
        if {$check eq "drc" && [string match rule/* $item]} {
            set rule [string range $item 5 end]
            set known [lmap marker [dict get $drc_before markers] {
                expr {[lindex $marker 0] eq $rule ? [lindex $marker 1] : [continue]}
            }]
            set markers 0
            foreach marker [dict get $drc_after markers] {
                lassign $marker name box
                if {$name ne $rule} {
                    continue
                }
                incr markers
                if {$box in $known} {
                    continue
                }
                set sampled 0
                foreach window [dict values [dict get $drc_before windows]] {
                    if {[touches $box $window]} {
                        set sampled 1
                        break
                    }
                }
                lappend found "$item at $box[expr {$sampled ? "" : " (outside the start's windows)"}]"
            }
            if {$markers == 0} {
                lappend found "$item with no marker listed: $text"
            }
            continue
        }
        if {![dict exists $before $item] || [lindex [dict get $before $item] 0] ni {fail error}} {
            lappend found "$item: $text"
            continue
        }
        lassign [offenders $text] count listed
        lassign [offenders [lindex [dict get $before $item] 1]] count_before listed_before complete_before
        if {$count eq "" || $count_before eq "" || $count > $count_before} {
            lappend found "$item: $text (start: [lindex [dict get $before $item] 1])"
            continue
        }
        if {$complete_before} {
            foreach name $listed {
                if {$name ni $listed_before} {
                    lappend found "$item: $name"
                }
            }
        }
    }
    return $found
}

set drc_tables [dict create]
set drc_unread [dict create]
foreach run $runs {
    if {[catch {dict set drc_tables $run [read_drc [file join $judge $run drc.tsv]]} message]} {
        dict set drc_unread $run $message
    }
}

# Antenna violations of one run, net by net, as the judge reads them from signoff's report
proc read_antenna {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup antenna 1"} {
        error "$path: not an antenna table"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set nets [dict create]
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        lassign $fields net count pin
        if {[llength $fields] != 3 || ![string is integer -strict $count] || $count < 1 || [dict exists $nets $net]} {
            error "$path: unparsed line: $line"
        }
        dict set nets $net [list $count $pin]
    }
    return $nets
}

# Nets of a run that break more antenna rules than at the start. The table must name as many
# nets as signoff counted.
proc antenna_findings {target} {
    set tables {}
    foreach run [list start $target] {
        set nets [read_antenna [file join $::judge $run antenna.tsv]]
        set text [lindex [dict get $::reports $run antenna nets] 1]
        if {![regexp {^([0-9]+) nets break} $text -> count] || $count != [dict size $nets]} {
            error "[file join $::judge $run antenna.tsv] names [dict size $nets] nets, signoff: $text"
        }
        lappend tables $nets
    }
    lassign $tables before after
    set found {}
    dict for {net entry} $after {
        lassign $entry count pin
        set limit [expr {[dict exists $before $net] ? [lindex [dict get $before $net] 0] : 0}]
        if {$count > $limit} {
            lappend found "$net at $pin: $count violations, start $limit"
        }
    }
    set totals [lmap nets $tables {tcl::mathop::+ 0 {*}[lmap entry [dict values $nets] {lindex $entry 0}]}]
    return [list $found {*}$totals]
}

proc stock_markers {run} {
    if {![dict exists $::reports $run figure drc_stock_markers]} {
        return ?
    }
    lindex [dict get $::reports $run figure drc_stock_markers] 1
}

foreach target {result null} {
    if {![dict exists $reports start] || ![dict exists $reports $target]} {
        continue
    }
    foreach check {drc lvs grid macros antenna} {
        if {[dict exists $left_out $check]} {
            record SKIPPED $check $target - - - "left out of this judge: [dict get $left_out $check]"
            continue
        }
        set limit [expr {$check eq "drc" ? "no item or marker the start lacks" : "no item the start lacks"}]
        set before [expr {[dict exists $reports start $check] ? [dict get $reports start $check] : ""}]
        set after [expr {[dict exists $reports $target $check] ? [dict get $reports $target $check] : ""}]
        if {$before eq "" || $after eq ""} {
            problem $check $target "signoff's report of the [expr {$before eq "" ? "start" : $target}] has no $check check"
            continue
        }
        if {[set why [unrun $after]] ne "" || [set why_start [unrun $before]] ne ""} {
            set text [expr {$why ne "" ? "could not run on the $target: $why" : "could not run on the start: $why_start"}]
            bar $check $target - - $limit 0 $text
            continue
        }
        if {[dict exists $after *] && [lindex [dict get $after *] 0] eq "n/a"} {
            set reason [lmap {item entry} $after {expr {[lindex $entry 0] eq "note" ? [lindex $entry 1] : [continue]}}]
            record N/A $check $target - - - "signoff: [join $reason {, }]"
            continue
        }
        if {$check eq "antenna"} {
            set limit "no net with more violations than at the start"
            if {![dict exists $after nets] || ![dict exists $before nets]} {
                problem antenna $target "signoff's antenna check of the [expr {[dict exists $before nets] ? $target : "start"}]\
                    has no item nets"
                continue
            }
            if {[catch {antenna_findings $target} answer]} {
                bar antenna $target - - $limit 0 $answer
                continue
            }
            lassign $answer new total_before total_after
            set note [expr {[llength $new] ? "[llength $new] nets more than at the start, first [lindex $new 0]" : ""}]
            if {$target eq "result"} {
                bar antenna $target $total_before $total_after $limit [expr {[llength $new] == 0}] $note
            } else {
                record NOTE antenna $target $total_before $total_after "for the record" $note
            }
            continue
        }
        set drc_before ""
        set drc_after ""
        if {$check eq "drc"} {
            set unread [lmap run [list start $target] {
                expr {[dict exists $drc_unread $run] ? [dict get $drc_unread $run] : [continue]}
            }]
            if {[llength $unread] > 0} {
                bar $check $target - - $limit 0 [join $unread "; "]
                continue
            }
            set drc_before [dict get $drc_tables start]
            set drc_after [dict get $drc_tables $target]
        }
        set new [findings $check $before $after $drc_before $drc_after]
        set note [expr {[llength $new] ? "[llength $new] new, first [lindex $new 0]" : ""}]
        # Only ASAP7 has stock rules that signoff does not judge
        if {$check eq "drc" && [dict exists $reports start figure drc_stock_markers]} {
            set judged [lmap item [failing $after] {expr {[string match rule/* $item] ? [string range $item 5 end] : [continue]}}]
            set known [lmap marker [dict get $drc_before markers] {expr {[lindex $marker 0] in $judged ? [continue] : $marker}}]
            set moved 0
            foreach marker [dict get $drc_after markers] {
                if {[lindex $marker 0] ni $judged && $marker ni $known} {
                    incr moved
                }
            }
            append note [expr {$note eq "" ? "" : "; "}] "stock-rule markers, not judged by signoff:\
                start [stock_markers start], $target [stock_markers $target], $moved at places the start lacks"
        }
        set count_before [llength [failing $before]]
        set count_after [llength [failing $after]]
        if {$target eq "result"} {
            bar $check $target $count_before $count_after $limit [expr {[llength $new] == 0}] $note
        } else {
            record NOTE $check $target $count_before $count_after "for the record" $note
        }
    }
}

# The DRC windows of each run, since a sample is not the whole die
foreach run $runs {
    if {![dict exists $drc_tables $run]} {
        continue
    }
    set total [lindex [dict get $drc_tables $run die] 1]
    set names [lsort -dictionary [dict keys [dict get $drc_tables $run windows]]]
    set note "windows checked: [join $names { }]"
    if {$run ne "start" && [dict exists $drc_tables start]} {
        set windows [dict get $drc_tables start windows]
        set missing [lmap name $names {expr {[dict exists $windows $name] ? [continue] : $name}}]
        set note "[llength $missing] not checked on the start[expr {[llength $missing] ? " ([join $missing { }])" : ""}]; $note"
    }
    set limit [expr {$names eq "die" ? "the whole die" : "a sample of 10 um windows, not the whole die"}]
    record NOTE drc_sample $run - "[llength $names] of $total" $limit $note
}

# Clock and dont-touch wires

set path [file join $judge wires.tsv]
if {[catch {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "# recoup wires 1" || [lindex $lines 1] ne "net\tkind\tstatus\tdetail"} {
        error "$path: not a wire comparison"
    }
    if {[lindex $lines end] ne "# end"} {
        error "$path: cut short (no end line)"
    }
    set counts [dict create clock 0 dont_touch 0]
    set changed [dict create clock {} dont_touch {}]
    foreach line [lrange $lines 2 end-1] {
        set fields [split $line \t]
        lassign $fields net kind status detail
        if {[llength $fields] != 4 || $kind ni {clock dont_touch} || $status ni {same differs}} {
            error "$path: unparsed line: $line"
        }
        dict incr counts $kind
        if {$status eq "differs"} {
            dict lappend changed $kind "$net ($detail)"
        }
    }
} message]} {
    problem wires - $message
} else {
    foreach kind {clock dont_touch} {
        set count [dict get $counts $kind]
        set bad [dict get $changed $kind]
        if {$kind eq "clock" && $count == 0} {
            problem wires clock "no clock net was compared"
            continue
        }
        bar wires $kind $count [llength $bad] "identical" [expr {[llength $bad] == 0}] \
            [expr {[llength $bad] ? "first [lindex $bad 0]" : ""}]
    }
}

# Our timing against signoff's

foreach run $runs {
    foreach scene $scenes {
        if {![dict exists $reports $run] || ![have $run $scene]} {
            continue
        }
        lassign [split $scene /] mode corner
        set name "setup_slack_${mode}_${corner}_ns"
        if {![dict exists $reports $run figure $name]} {
            problem agreement $run/$scene "signoff gives no $name"
            continue
        }
        set theirs [format %.3f [expr {1000.0 * [lindex [dict get $reports $run figure $name] 1]}]]
        if {[catch {figure [dict get $figures $run $scene] setup_worst_ps} ours]} {
            problem agreement $run/$scene $ours
            continue
        }
        bar agreement $run/$scene $theirs $ours "within $agreement_ps ps" \
            [expr {abs($ours - $theirs) <= $agreement_ps}] "worst setup slack, signoff's and ours"
    }
}

# Table

set header {bar where start result limit verdict note}
set widths {}
for {set index 0} {$index < [llength $header] - 1} {incr index} {
    set width [string length [lindex $header $index]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
foreach row [linsert $rows 0 $header] {
    set line ""
    foreach value $row width [concat $widths 0] {
        append line [format "%-*s  " $width $value]
    }
    puts [string trimright $line]
}

set handle [open [file join $judge bars.tsv] w]
puts $handle [join $header \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

puts ""
set passed [llength [lsearch -all -exact -index 5 $rows PASS]]
set others [expr {[llength $rows] - $passed - $failed}]
puts "$passed bars passed, $failed failed[expr {$others ? ", $others rows for the record or not applicable" : ""}]"
exit [expr {$failed > 0}]
