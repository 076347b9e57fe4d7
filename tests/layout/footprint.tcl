# Footprints of replay: flavours of one cell match, sizes and sites tell apart
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::recoup_library_only 1
source $root/tcl/replay.tcl
read_db $::env(START)

set failures 0
proc expect {condition text} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "footprint: $text"
        incr ::failures
    }
}

set block [ord::get_db_block]
set db [ord::get_db]
set low [$db findMaster INVx1_ASAP7_75t_L]
set regular [$db findMaster INVx1_ASAP7_75t_R]
set wide [$db findMaster INVx2_ASAP7_75t_R]
expect {$low ne "NULL" && $regular ne "NULL" && $wide ne "NULL"} "masters missing"
expect {[recoup::master_footprint $low] eq [recoup::master_footprint $regular]} "flavours of INVx1 differ"
expect {[recoup::master_footprint $low] ne [recoup::master_footprint $wide]} "INVx1 and INVx2 match"

set checked 0
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set site [$master getSite]
        set expected [expr {$site eq "NULL" ? "" : [$site getName]}]
        expect {[lindex [recoup::master_footprint $master] 2] eq $expected} "[$master getName] lost its site"
        incr checked
    }
}
puts "footprint: $checked masters, $failures failures"
exit [expr {$failures != 0}]
