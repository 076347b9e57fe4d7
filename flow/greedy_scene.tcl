# Greedy baseline: one scene session that tries the moves its driver sends on stdin

set flow_dir [file dirname [file normalize [info script]]]
set tcl_dir [file join [file dirname $flow_dir] tcl]
foreach file {common.tcl spef.tcl edit.tcl export.tcl} {
    source $tcl_dir/$file
}

namespace eval greedy {
    variable block
    variable spef_index
    variable net_tokens
    variable instance_tokens
    variable current [dict create]
    variable failing [dict create max {} min {}]
    variable start_violations [dict create]
    variable pending ""
    variable serial 0
}

# Replies go to stdout with a prefix, so the driver can tell them from the timer's own messages
proc greedy::reply {text} {
    puts "greedy> $text"
    flush stdout
}

proc greedy::ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Worst slack of an endpoint pin over every check of one side
proc greedy::pin_slack {pin min_max} {
    set worst 1e30
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_slack_path $vertex $min_max]
        if {$path ne "NULL" && $path ne ""} {
            set worst [expr {min($worst, [$path slack])}]
        }
    }
    return $worst
}

# Setup and hold endpoints that fail at the start, with their slack
proc greedy::failing_endpoints {min_max} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [$path_end slack]
        if {$slack >= 0} {
            continue
        }
        set pin [$path_end pin]
        set name [get_full_name $pin]
        if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 1]} {
            dict set slacks $name [list $pin $slack]
        }
    }
    return [dict values $slacks]
}

# Slew, capacitance and fanout violations on the pins of one net, or of every net
proc greedy::violations {net} {
    set scenes [sta::scenes]
    set result {}
    foreach {command kind} {report_slew_checks slew report_capacitance_checks cap
                            report_fanout_checks fanout} {
        sta::redirect_string_begin
        sta::$command $net 100000000 1 0 $scenes max
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} \
                     $line -> pin limit value slack]} {
                lappend result [list $kind $pin $value $limit]
            }
        }
    }
    return $result
}

proc greedy::start_reference {} {
    variable failing
    variable start_violations
    sta::find_timing_cmd 0
    sta::find_requireds
    foreach min_max {max min} {
        set ends [greedy::failing_endpoints $min_max]
        dict set failing $min_max $ends
        set count [sta::endpoint_violation_count $min_max]
        if {$count != [llength $ends]} {
            recoup::fail "the timer counts $count failing $min_max endpoints but lists [llength $ends]"
        }
    }
    foreach row [greedy::violations NULL] {
        lassign $row kind pin
        dict set start_violations $kind,$pin 1
    }
    return [format "setup_failing %d hold_failing %d electrical %d" [llength [dict get $failing max]] \
                [llength [dict get $failing min]] [dict size $start_violations]]
}

# Empty when the move keeps every limit, else the reason, a pin and a figure. An endpoint that
# failed at the start may not lose slack, and no other endpoint may fail. The timer keeps its worst
# slack and its TNS up to date incrementally, so those two carry the second test, and the count of
# failing endpoints is taken only where the TNS alone cannot tell.
proc greedy::check {nets} {
    variable failing
    variable start_violations
    foreach min_max {max min} reason {setup hold} {
        set ends [dict get $failing $min_max]
        if {[llength $ends] == 0} {
            set worst [sta::worst_slack_cmd $min_max]
            if {$worst < 0} {
                return [list $reason [get_full_name [[sta::worst_slack_vertex $min_max] pin]] [greedy::ps $worst]]
            }
            continue
        }
        set still 0
        set still_tns 0.0
        foreach entry $ends {
            lassign $entry pin start
            set slack [greedy::pin_slack $pin $min_max]
            # One femtosecond covers the rounding of a re-time
            if {$slack < $start - 1e-15} {
                return [list $reason [get_full_name $pin] [greedy::ps $slack]]
            }
            if {$slack < 0} {
                incr still
                set still_tns [expr {$still_tns + $slack}]
            }
        }
        if {[sta::total_negative_slack_cmd $min_max] < $still_tns - 1e-15
            && [sta::endpoint_violation_count $min_max] > $still} {
            return [list $reason - "[expr {[sta::endpoint_violation_count $min_max] - $still}] new"]
        }
    }

    foreach net $nets {
        foreach row [greedy::violations $net] {
            lassign $row kind pin value limit
            if {![dict exists $start_violations $kind,$pin]} {
                return [list $kind $pin "$value/$limit"]
            }
        }
    }
    return ""
}

# Nets whose slews, loads or fanout a move can change: the cell's own nets, and the nets driven
# from them two cells on
proc greedy::nearby_nets {db_nets} {
    set result [dict create]
    set level $db_nets
    foreach step {0 1 2} {
        set next {}
        foreach db_net $level {
            if {[dict exists $result [$db_net getName]]} {
                continue
            }
            dict set result [$db_net getName] 1
            if {$step == 2} {
                continue
            }
            foreach iterm [$db_net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                foreach output [recoup::signal_iterms [$iterm getInst] OUTPUT] {
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
    set nets {}
    foreach name [dict keys $result] {
        set net [get_nets -quiet [recoup::escape_name $name]]
        if {$net eq ""} {
            set net [get_nets -quiet $name]
        }
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

proc greedy::instance_nets {inst} {
    set nets {}
    foreach direction {INPUT OUTPUT} {
        foreach iterm [recoup::signal_iterms $inst $direction] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# Parasitics

proc greedy::net_parasitics {name} {
    variable current
    variable spef_index
    variable net_tokens
    if {[dict exists $current $name]} {
        return [dict get $current $name]
    }
    if {![dict exists $net_tokens $name]} {
        return ""
    }
    return [recoup::spef_read_net $spef_index [dict get $net_tokens $name]]
}

proc greedy::annotate {nets} {
    variable spef_index
    variable serial
    set path $::env(GREEDY_WORK)/annotate_[incr serial].spef
    recoup::spef_write_nets $spef_index $path $nets
    read_spef $path
    file delete $path
}

# Moves

proc greedy::try_size {name old new} {
    variable block
    variable pending
    set inst [recoup::find_instance $block $name]
    if {$inst eq "NULL"} {
        recoup::fail "no instance $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        recoup::fail "$name is [[$inst getMaster] getName], not $old"
    }
    set target [[ord::get_db] findMaster $new]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
        recoup::fail "cannot size $name to $new"
    }
    set pending [list size $name $old]
    return [greedy::check [greedy::nearby_nets [greedy::instance_nets $inst]]]
}

proc greedy::try_remove {name old} {
    variable block
    variable pending
    variable current
    variable instance_tokens
    set inst [recoup::find_instance $block $name]
    if {$inst eq "NULL"} {
        recoup::fail "no instance $name"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $old} {
        recoup::fail "$name is [$master getName], not $old"
    }
    set inputs [recoup::signal_iterms $inst INPUT]
    set outputs [recoup::signal_iterms $inst OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return [list not_removable - "not a buffer"]
    }
    set input [lindex $inputs 0]
    set output [lindex $outputs 0]
    set kept [$input getNet]
    set gone [$output getNet]
    if {$kept eq "NULL" || $gone eq "NULL" || [llength [$gone getBTerms]] > 0} {
        return [list not_removable - "unconnected or port"]
    }
    set kept_name [recoup::plain_name [$kept getName]]
    set gone_name [recoup::plain_name [$gone getName]]
    set kept_before [greedy::net_parasitics $kept_name]
    set gone_before [greedy::net_parasitics $gone_name]
    if {$kept_before eq "" || $gone_before eq ""} {
        return [list not_removable - "no parasitics"]
    }

    # Everything the undo needs to put the buffer back
    set loads {}
    foreach iterm [$gone getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set input_pin [[$input getMTerm] getName]
    set output_pin [[$output getMTerm] getName]
    set pending [list remove $name $master [$inst getLocation] [$inst getOrient] \
                     [$inst getPlacementStatus] [$kept getName] [$gone getName] [$gone getSigType] \
                     $loads $input_pin $output_pin $kept_name $gone_name $kept_before $gone_before]

    $input disconnect
    $output disconnect
    foreach iterm [$gone getITerms] {
        $iterm disconnect
        $iterm connect $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone

    set buffer_token [recoup::dict_get_or $instance_tokens [list [recoup::plain_name $name]] $name]
    set merged [recoup::spef_merge $kept_before $gone_before $buffer_token $input_pin $output_pin]
    greedy::annotate [list $merged]
    dict set current $kept_name $merged
    dict unset current $gone_name
    return [greedy::check [greedy::nearby_nets [list $kept]]]
}

proc greedy::undo {} {
    variable block
    variable pending
    variable current
    set db [ord::get_db]
    switch -- [lindex $pending 0] {
        size {
            lassign $pending kind name old
            set inst [recoup::find_instance $block $name]
            if {![$inst swapMaster [$db findMaster $old]]} {
                recoup::fail "cannot size $name back to $old"
            }
        }
        remove {
            lassign $pending kind name master location orient status kept_db gone_db sig_type loads \
                input_pin output_pin kept_name gone_name kept_before gone_before
            set kept [$block findNet $kept_db]
            set gone [odb::dbNet_create $block $gone_db]
            $gone setSigType $sig_type
            foreach load $loads {
                lassign $load owner pin
                set iterm [[$block findInst $owner] findITerm $pin]
                $iterm disconnect
                $iterm connect $gone
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
            [$inst findITerm $input_pin] connect $kept
            [$inst findITerm $output_pin] connect $gone
            greedy::annotate [list $kept_before $gone_before]
            dict set current $kept_name $kept_before
            dict set current $gone_name $gone_before
        }
    }
    set pending ""
}

# Session

proc greedy::setup {} {
    global env
    variable block
    variable spef_index
    variable net_tokens
    variable instance_tokens
    set run $env(GREEDY_RUN)
    set inputs [recoup::read_inputs $run/inputs.tcl]
    lassign $env(GREEDY_SCENE) mode corner role
    set snap $env(GREEDY_SNAP)
    file mkdir $env(GREEDY_WORK)

    # A merged net's coupling capacitors still name the net a removal took out
    suppress_message STA 1650
    read_db $run/work/start.odb
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    recoup::read_corner_libs $inputs $corner
    set_cmd_units -time ps -capacitance fF
    set block [ord::get_db_block]

    # Parasitics, constraints and parasitics again, in the order of recoup's scene sessions
    set spef $run/spef/$corner.spef
    read_spef $spef
    foreach sdc [dict get $inputs modes $mode] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    set spef_index [recoup::spef_index $spef]
    set net_tokens [recoup::spef_net_tokens $spef_index]
    set instance_tokens [dict create]
    dict for {token name} [dict get $spef_index names] {
        dict set instance_tokens [recoup::plain_name $name] $token
    }

    # The snapshot parts that give recoup's own cell classes and clock nets
    if {$env(GREEDY_NETLIST)} {
        recoup::export_netlist $inputs $snap
        set handle [open $snap/parts/clock_sigtype.txt w]
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                puts $handle [recoup::plain_name [$net getName]]
            }
        }
        close $handle
    }
    if {$role eq "slow"} {
        recoup::export_clock_nets $snap $mode
    }
    if {$env(GREEDY_WIRES)} {
        recoup::export_wire_caps $snap $role
    }
    return [greedy::start_reference]
}

proc greedy::serve {} {
    while {[gets stdin line] >= 0} {
        set command [lindex $line 0]
        set started [clock microseconds]
        switch -- $command {
            try {
                set kind [lindex $line 1]
                if {$kind eq "size"} {
                    set verdict [greedy::try_size {*}[lrange $line 2 end]]
                } else {
                    set verdict [greedy::try_remove {*}[lrange $line 2 end]]
                }
                set spent [expr {([clock microseconds] - $started) / 1000}]
                if {$verdict eq ""} {
                    greedy::reply "ok $spent"
                } else {
                    greedy::reply [list fail $spent {*}$verdict]
                }
            }
            keep {
                set greedy::pending ""
                greedy::reply done
            }
            undo {
                greedy::undo
                greedy::reply done
            }
            quit {
                greedy::reply bye
                return
            }
            default {
                recoup::fail "unknown command $command"
            }
        }
    }
}

fconfigure stdout -buffering line
if {[catch {greedy::reply "ready [greedy::setup]"} message]} {
    puts $::errorInfo
    greedy::reply [list error $message]
    exit 1
}
if {[catch {greedy::serve} message]} {
    puts $::errorInfo
    greedy::reply [list error $message]
    exit 1
}
exit 0
