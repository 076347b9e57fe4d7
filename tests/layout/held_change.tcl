# Change one held net by hand in a scratch copy and compare with the start

set recoup_dir [file normalize [file dirname [info script]]/../../tcl]
source $recoup_dir/common.tcl
source $recoup_dir/wires.tcl

set inputs [recoup::read_inputs $::env(RECOUP_INPUTS)]
recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]
read_db $::env(RESULT_ODB)
set block [ord::get_db_block]
set start [odb::dbDatabase_create]
odb::read_db $start [dict get $inputs odb]
set start_block [[$start getChip] getBlock]
set held [recoup::held_nets $inputs $block [recoup::clock_nets $inputs $block]]

set before [recoup::compare_held $start_block $block $held $::env(OUT)/before.tsv]
puts "BEFORE [llength $before]"

# Take out the wires of one held net
set name $::env(HELD_NET)
odb::dbWire_destroy [[$block findNet $name] getWire]
set after [recoup::compare_held $start_block $block $held $::env(OUT)/after.tsv]
puts "AFTER [llength $after] $after"
