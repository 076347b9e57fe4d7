# Scratch copy of a routed database with one net or cell edited
#   EDIT_IN, EDIT_OUT: databases; EDIT_NET: net name (stub, dont_touch)
#   EDIT_ACTION: stub (add a short wire at the net's first point), dont_touch (flag the net),
#   onto (draw a wire of one signal net onto a neighbour's track, over its wire) or
#   unpowered (leave one cell's VDD pin on no net)

read_db $::env(EDIT_IN)
set block [ord::get_db_block]
set net NULL
if {$::env(EDIT_ACTION) in {stub dont_touch}} {
    set net [$block findNet $::env(EDIT_NET)]
    if {$net eq "NULL"} {
        error "no net $::env(EDIT_NET)"
    }
}

# Straight segments of signal wires: net layer direction track from to
proc segments {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set last ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set last ""
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set last [lreplace $last 0 0 [$decoder getLayer]]
            } elseif {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set layer [$decoder getLayer]
                if {$last ne "" && [lindex $last 0] eq $layer} {
                    lassign $last - x0 y0
                    if {$y0 == $y && $x0 != $x} {
                        lappend found [list $net $layer horizontal $y [expr {min($x0, $x)}] [expr {max($x0, $x)}]]
                    } elseif {$x0 == $x && $y0 != $y} {
                        lappend found [list $net $layer vertical $x [expr {min($y0, $y)}] [expr {max($y0, $y)}]]
                    }
                }
                set last [list $layer $x $y]
            }
        }
    }
    return $found
}

switch -- $::env(EDIT_ACTION) {
    dont_touch {
        $net setDoNotTouch 1
    }
    stub {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[$decoder next] != $odb::dbWireDecoder_PATH} {}
        set layer [$decoder getLayer]
        while {[$decoder next] != $odb::dbWireDecoder_POINT} {}
        lassign [$decoder getPoint] x y
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + 72}]
        $encoder end
    }
    onto {
        # Two nets on neighbouring tracks of one layer, side by side for at least two pitches
        set best ""
        set pieces [segments]
        foreach one $pieces {
            lassign $one net layer direction track from to
            set pitch [$layer getPitch]
            foreach other $pieces {
                lassign $other other_net other_layer other_direction other_track other_from other_to
                if {$other_net eq $net || $other_layer ne $layer || $other_direction ne $direction
                        || abs($other_track - $track) != $pitch} {
                    continue
                }
                set low [expr {max($from, $other_from)}]
                set high [expr {min($to, $other_to)}]
                if {$high - $low >= 2 * $pitch} {
                    set best [list $net $layer $direction $track $other_net $other_track $low $high]
                    break
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            error "no two nets on neighbouring tracks"
        }
        lassign $best net layer direction track other_net other_track low high
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED
        if {$direction eq "horizontal"} {
            $encoder addPoint $low $track
            $encoder addPoint $low $other_track
            $encoder addPoint $high $other_track
        } else {
            $encoder addPoint $track $low
            $encoder addPoint $other_track $low
            $encoder addPoint $other_track $high
        }
        $encoder end
        puts "EDIT [$net getName] onto the track of [$other_net getName] on [$layer getName]"
    }
    unpowered {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isCore] || [$master getType] ne "CORE"} {
                continue
            }
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                $pin disconnect
                puts "EDIT [$inst getName] ([$master getName]) VDD on no net"
                break
            }
        }
    }
    default {
        error "unknown action $::env(EDIT_ACTION)"
    }
}
write_db $::env(EDIT_OUT)
