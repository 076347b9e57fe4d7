# DEF of a routed database for streaming, with its libraries and via cuts
#   STREAM_ODB: database; STREAM_DIR: folder for the DEF, libraries.txt and cuts.tsv

read_db $::env(STREAM_ODB)
set block [ord::get_db_block]
set folder $::env(STREAM_DIR)
set design [$block getName]

# Libraries in the order they were read, technology first
set handle [open [file join $folder libraries.txt] w]
puts $handle "design $design"
puts $handle "technology [[ord::get_db_tech] getName]"
foreach library [[ord::get_db] getLibs] {
    puts $handle "library [$library getName]"
}
close $handle

# Via cuts on each cut layer, signal and supply wires alike
proc count_cuts {boxes} {
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr ::cuts [$layer getName]
        }
    }
}

set cuts [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                count_cuts [[$decoder getTechVia] getBoxes]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                count_cuts [[$decoder getVia] getBoxes]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            count_cuts [$via getBoxes]
        }
    }
}
set handle [open [file join $folder cuts.tsv] w]
dict for {layer count} $cuts {
    puts $handle "$layer\t$count"
}
close $handle

# As the flow's final report: routing obstructions are left out of the final DEF
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def [file join $folder $design.def]
