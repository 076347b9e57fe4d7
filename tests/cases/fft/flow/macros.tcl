# Fakeram placement in columns at the core's right and left edges

# Every fakeram7 pin sits on the left edge in M4. Right-hand columns keep R0 and left-hand ones are
# mirrored (MY), so the pin edge always faces the logic, with a channel kept free for hold buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(4.0 * $dbu)}]
set channel [expr {round(12.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
if {![llength $macros]} {
    error "macros: the block has no macro"
}

set column 0
set right [$core xMax]
set left [$core xMin]
set y [$core yMin]
set widest 0
foreach entry [lsort -dictionary -index 0 $macros] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    if {$y + $height > [$core yMax]} {
        if {$column % 2 == 0} {
            set right [expr {$right - $widest - $channel}]
        } else {
            set left [expr {$left + $widest + $channel}]
        }
        incr column
        set y [$core yMin]
        set widest 0
    }
    if {$right - $left < 2 * $width + 2 * $channel} {
        error "macros: no room left for [$inst getName]"
    }
    if {$column % 2 == 0} {
        set x [expr {$right - $width}]
        set orient R0
    } else {
        set x $left
        set orient MY
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] [$master getName] $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    set y [expr {$y + $height + $gap}]
    set widest [expr {max($widest, $width)}]
}
