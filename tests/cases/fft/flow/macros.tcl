# Fakeram placement in columns at the core's right and left edges

# Every fakeram7 pin sits on the left edge in M4. Right-hand columns keep R0 and left-hand ones are
# mirrored (MY), so the pin edge always faces the logic. Macros are packed tallest first into the fewest
# columns, stacked 1 um apart, since their top and bottom edges have no pins. The 6 um channel in front
# of each column leaves room for the hold buffers of the macro inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round(1.0 * $dbu)}]
set channel [expr {round(6.0 * $dbu)}]

proc ::macro_round_up {value base step} {
    return [expr {$base + (($value - $base + $step - 1) / $step) * $step}]
}

set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$master getHeight] [$inst getName] $inst]
    }
}
if {![llength $macros]} {
    error "macros: the block has no macro"
}

# Columns, first fit by decreasing height
set columns {}
set sorted {}
foreach entry [lsort -dictionary -index 1 $macros] {
    lappend sorted $entry
}
foreach entry [lsort -integer -decreasing -index 0 $sorted] {
    lassign $entry height name inst
    set placed 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
        lassign [lindex $columns $index] top width members
        set y [::macro_round_up [expr {$top + $gap}] [$core yMin] $row_height]
        if {$y + $height <= [$core yMax]} {
            lset columns $index [list [expr {$y + $height}] [expr {max($width, [[$inst getMaster] getWidth])}] \
                [concat $members [list [list $inst $y]]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        set y [$core yMin]
        if {$y + $height > [$core yMax]} {
            error "macros: $name is taller than the core"
        }
        lappend columns [list [expr {$y + $height}] [[$inst getMaster] getWidth] [list [list $inst $y]]]
    }
}

# Columns alternate between the right and left edges, working inwards
set right [$core xMax]
set left [$core xMin]
set index 0
foreach column $columns {
    lassign $column top width members
    if {$index % 2 == 0} {
        set edge [expr {$right - $width}]
        set right [expr {$edge - $channel}]
    } else {
        set edge $left
        set left [expr {$edge + $width + $channel}]
    }
    if {$right - $left < 0} {
        error "macros: no room left for column [expr {$index + 1}] of [llength $columns]"
    }
    foreach member $members {
        lassign $member inst y
        set master [$inst getMaster]
        if {$index % 2 == 0} {
            set x [expr {$edge + $width - [$master getWidth]}]
            set orient R0
        } else {
            set x $edge
            set orient MY
        }
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation $orient
        $inst setPlacementStatus FIRM
        puts "macros: [$inst getName] [$master getName] $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    incr index
}
