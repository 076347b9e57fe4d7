# Greedy baseline: one scene session that tries the moves its driver sends on stdin

set flow_dir [file dirname [file normalize [info script]]]
set tcl_dir [file join [file dirname $flow_dir] tcl]
foreach file {common.tcl spef.tcl edit.tcl export.tcl} {
    source $tcl_dir/$file
}

namespace eval greedy {
    variable script [file normalize [info script]]
    variable role [expr {[info exists ::env(GREEDY_ROLE)] ? $::env(GREEDY_ROLE) : "timing"}]
    variable block
    variable pending ""

    # Timing session: the failing endpoints and violations of the start, the nets whose
    # parasitics come from the parasitics session, and that session's pipe
    variable failing [dict create max {} min {}]
    variable start_violations [dict create]
    variable modelled [dict create]
    variable parasitics ""

    # Parasitics session: the start's extraction and each net's current RC network
    variable spef_index
    variable net_tokens
    variable instance_tokens
    variable name_order
    variable spef_header
    variable current [dict create]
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

# Setup and hold endpoints that fail at the start, with their slack. Every endpoint is read on its
# own, because find_timing_paths with -slack_max skips an endpoint whose failing path runs under
# a set_min_delay or set_max_delay bound.
proc greedy::failing_endpoints {min_max} {
    set ends {}
    foreach pin [sta::endpoints] {
        set slack [greedy::pin_slack $pin $min_max]
        if {$slack < 0} {
            lappend ends [list $pin $slack]
        }
    }
    return $ends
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
        # The slack column is left blank for a fanout one over its limit
        foreach line [split $report \n] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+-?[0-9.]+)?\s+\(VIOLATED\)} \
                     $line -> pin limit value]} {
                lappend result [list $kind $pin $value $limit]
            } elseif {[string match "*VIOLATED*" $line]} {
                recoup::fail "unreadable $kind violation line: $line"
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
        # The timer reads an endpoint's slack from whatever arrivals and required times it holds,
        # so both are brought up to date first, as for the start's own figures
        sta::find_timing_cmd 0
        sta::find_requireds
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
        set net [sta::find_net $name]
        if {$net ne "NULL" && $net ne ""} {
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

# Netlist edits, the same in both sessions

proc greedy::instance {name old} {
    variable block
    set inst [recoup::find_instance $block $name]
    if {$inst eq "NULL"} {
        recoup::fail "no instance $name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        recoup::fail "$name is [[$inst getMaster] getName], not $old"
    }
    return $inst
}

proc greedy::swap {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        recoup::fail "cannot size [$inst getName] to $master_name"
    }
}

# The buffer's input net (kept) and output net (gone), or the reason it cannot be removed
proc greedy::removal_nets {inst} {
    set inputs [recoup::signal_iterms $inst INPUT]
    set outputs [recoup::signal_iterms $inst OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return [list not_removable - "not a buffer"]
    }
    set kept [[lindex $inputs 0] getNet]
    set gone [[lindex $outputs 0] getNet]
    if {$kept eq "NULL" || $gone eq "NULL" || [llength [$gone getBTerms]] > 0} {
        return [list not_removable - "unconnected or port"]
    }
    return [list $kept $gone]
}

# Moves the buffer's loads onto its input net and deletes it with its output net, as replay
# does. Returns what the undo needs to put it back.
proc greedy::remove_buffer {inst kept gone} {
    set input [lindex [recoup::signal_iterms $inst INPUT] 0]
    set output [lindex [recoup::signal_iterms $inst OUTPUT] 0]
    set loads {}
    foreach iterm [$gone getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set record [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
                    [$inst getPlacementStatus] [$kept getName] [$gone getName] [$gone getSigType] \
                    $loads [[$input getMTerm] getName] [[$output getMTerm] getName]]

    $input disconnect
    $output disconnect
    foreach iterm [$gone getITerms] {
        $iterm disconnect
        $iterm connect $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
    return $record
}

proc greedy::restore_buffer {record} {
    variable block
    lassign $record name master location orient status kept_db gone_db sig_type loads input_pin output_pin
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
}

# Timing session. OpenSTA's read_spef invalidates every delay of the design, so a removal timed
# on the joined RC trees read back that way costs a full update, twice when it is undone. The
# parasitics session keeps the extracted networks instead and lets OpenSTA reduce the joined
# network there. Its pi model and Elmore delays are set here on the driver, which the timer
# prefers to the stale network and times incrementally, with the delays the network gives.

proc greedy::ask {command} {
    variable parasitics
    puts [dict get $parasitics channel] $command
    return [greedy::await]
}

proc greedy::await {} {
    variable parasitics
    set channel [dict get $parasitics channel]
    while {[gets $channel line] >= 0} {
        if {[string match "greedy> *" $line]} {
            set reply [string range $line 8 end]
            if {[lindex $reply 0] eq "error"} {
                recoup::fail "parasitics session: [lindex $reply 1] (log [dict get $parasitics log])"
            }
            return $reply
        }
        puts [dict get $parasitics log_channel] $line
    }
    recoup::fail "parasitics session ended without a reply (log [dict get $parasitics log])"
}

proc greedy::open_parasitics {} {
    global env
    variable parasitics
    variable script
    set log $env(GREEDY_PARASITICS_LOG)
    set log_channel [open $log w]
    fconfigure $log_channel -buffering line
    set command [list env GREEDY_ROLE=parasitics GREEDY_WORK=$env(GREEDY_WORK)/parasitics \
                     openroad -no_init -no_splash -threads 1 -exit $script 2>@ $log_channel]
    set channel [open |$command r+]
    fconfigure $channel -buffering line
    set parasitics [dict create channel $channel log $log log_channel $log_channel]
}

proc greedy::close_parasitics {} {
    variable parasitics
    if {$parasitics eq ""} {
        return
    }
    catch {greedy::ask quit}
    catch {close [dict get $parasitics channel]}
    catch {close [dict get $parasitics log_channel]}
    set parasitics ""
}

# Database names cross between the sessions, since the timer's own names drop the escapes
proc greedy::pin_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc greedy::sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        recoup::fail "no pin $name"
    }
    return $pin
}

# The nets on a cell's pins that take their parasitics from the other session
proc greedy::modelled_nets {inst} {
    variable modelled
    set nets {}
    foreach db_net [greedy::instance_nets $inst] {
        if {[dict exists $modelled [$db_net getName]]} {
            lappend nets [$db_net getName]
        }
    }
    return $nets
}

# Models of the named nets from the parasitics session, set on their drivers
proc greedy::refresh {nets} {
    if {[llength $nets] == 0} {
        return
    }
    set path [lindex [greedy::ask [list models {*}$nets]] 0]
    set handle [open $path]
    set reply [read $handle]
    close $handle
    foreach entry $reply {
        lassign $entry net drivers
        foreach driver_entry $drivers {
            lassign $driver_entry driver_name load_names models
            set driver [greedy::sta_pin $driver_name]
            set loads [lmap load $load_names {greedy::sta_pin $load}]
            foreach model $models {
                lassign $model rf min_max c2 rpi c1 elmores
                sta::set_pi_model_cmd $driver $rf $min_max $c2 $rpi $c1
                foreach load $loads elmore $elmores {
                    sta::set_elmore_cmd $driver $load $rf $min_max $elmore
                }
                lassign [sta::find_pi_elmore $driver $rf $min_max] c2_set rpi_set c1_set
                if {$c2_set != $c2 || $rpi_set != $rpi || $c1_set != $c1} {
                    recoup::fail "the timer did not take the pi model of $driver_name ($rf $min_max)"
                }
            }
        }
    }
}

proc greedy::try_size {name old new} {
    variable pending
    set inst [greedy::instance $name $old]
    greedy::ask [list size $name $old $new]
    greedy::swap $inst $new
    set pending [list size $name $old]
    greedy::refresh [greedy::modelled_nets $inst]
    return [greedy::check [greedy::nearby_nets [greedy::instance_nets $inst]]]
}

proc greedy::try_remove {name old} {
    variable pending
    variable modelled
    set inst [greedy::instance $name $old]
    set reply [greedy::ask [list remove $name $old]]
    if {[lindex $reply 0] ne "ok"} {
        return $reply
    }
    lassign [greedy::removal_nets $inst] kept gone
    set record [greedy::remove_buffer $inst $kept $gone]
    set pending [list remove $record]
    dict set modelled [$kept getName] 1
    greedy::refresh [list [$kept getName]]
    return [greedy::check [greedy::nearby_nets [list $kept]]]
}

proc greedy::undo {} {
    variable block
    variable pending
    variable modelled
    greedy::ask undo
    switch -- [lindex $pending 0] {
        size {
            lassign $pending kind name old
            set inst [recoup::find_instance $block $name]
            greedy::swap $inst $old
            greedy::refresh [greedy::modelled_nets $inst]
        }
        remove {
            set record [lindex $pending 1]
            greedy::restore_buffer $record
            foreach name [lrange $record 5 6] {
                dict set modelled $name 1
            }
            greedy::refresh [lrange $record 5 6]
        }
    }
    set pending ""
}

# Parasitics session: the old way of timing a removal, without the timing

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

# The same file as recoup::spef_write_nets writes, with the header and name map read once
proc greedy::annotate {nets} {
    variable spef_index
    variable spef_header
    variable name_order
    variable serial
    set body ""
    foreach net $nets {
        append body "\n*D_NET [dict get $net token] [dict get $net total]\n*CONN\n"
        foreach section {conn cap res} title {*CAP *RES *END} {
            foreach line [dict get $net $section] {
                append body $line \n
            }
            append body $title \n
        }
    }
    set used [dict create]
    set mapped {}
    foreach token [regexp -all -inline {\*\d+} $body] {
        if {![dict exists $used $token] && [dict exists $name_order $token]} {
            lappend mapped [list $token [dict get $name_order $token]]
        }
        dict set used $token 1
    }

    set path $::env(GREEDY_WORK)/annotate_[incr serial].spef
    set handle [open $path w]
    puts -nonewline $handle $spef_header
    puts $handle "*NAME_MAP"
    set names [dict get $spef_index names]
    foreach entry [lsort -integer -index 1 $mapped] {
        set token [lindex $entry 0]
        puts $handle "$token [dict get $names $token]"
    }
    set ports {}
    foreach line [dict get $spef_index ports] {
        if {[dict exists $used [lindex $line 0]]} {
            lappend ports $line
        }
    }
    if {[llength $ports] > 0} {
        puts $handle "\n*PORTS"
        puts $handle [join $ports \n]
    }
    puts -nonewline $handle $body
    close $handle
    read_spef $path
    file delete $path
}

# The two nets' extracted trees are joined at the buffer's pins with recoup::spef_merge, the
# model recoup's own check pass uses. Left to itself, OpenSTA would time the joined net on its
# pin capacitance alone.
proc greedy::join_nets {name old} {
    variable pending
    variable current
    variable instance_tokens
    set inst [greedy::instance $name $old]
    set nets [greedy::removal_nets $inst]
    if {[lindex $nets 0] eq "not_removable"} {
        return $nets
    }
    lassign $nets kept gone
    set kept_name [recoup::plain_name [$kept getName]]
    set gone_name [recoup::plain_name [$gone getName]]
    set kept_before [greedy::net_parasitics $kept_name]
    set gone_before [greedy::net_parasitics $gone_name]
    if {$kept_before eq "" || $gone_before eq ""} {
        return [list not_removable - "no parasitics"]
    }

    set input_pin [[[lindex [recoup::signal_iterms $inst INPUT] 0] getMTerm] getName]
    set output_pin [[[lindex [recoup::signal_iterms $inst OUTPUT] 0] getMTerm] getName]
    set record [greedy::remove_buffer $inst $kept $gone]
    set pending [list remove $record $kept_name $gone_name $kept_before $gone_before]

    set buffer_token [recoup::dict_get_or $instance_tokens [list [recoup::plain_name $name]] $name]
    set merged [recoup::spef_merge $kept_before $gone_before $buffer_token $input_pin $output_pin]
    greedy::annotate [list $merged]
    dict set current $kept_name $merged
    dict unset current $gone_name
    return ok
}

proc greedy::split_nets {} {
    variable pending
    variable current
    lassign $pending kind record kept_name gone_name kept_before gone_before
    greedy::restore_buffer $record
    greedy::annotate [list $kept_before $gone_before]
    dict set current $kept_name $kept_before
    dict set current $gone_name $gone_before
}

# OpenSTA reduces a driver's network to a pi model with an Elmore delay to each load when the
# load capacitance is asked for, and keeps the result until the network or a pin capacitance
# on it changes
proc greedy::net_models {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        recoup::fail "no net $name"
    }
    set scene [sta::cmd_scene]
    foreach min_max {max min} {
        $net wire_capacitance $scene $min_max
    }
    set loads [sta::net_load_pins $net]
    set load_names [lmap load $loads {greedy::pin_name $load}]
    set drivers {}
    foreach driver [sta::net_driver_pins $net] {
        set models {}
        foreach rf {rise fall} {
            foreach min_max {max min} {
                set pi [sta::find_pi_elmore $driver $rf $min_max]
                if {[llength $pi] != 3} {
                    recoup::fail "no reduced parasitics at [greedy::pin_name $driver] ($rf $min_max)"
                }
                set elmores [lmap load $loads {sta::find_elmore $driver $load $rf $min_max}]
                lappend models [list $rf $min_max {*}$pi $elmores]
            }
        }
        lappend drivers [list [greedy::pin_name $driver] $load_names $models]
    }
    if {[llength $drivers] == 0} {
        recoup::fail "net $name has no driver"
    }
    return [list $name $drivers]
}

# Session

proc greedy::load_scene {inputs mode corner} {
    global env
    variable block
    file mkdir $env(GREEDY_WORK)

    # A merged net's coupling capacitors still name the net a removal took out
    suppress_message STA 1650
    read_db $env(GREEDY_RUN)/work/start.odb
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    recoup::read_corner_libs $inputs $corner
    set block [ord::get_db_block]

    # Parasitics, constraints and parasitics again, in the order of recoup's scene sessions
    set spef $env(GREEDY_RUN)/spef/$corner.spef
    read_spef $spef
    foreach sdc [dict get $inputs modes $mode] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $spef

    # The SDC is read in the libraries' units (ns on IHP), and everything after it in ps and fF
    set_cmd_units -time ps -capacitance fF
    return $spef
}

proc greedy::setup {} {
    global env
    variable role
    variable block
    variable spef_index
    variable net_tokens
    variable instance_tokens
    variable name_order
    variable spef_header
    set inputs [recoup::read_inputs $env(GREEDY_RUN)/inputs.tcl]
    lassign $env(GREEDY_SCENE) mode corner scene_role
    set snap $env(GREEDY_SNAP)

    if {$role eq "parasitics"} {
        set spef [greedy::load_scene $inputs $mode $corner]
        set spef_index [recoup::spef_index $spef]
        set net_tokens [recoup::spef_net_tokens $spef_index]
        set instance_tokens [dict create]
        set name_order [dict create]
        dict for {token name} [dict get $spef_index names] {
            dict set instance_tokens [recoup::plain_name $name] $token
            dict set name_order $token [dict size $name_order]
        }
        set handle [open $spef]
        set spef_header ""
        while {[gets $handle line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
            append spef_header $line \n
        }
        close $handle
        return ""
    }

    greedy::open_parasitics
    greedy::load_scene $inputs $mode $corner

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
    if {$scene_role eq "slow"} {
        recoup::export_clock_nets $snap $mode
    }
    if {$env(GREEDY_WIRES)} {
        recoup::export_wire_caps $snap $scene_role
    }
    set reference [greedy::start_reference]
    greedy::await
    return $reference
}

proc greedy::serve_timing {} {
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
                greedy::ask keep
                set greedy::pending ""
                greedy::reply done
            }
            undo {
                greedy::undo
                greedy::reply done
            }
            quit {
                greedy::close_parasitics
                greedy::reply bye
                return
            }
            default {
                recoup::fail "unknown command $command"
            }
        }
    }
}

proc greedy::serve_parasitics {} {
    variable block
    variable pending
    while {[gets stdin line] >= 0} {
        set arguments [lrange $line 1 end]
        switch -- [lindex $line 0] {
            remove {
                greedy::reply [greedy::join_nets {*}$arguments]
            }
            size {
                lassign $arguments name old new
                greedy::swap [greedy::instance $name $old] $new
                set pending [list size $name $old]
                greedy::reply ok
            }
            keep {
                set pending ""
                greedy::reply done
            }
            undo {
                switch -- [lindex $pending 0] {
                    size {
                        lassign $pending kind name old
                        greedy::swap [recoup::find_instance $block $name] $old
                    }
                    remove {
                        greedy::split_nets
                    }
                }
                set pending ""
                greedy::reply done
            }
            models {
                # A long line on OpenROAD's stdout can come out garbled, so the models go
                # through a file
                set path $::env(GREEDY_WORK)/models.txt
                set handle [open $path w]
                puts $handle [lmap name $arguments {greedy::net_models $name}]
                close $handle
                greedy::reply [list $path]
            }
            quit {
                greedy::reply bye
                return
            }
            default {
                recoup::fail "unknown command [lindex $line 0]"
            }
        }
    }
}

if {[info exists ::greedy_library_only]} {
    return
}
fconfigure stdout -buffering line
if {[catch {greedy::reply "ready [greedy::setup]"} message]} {
    puts $::errorInfo
    greedy::reply [list error $message]
    exit 1
}
if {[catch {greedy::serve_$greedy::role} message]} {
    puts $::errorInfo
    greedy::reply [list error $message]
    exit 1
}
exit 0
