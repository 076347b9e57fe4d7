# Timing, electrical violations and routing of one database in one mode and corner

set here [file dirname [file normalize [info script]]]
source $here/../../tcl/common.tcl
source $here/../../tcl/spef.tcl

set inputs [recoup::read_inputs $::env(GREEDY_TEST_INPUTS)]
set corner $::env(GREEDY_TEST_CORNER)
set out $::env(GREEDY_TEST_OUT)

recoup::read_corner_libs $inputs $corner
read_db $::env(GREEDY_TEST_DB)
foreach lef [dict get $inputs target_lef] {
    catch {read_lef -library $lef}
}
set block [ord::get_db_block]
set_cmd_units -time ps -capacitance fF

read_spef $::env(GREEDY_TEST_SPEF)
foreach sdc $::env(GREEDY_TEST_SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(GREEDY_TEST_SPEF)

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [recoup::escape_name $name]]
    }
    return $pin
}

set handle [open $out.tmp w]
puts $handle "kind\tname\tvalue"
foreach side {max min} {
    puts $handle "worst\t$side\t[format %.3f [sta::worst_slack_cmd $side]]"
    puts $handle "failing\t$side\t[sta::endpoint_violation_count $side]"
}

# Slack of each named endpoint on both sides
if {[info exists ::env(GREEDY_TEST_ENDPOINTS)]} {
    set list [open $::env(GREEDY_TEST_ENDPOINTS)]
    foreach name [split [read -nonewline $list] \n] {
        set pin [find_pin $name]
        if {$pin eq ""} {
            puts $handle "missing\t$name\t-"
            continue
        }
        foreach side {max min} {
            puts $handle "slack_$side\t$name\t[format %.3f [get_property $pin slack_$side]]"
        }
    }
    close $list
}

# Pins over a slew, capacitance or fanout limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report [sta::redirect_string_end]
set kind ""
foreach line [split $report \n] {
    switch -regexp -- $line {
        {^max slew} { set kind slew }
        {^max capacitance} { set kind cap }
        {^max fanout} { set kind fanout }
    }
    # The slack column is left blank for a fanout over its limit by exactly one
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+-?[0-9.]+)?\s+\(VIOLATED\)} $line -> pin limit value]} {
            if {$kind eq ""} {
            error "violation line before any section: $line"
        }
        puts $handle "$kind\t$pin\t$value/$limit"
    }
}

# Signal nets that connect two pins or more but have no wire
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $handle "net\t[recoup::plain_name [$net getName]]\t[expr {$pins < 2 ? "single" : ([$net getWire] eq "NULL" ? "unrouted" : "routed")}]"
}
close $handle
file rename -force $out.tmp $out
puts "timing: done"
