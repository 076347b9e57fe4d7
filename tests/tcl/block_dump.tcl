# Masters and placement of every instance, DEF and netlist of one database

read_db $::env(RECOUP_TEST_DB)
set out $::env(RECOUP_TEST_OUT)

set lines {}
foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                             [$inst getOrient] [$inst getPlacementStatus]] \t]
}
set handle [open $out.cells w]
puts $handle [join [lsort $lines] \n]
close $handle

write_def $out.def
write_verilog $out.v
puts "ok: [llength $lines] instances"
