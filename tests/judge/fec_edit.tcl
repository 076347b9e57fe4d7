# Hand edits of a routed FEC database for judging the judge on IHP
#   EDIT_START, EDIT_OUT, EDIT_MODE: resize (one sg13g2_buf_2 downsized in place, wires left as they were),
#   resize+move (and one sg13g2_nand2_1 moved 0.48 um onto its neighbour), or eco (the downsized buffer's
#   two nets rerouted); EDIT_FLOW: the block's flow folder, for its routing layers

read_db $::env(EDIT_START)
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(EDIT_MODE)
if {$mode ni {resize resize+move eco}} {
    puts "Error: EDIT_MODE is resize, resize+move or eco, not $mode"
    exit 2
}
proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

# First sg13g2_buf_2 by name with no clock or dont-touch net
set chosen ""
foreach inst [by_name [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_2" || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set held 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
            set held 1
        }
    }
    if {!$held} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    puts "Error: no buffer to downsize"
    exit 1
}
set nets {}
foreach iterm [$chosen getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
    }
}
lassign [$chosen getLocation] x y
puts "edit: [$chosen getName] at $x $y [$chosen getOrient], nets [lmap net $nets {$net getName}]"

# Downsize, keeping the left edge, and fill the gap as the flow would
if {$mode eq "eco"} {
    # The platform's routing layers, which the flow's hook reads from the environment
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $::env(EDIT_FLOW)/fastroute.tcl
    global_route -start_incremental
}
set small [$db findMaster sg13g2_buf_1]
$chosen swapMaster $small
set gap [odb::dbInst_create $block [$db findMaster sg13g2_fill_1] edit_gap_fill]
$gap setOrient [$chosen getOrient]
$gap setLocation [expr {$x + [$small getWidth]}] $y
$gap setPlacementStatus PLACED
global_connect

# Reroute
if {$mode eq "eco"} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 1
}

# Move
if {$mode eq "resize+move"} {
    foreach inst [by_name [$block getInsts]] {
        if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && [$inst getPlacementStatus] eq "PLACED"} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 480}] $y
            puts "edit: [$inst getName] moved from $x $y to [expr {$x + 480}] $y"
            break
        }
    }
}
write_db $::env(EDIT_OUT)
puts "edit: written $::env(EDIT_OUT)"
