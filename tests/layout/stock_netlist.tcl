# Netlist of a database as the stock flow writes it, physical-only cells left out

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
            if {[string match $pattern [$master getType]]} {
                lappend removed [$master getName]
                break
            }
        }
    }
}

set diodes 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
}
puts "diodes $diodes"

# The control also leaves out every cell of one logic master
if {[info exists ::env(NETLIST_DROP_MASTER)]} {
    lappend removed $::env(NETLIST_DROP_MASTER)
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
