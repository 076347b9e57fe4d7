# SRAM rows along the core's bottom and top edges

# Every RM_IHPSG13 pin lies on the macro's bottom edge. Bank 0 stands along the bottom edge flipped (MX),
# bank 1 along the top edge unflipped, so both rows face their pins to the logic between them. Part q of
# a bank holds lanes 8q to 8q+7, and the parts run left to right so a lane's two words sit above each other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

set parts [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_bank\[(\d+)\][./]g_part\[(\d+)\][./]u_ram$} $name -> bank part]} {
        error "macros: unexpected macro $name"
    }
    dict set parts $bank $part $inst
}
if {[lsort [dict keys $parts]] ne {0 1}} {
    error "macros: expected SRAM banks 0 and 1, found [dict keys $parts]"
}

foreach bank {0 1} {
    set row [dict get $parts $bank]
    set count [dict size $row]
    set width 0
    foreach part [dict keys $row] {
        incr width [[[dict get $row $part] getMaster] getWidth]
    }
    # Equal gaps between the macros and at both ends of the row
    set gap [expr {([$core dx] - $width) / ($count + 1)}]
    if {$gap < 0} {
        error "macros: bank $bank is wider than the core"
    }
    set x [expr {[$core xMin] + $gap}]
    foreach part [lsort -integer [dict keys $row]] {
        set inst [dict get $row $part]
        set master [$inst getMaster]
        set snapped [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        if {$bank == 0} {
            set y [$core yMin]
            set orient MX
        } else {
            set y [expr {[$core yMax] - [$master getHeight]}]
            set orient R0
        }
        place_macro -macro_name [$inst getName] -location [list [expr {double($snapped) / $dbu}] \
            [expr {double($y) / $dbu}]] -orientation $orient
        $inst setPlacementStatus FIRM
        puts [format "macros: %s %s at %.2f %.2f" [$inst getName] $orient [expr {double($snapped) / $dbu}] \
            [expr {double($y) / $dbu}]]
        set x [expr {$x + [$master getWidth] + $gap}]
    }

    # The gaps beside the macros are slots open only to the band, so no cell is placed in them
    set low [$core xMin]
    foreach part [lsort -integer [dict keys $row]] {
        set box [[dict get $row $part] getBBox]
        if {[$box xMin] > $low} {
            odb::dbBlockage_create $block $low [$box yMin] [$box xMin] [$box yMax]
        }
        set low [$box xMax]
    }
    if {[$core xMax] > $low} {
        odb::dbBlockage_create $block $low [$box yMin] [$core xMax] [$box yMax]
    }
}
