# SRAM and array clocks, before the tree

# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers.
# Their clock pins are cut loose here and hung on the register tree once it is built.
global macro_clocks held_for_tree array_clocks
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "pre_cts: macro [$inst getName] has no connected A_CLK pin"
    }
    lappend macro_clocks [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
puts "pre_cts: [llength $macro_clocks] macro clock pins disconnected"

# The tree builder reconnects every clock sink and driver, and odb refuses that on a dont-touch instance
# (ODB-0370). The flags are lifted here and set again straight after the tree.
set held_for_tree {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_for_tree [$inst getName]
        $inst setDoNotTouch 0
    }
}

# A word clock gate drives its own row of storage latches. Left on, the tree builder buffers each such
# net at the row's ends, and the buffers stack at the array's edge. The latch gate pins are cut loose
# here and joined to their word gates again straight after the tree.
set array_clocks {}
foreach inst [$block getInsts] {
    if {![regexp {u_(mag|sign)_array[./]g_word\[\d+\][./]g_half\[\d+\][./]u_gate$} [string map {\\ ""} [$inst getName]]]} {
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
    error "pre_cts: no word clock gate with storage latches found"
}
foreach entry $array_clocks {
    lassign $entry name pin net
    [[$block findInst $name] findITerm $pin] disconnect
}
puts "pre_cts: [llength $array_clocks] array latch gate pins disconnected"
