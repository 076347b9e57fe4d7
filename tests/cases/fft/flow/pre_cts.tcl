# Clock wire estimate and fakeram clocks, before the tree

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 and above, where it is about 19.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers.
# Their clock pins are cut loose here and hung on the register tree once it is built.
global macro_clocks
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "pre_cts: macro [$inst getName] has no connected clk pin"
    }
    lappend macro_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
puts "pre_cts: [llength $macro_clocks] macro clock pins disconnected"

# The tree builder reconnects every clock sink and driver, and odb refuses that on a dont-touch instance
# (ODB-0370). The flags are lifted here and set again straight after the tree.
global held_for_tree
set held_for_tree {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_for_tree [$inst getName]
        $inst setDoNotTouch 0
    }
}

# A word clock gate drives its own row of ten storage cells, and the tree builder gave each such net a
# tree of three BUFx12 at the row's ends, 1,536 buffers over the four full-size arrays. Stacked at the
# array's edge they jammed detailed routing there. The storage clock pins are cut loose here and joined
# to their gates again straight after the tree.
global array_clocks
set array_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_(ff|latch)_array[./]g_word\[\d+\][./]u_gate$} [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        error "pre_cts: word clock gate [$inst getName] drives nothing"
    }
    foreach iterm [$gclk getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend array_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gclk getName]]
        }
    }
}
if {![llength $array_clocks]} {
    error "pre_cts: no word clock gate with storage cells found"
}
foreach entry $array_clocks {
    lassign $entry name pin net
    [[[ord::get_db_block] findInst $name] findITerm $pin] disconnect
}
puts "pre_cts: [llength $array_clocks] array storage clock pins disconnected"
