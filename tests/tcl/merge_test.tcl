# Buffer removal in a scene session: moved loads are timed on the joined RC networks

set here [file dirname [file normalize [info script]]]
foreach file {common.tcl spef.tcl edit.tcl} {
    source $here/../../tcl/$file
}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $message"
        exit 1
    }
    puts "ok: $message"
}

read_db $env(RECOUP_TEST_DB)
foreach lib $env(RECOUP_TEST_LIBS) {
    read_liberty $lib
}
read_sdc $env(RECOUP_TEST_SDC)
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
read_spef $env(RECOUP_TEST_SPEF)
set out $env(RECOUP_TEST_OUT)
file mkdir $out

# Pick a buffer

set index [recoup::spef_index $env(RECOUP_TEST_SPEF)]
set tokens [recoup::spef_net_tokens $index]
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [recoup::plain_name [$net getName]] 1
}
set block [ord::get_db_block]
set buffer ""
foreach instance [$block getInsts] {
    set lib_cell [sta::find_liberty_cell [[$instance getMaster] getName]]
    if {$lib_cell eq "NULL" || ![get_property $lib_cell is_buffer]} {
        continue
    }
    set input [lindex [recoup::signal_iterms $instance INPUT] 0]
    set output [lindex [recoup::signal_iterms $instance OUTPUT] 0]
    set kept [$input getNet]
    set gone [$output getNet]
    if {$kept eq "NULL" || $gone eq "NULL" || [llength [$gone getBTerms]] > 0
        || [llength [$kept getBTerms]] > 0} {
        continue
    }
    set kept_name [recoup::plain_name [$kept getName]]
    set gone_name [recoup::plain_name [$gone getName]]
    if {[dict exists $clock_nets $kept_name] || ![dict exists $tokens $kept_name]
        || ![dict exists $tokens $gone_name] || [llength [$gone getITerms]] < 3} {
        continue
    }
    set buffer $instance
    break
}
check {$buffer ne ""} "found a removable buffer on extracted nets"
set buffer_name [recoup::plain_name [$buffer getName]]
set input_pin [[$input getMTerm] getName]
set output_pin [[$output getMTerm] getName]
set load ""
foreach iterm [$gone getITerms] {
    if {[$iterm getInst] ne $buffer} {
        set load "[recoup::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        break
    }
}
set driver ""
foreach iterm [$kept getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver "[recoup::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
}
puts "buffer $buffer_name, kept net $kept_name, moved load $load, driver $driver"

# Elmore delay of the joined tree, worked out here from the SPEF text alone

proc read_dnet {path token} {
    set handle [open $path]
    set inside 0
    set section ""
    set cap_lines {}
    set resistors {}
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            if {[lindex $line 0] eq "*D_NET" && [lindex $line 1] eq $token} {
                set inside 1
            }
            continue
        }
        switch -glob -- $line {
            {\*END*} { break }
            {\*CAP*} { set section cap; continue }
            {\*RES*} { set section res; continue }
            {\*CONN*} { set section conn; continue }
        }
        if {$section eq "cap"} {
            lappend cap_lines $line
        } elseif {$section eq "res" && [llength $line] == 4} {
            lappend resistors [lrange $line 1 3]
        }
    }
    close $handle

    # A coupling cap is grounded at whichever end lies on this net, and the
    # nodes of this net are those its resistors connect.
    set own [dict create]
    foreach resistor $resistors {
        dict set own [lindex $resistor 0] 1
        dict set own [lindex $resistor 1] 1
    }
    set caps {}
    foreach line $cap_lines {
        foreach node [lrange $line 1 end-1] {
            if {[llength $line] == 3 || [dict exists $own $node]} {
                lappend caps $node [lindex $line end]
            }
        }
    }
    return [list $caps $resistors]
}

proc node_name {index node} {
    if {[regexp {^(\*\d+)(:.*)$} $node -> token rest]} {
        return "[recoup::spef_name $index $token]$rest"
    }
    return $node
}

set scale [dict get $index cap_scale]
set join "join"
set node_caps [dict create]
set edges [dict create]
foreach name [list $kept_name $gone_name] {
    lassign [read_dnet $env(RECOUP_TEST_SPEF) [dict get $tokens $name]] caps resistors
    foreach {node cap} $caps {
        set node [node_name $index $node]
        if {$node in [list $buffer_name:$input_pin $buffer_name:$output_pin]} {
            set node $join
        }
        dict set node_caps $node [expr {[recoup::dict_get_or $node_caps $node 0.0] + $cap * $scale}]
    }
    foreach resistor $resistors {
        lassign $resistor from to ohms
        set ends {}
        foreach node [list $from $to] {
            set node [node_name $index $node]
            if {$node in [list $buffer_name:$input_pin $buffer_name:$output_pin]} {
                set node $join
            }
            lappend ends $node
        }
        lassign $ends from to
        dict lappend edges $from [list $to $ohms]
        dict lappend edges $to [list $from $ohms]
    }
}
foreach iterm [concat [$kept getITerms] [$gone getITerms]] {
    if {[$iterm getInst] eq $buffer || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
    }
    set pin_name "[recoup::plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set port [[get_pins $pin_name] liberty_port]
    set node [string map {/ :} $pin_name]
    dict set node_caps $node [expr {[recoup::dict_get_or $node_caps $node 0.0]
                                    + [get_property $port capacitance]}]
}

proc subtree {node parent} {
    global edges node_caps children total
    set sum [recoup::dict_get_or $node_caps $node 0.0]
    foreach edge [recoup::dict_get_or $edges $node {}] {
        lassign $edge next ohms
        if {$next eq $parent} {
            continue
        }
        dict set children $next [list $node $ohms]
        set sum [expr {$sum + [subtree $next $node]}]
    }
    dict set total $node $sum
    return $sum
}
set children [dict create]
set total [dict create]
set root [string map {/ :} $driver]
subtree $root ""
set elmore 0.0
set node [string map {/ :} $load]
while {$node ne $root} {
    lassign [dict get $children $node] parent ohms
    set elmore [expr {$elmore + $ohms * [dict get $total $node]}]
    set node $parent
}
# ohm x fF gives fs
set elmore [expr {$elmore / 1000.0}]

# Timer figures before and after the merge is annotated

proc wire_delay {from to} {
    set worst 0.0
    set scene [sta::cmd_scene]
    foreach edge [get_timing_edges -from [get_pins $from] -to [get_pins $to]] {
        foreach arc [$edge timing_arcs] {
            set delay [expr {[$edge arc_delay $arc $scene max] * 1e12}]
            if {$delay > $worst} {
                set worst $delay
            }
        }
    }
    return $worst
}

set sha [string repeat 0 64]
set changes $out/changes.txt
set handle [open $changes w]
puts $handle "# recoup change list 1\n# start [[ord::get_db_block] getName] $sha"
puts $handle "remove $buffer_name [[$buffer getMaster] getName]"
close $handle
set merges [recoup::apply_changes [recoup::load_change_list $changes]]
set unannotated [wire_delay $driver $load]
recoup::annotate_merges $index $merges $out/merged.spef
set merged [wire_delay $driver $load]
sta::find_timing_cmd 0
set timer_elmore [expr {[sta::find_elmore [get_pins $driver] [get_pins $load] rise max] * 1e12}]
puts [format "timer Elmore of the annotated net %.3f ps" $timer_elmore]
puts [format "wire delay to %s: joined-tree Elmore %.3f ps, timer merged %.3f ps, timer unannotated %.3f ps" \
          $load $elmore $merged $unannotated]

check {abs($timer_elmore - $elmore) <= max(0.01, 0.01 * $elmore)} "timer Elmore of the merged net is the joined-tree Elmore"
check {abs($merged - $elmore) <= max(0.05, 0.05 * $elmore)} "merged wire delay matches the joined-tree Elmore delay"
check {abs($unannotated - $elmore) > max(0.5, 0.2 * $elmore)} "unannotated delay is not the joined-tree figure"
check {[sta::net_driver_pins [get_nets $kept_name]] ne ""} "kept net still has its driver"
exit 0
