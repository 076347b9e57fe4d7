# Hold at one pin with removals timed three ways: joined trees, the reroute's extraction, no wire
#
#   RUN=run_folder REROUTE=run_folder/reroute/0 CHANGES=list CORNER=BC MODE=func PIN=pin \
#   OUT=scratch openroad -no_init -exit merged_net_hold.tcl

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file {common.tcl spef.tcl edit.tcl} {
    source $root/tcl/$file
}

set run $env(RUN)
set inputs [recoup::read_inputs $run/inputs.tcl]
set corner $env(CORNER)
read_db $run/work/start.odb
recoup::read_corner_libs $inputs $corner
set_cmd_units -time ps -capacitance fF
set spef $run/spef/$corner.spef
read_spef $spef
foreach sdc [dict get $inputs modes $env(MODE)] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

proc hold {label} {
    set path [lindex [find_timing_paths -to [get_pins $::env(PIN)] -path_delay min \
                          -group_path_count 1 -endpoint_path_count 1] 0]
    puts [format "%-30s hold slack %8.3f ps" $label [get_property $path slack]]
    report_checks -to [get_pins $::env(PIN)] -path_delay min -fields {cap slew} -digits 3
}

hold "start"

# check pass: the two extracted trees joined at each removed buffer
set merges [recoup::apply_changes [recoup::load_change_list $env(CHANGES)]]
set index [recoup::spef_index $spef]
recoup::annotate_merges $index $merges $env(OUT)/joined_$corner.spef
hold "joined trees"

# nets that carry the moved loads at the end of the list
set gone [lmap merge $merges {lindex $merge 1}]
set kept {}
foreach merge $merges {
    set name [lindex $merge 0]
    if {$name ni $gone && $name ni $kept} {
        lappend kept $name
    }
}
puts "merged nets: $kept"

# the same nets as the reroute routed and extracted them, the rest of the block as at the start
set rerouted [recoup::spef_index $env(REROUTE)/spef/$corner.spef]
set tokens [recoup::spef_net_tokens $rerouted]
set nets {}
foreach name $kept {
    lappend nets [recoup::spef_read_net $rerouted [dict get $tokens $name]]
}
recoup::spef_write_nets $rerouted $env(OUT)/rerouted_$corner.spef $nets
read_spef $env(OUT)/rerouted_$corner.spef
hold "merged nets from the reroute"

# the same nets with no wire: each load tied to the driver through 1 mohm
set nets {}
foreach name $kept {
    set net [recoup::spef_read_net $rerouted [dict get $tokens $name]]
    set driver ""
    set loads {}
    foreach line [dict get $net conn] {
        lassign $line type node direction
        if {$type eq "*I" && $direction eq "O"} {
            set driver $node
        } elseif {$type eq "*I"} {
            lappend loads $node
        }
    }
    set res {}
    set number 0
    foreach load $loads {
        lappend res "[incr number] $driver $load 0.001"
    }
    dict set net cap {}
    dict set net res $res
    dict set net total 0
    lappend nets $net
}
recoup::spef_write_nets $rerouted $env(OUT)/bare_$corner.spef $nets
read_spef $env(OUT)/bare_$corner.spef
hold "merged nets without wire"
exit 0
