# Development block with the fixture's edits, written as the greedy script's start

set here [file dirname [file normalize [info script]]]
source $here/../../tcl/common.tcl

set inputs [recoup::read_inputs $::env(GREEDY_TEST_INPUTS)]
set out $::env(GREEDY_TEST_OUT)
recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]
recoup::read_block $inputs
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(GREEDY_TEST_EDITS)]
foreach line [split [read -nonewline $handle] \n] {
    lassign [split $line \t] kind name master
    if {$kind eq "net_dont_touch"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        $net setDoNotTouch 1
        continue
    }
    set inst [recoup::find_instance $block $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    switch -- $kind {
        master {
            if {![$inst swapMaster [$db findMaster $master]]} {
                error "cannot swap $name to $master"
            }
        }
        instance_dont_touch { $inst setDoNotTouch 1 }
        firm { $inst setPlacementStatus FIRM }
        default { error "unknown edit $kind" }
    }
}
close $handle

write_db $out/fixture.odb
write_def $out/fixture.def
write_verilog $out/fixture.v
puts "apply: done"
