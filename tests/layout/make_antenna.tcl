# IHP development block with four buffer chains across the die: a small driver in one corner,
# a large buffer in the opposite one and a small load gate beside it

set recoup_dir [file normalize [file dirname [info script]]/../../tcl]
source $recoup_dir/common.tcl
source $recoup_dir/reroute.tcl
source $recoup_dir/antenna.tcl

proc add_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set inputs [recoup::read_inputs $::env(RECOUP_INPUTS)]
if {[info exists ::env(RECOUP_THREADS)]} {
    set_thread_count $::env(RECOUP_THREADS)
}
recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]
recoup::read_block $inputs
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {12 * [$block getDbUnitsPerMicron]}]
set step [expr {4 * [$block getDbUnitsPerMicron]}]
set left [expr {[$core xMin] + $margin}]
set right [expr {[$core xMax] - $margin}]
set bottom [expr {[$core yMin] + $margin}]
set top [expr {[$core yMax] - $margin}]

recoup::eco_begin $block

# One chain from each corner to the opposite one, so that whichever way the router turns a
# long wire, some chain has its lower leg at the load. The buffer's 1.45 um2 gate carries the
# wire within the rules, the load's 0.109 um2 does not.
set added {}
foreach index {0 1 2 3} corner [list [list $left $bottom $right $top] [list $right $top $left $bottom] \
                                     [list $left $top $right $bottom] [list $right $bottom $left $top]] {
    lassign $corner from_x from_y to_x to_y
    set tie [add_cell $block sg13g2_tiehi antenna_tie_$index $from_x $from_y]
    set driver [add_cell $block sg13g2_buf_1 antenna_driver_$index [expr {$from_x + $step}] $from_y]
    set buffer [add_cell $block sg13g2_buf_16 antenna_buffer_$index $to_x $to_y]
    set load [add_cell $block sg13g2_dlygate4sd3_1 antenna_load_$index [expr {$to_x + $step}] $to_y]
    set tie_net [odb::dbNet_create $block antenna_tie_$index]
    set long_net [odb::dbNet_create $block antenna_long_$index]
    set short_net [odb::dbNet_create $block antenna_short_$index]
    [$tie findITerm L_HI] connect $tie_net
    [$driver findITerm A] connect $tie_net
    [$driver findITerm X] connect $long_net
    [$buffer findITerm A] connect $long_net
    [$buffer findITerm X] connect $short_net
    [$load findITerm A] connect $short_net
    lappend added antenna_tie_$index antenna_driver_$index antenna_buffer_$index antenna_load_$index
}

recoup::legalize $block $added
global_route -end_incremental
recoup::detailed_route_eco $block /dev/null {}
recoup::refill $block
global_connect
write_db $::env(ANTENNA_ODB)
write_verilog $::env(ANTENNA_ODB).v

set handle [open $::env(ANTENNA_ODB).names w]
puts $handle "router_violations [drt::detailed_route_num_drvs]"
close $handle
recoup::write_antenna $::env(ANTENNA_TABLE) [recoup::antenna_violations $::env(ANTENNA_TABLE).rpt]
