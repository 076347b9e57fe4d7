# Worst slacks and estimated wire loads of a block as the greedy sessions read them, or as a plain
# session reads them in the libraries' own units

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set flow [expr {[info exists env(GREEDY_TEST_FLOW)] ? $env(GREEDY_TEST_FLOW) : "$root/flow"}]
source $root/tcl/common.tcl
source $root/tcl/spef.tcl

set run $env(GREEDY_RUN)
set inputs [recoup::read_inputs $run/inputs.tcl]
set slow [recoup::corner_of_role $inputs slow]
set fast [recoup::corner_of_role $inputs fast]
set mode [lindex [dict keys [dict get $inputs modes]] 0]
set out [open $env(GREEDY_TEST_OUT).tmp w]

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

proc report_slacks {handle label} {
    foreach side {max min} {
        puts $handle "slack\t$label\t$side\t[ps [sta::worst_slack_cmd $side]]"
    }
}

# Wire capacitance of the first signal nets by name, from the placement estimate
proc report_estimate {handle label} {
    estimate_parasitics -placement
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} {
            lappend names [$net getName]
        }
    }
    foreach name [lrange [lsort $names] 0 19] {
        set net [sta::find_net $name]
        set farads [$net wire_capacitance [sta::cmd_scene] max]
        puts $handle "wire\t$label\t$name\t[format %.4f [expr {$farads * 1e15}]]"
    }
}

switch -- $env(GREEDY_TEST_WAY) {
    scene {
        # One scene session of the walk at each corner, each in a process of its own
        set corner $env(GREEDY_TEST_CORNER)
        set ::greedy_library_only 1
        source $flow/greedy_scene.tcl
        greedy::load_scene $inputs $mode $corner
        report_slacks $out "scene $corner"
    }
    repair {
        # The repair's two sessions: both corners for setup, the fast corner alone for hold
        set ::greedy_library_only 1
        source $flow/greedy_repair.tcl
        read_db $run/work/start.odb
        set corners [expr {$env(GREEDY_TEST_CORNER) eq "both" ? [list $slow $fast] : [list $fast]}]
        greedy::read_libraries $inputs $corners
        greedy::read_constraints $inputs $corners $run/spef
        report_slacks $out "repair $env(GREEDY_TEST_CORNER)"
        if {[llength $corners] == 1} {
            report_estimate $out "repair $fast"
        }
    }
    reference {
        set corner $env(GREEDY_TEST_CORNER)
        read_db $run/work/start.odb
        recoup::read_corner_libs $inputs $corner
        read_spef $run/spef/$corner.spef
        foreach sdc [dict get $inputs modes $mode] {
            read_sdc $sdc
        }
        set_propagated_clock [all_clocks]
        read_spef $run/spef/$corner.spef
        report_slacks $out "reference $corner"
        if {$corner eq $fast} {
            source $env(GREEDY_RC)
            report_estimate $out "reference $corner"
        }
    }
}
puts $out "# end"
close $out
file rename -force $env(GREEDY_TEST_OUT).tmp $env(GREEDY_TEST_OUT)
exit 0
