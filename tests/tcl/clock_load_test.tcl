# Dummy loads on a clock net are exported as clock network, whatever their names

set here [file dirname [file normalize [info script]]]
foreach file {common.tcl spef.tcl export.tcl run.tcl} {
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
set_propagated_clock [all_clocks]
set snap $env(RECOUP_TEST_OUT)
file delete -force $snap
file mkdir $snap

# A clock net with sinks, and a data net
set block [ord::get_db_block]
set clock_names {}
foreach net [sta::find_all_clk_nets] {
    lappend clock_names [$net getName]
}
set clock_net ""
foreach name [lsort $clock_names] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1} {
        set clock_net $net
        break
    }
}
check {$clock_net ne ""} "clock net with sinks found"
set data_net ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $clock_names [$net getName]] < 0
        && [$net getFirstOutput] ne "NULL" && [llength [$net getBTerms]] == 0} {
        set data_net $net
        break
    }
}
check {$data_net ne ""} "data net found"

# An open inverter on the clock net, a buffer behind a second inverter on it,
# and an open inverter on the data net. None is named like a tree builder's load.
proc add_cell {master name input output} {
    set instance [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$instance findITerm A] connect $input
    if {$output ne ""} {
        [$instance findITerm Y] connect $output
    }
    return $instance
}
add_cell INVx2_ASAP7_75t_R spare_open $clock_net ""
set between [odb::dbNet_create $block spare_between]
add_cell INVx1_ASAP7_75t_R spare_first $clock_net $between
add_cell BUFx2_ASAP7_75t_R spare_second $between ""
add_cell INVx1_ASAP7_75t_R spare_data $data_net ""

# Export as a scene session does, then merge as the recoup command does
set inputs [dict create dont_touch {} keep_placement {}]
recoup::export_netlist $inputs $snap
recoup::export_clock_nets $snap func
recoup::export_wire_caps $snap slow
recoup::export_wire_caps $snap fast
recoup::merge_snapshot $snap $inputs

set class [dict create]
foreach row [recoup::tsv_rows $snap/cells.tsv] {
    dict set class [lindex $row 0] [lindex $row 4]
}
check {[dict get $class spare_open] eq "clock"} \
    "open inverter on clock net [$clock_net getName] is class clock ([dict get $class spare_open])"
check {[dict get $class spare_second] eq "clock"} \
    "open buffer behind an inverter on the clock net is class clock ([dict get $class spare_second])"
check {[dict get $class spare_first] eq "clock"} \
    "inverter on the clock net feeding only a dummy load is class clock ([dict get $class spare_first])"
check {[dict get $class spare_data] eq "inverter"} \
    "open inverter on data net [$data_net getName] stays class inverter ([dict get $class spare_data])"
