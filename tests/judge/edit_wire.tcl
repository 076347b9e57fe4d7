# Scratch copy of a routed database with one net edited
#   EDIT_IN, EDIT_OUT: databases; EDIT_NET: net name
#   EDIT_ACTION: stub (add a short wire at the net's first point) or dont_touch (flag the net)

read_db $::env(EDIT_IN)
set block [ord::get_db_block]
set net [$block findNet $::env(EDIT_NET)]
if {$net eq "NULL"} {
    error "no net $::env(EDIT_NET)"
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
    default {
        error "unknown action $::env(EDIT_ACTION)"
    }
}
write_db $::env(EDIT_OUT)
