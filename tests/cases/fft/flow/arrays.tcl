# Row placement of the reorder storage arrays, before global placement

# Each array is a block of rows near the middle of the free core. A word takes one row, its clock gate
# first and then its bits in order. The latch array's shared negative latches take a row of their own
# below the words. Cells step over taps and endcaps and are left FIRM, so the placers keep them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_halo [expr {round(6.0 * $dbu)}]
set array_gap [expr {round(12.0 * $dbu)}]

# Cells by array
set arrays [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*u_(?:ff|latch)_array)[./]g_word\[(\d+)\][./](?:g_bit\[(\d+)\][./]u_store|u_gate)$} $name -> array word bit]} {
        if {$bit eq ""} {
            dict set arrays $array gate $word $inst
        } else {
            dict set arrays $array store $word $bit $inst
        }
    } elseif {[regexp {^(.*u_latch_array)[./]g_bit\[(\d+)\][./]u_hold$} $name -> array bit]} {
        dict set arrays $array hold $bit $inst
    }
}
if {![dict size $arrays]} {
    error "arrays: no storage array cells (u_ff_array or u_latch_array) in the block"
}

# Rows of each array, bottom first
set plans {}
foreach array [lsort [dict keys $arrays]] {
    set parts [dict get $arrays $array]
    if {![dict exists $parts store]} {
        error "arrays: $array has no storage cells"
    }
    set rows {}
    if {[dict exists $parts hold]} {
        set row {}
        foreach bit [lsort -integer [dict keys [dict get $parts hold]]] {
            lappend row [dict get $parts hold $bit]
        }
        lappend rows $row
    } elseif {[string match *latch_array $array]} {
        error "arrays: $array has no negative latch row"
    }
    foreach word [lsort -integer [dict keys [dict get $parts store]]] {
        if {![dict exists $parts gate $word]} {
            error "arrays: $array word $word has no clock gate"
        }
        set row [list [dict get $parts gate $word]]
        foreach bit [lsort -integer [dict keys [dict get $parts store $word]]] {
            lappend row [dict get $parts store $word $bit]
        }
        lappend rows $row
    }
    lappend plans [list $array $rows]
}

# Rows of the core, with what the floorplan has already put in them. The flow sources this file inside
# a proc, so the tables that the procs below share are declared global.
global site_rows taken
set site_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    } else {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc ::array_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Places a row of cells from x, stepping over taken sites. Returns the end x, or -1 if it does not fit.
proc ::array_fill_row {cells x y apply} {
    global site_rows taken
    if {![dict exists $site_rows $y]} {
        return -1
    }
    foreach segment [dict get $site_rows $y] {
        lassign $segment low high orient pitch
        if {$x < $low || $x >= $high} continue
        set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set cursor [expr {$low + (($x - $low + $pitch - 1) / $pitch) * $pitch}]
        set placed {}
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            set moved 1
            while {$moved} {
                set moved 0
                foreach span $used {
                    lassign $span a b
                    if {$cursor < $b && $a < $cursor + $width} {
                        set cursor [expr {$low + (($b - $low + $pitch - 1) / $pitch) * $pitch}]
                        set moved 1
                    }
                }
            }
            if {$cursor + $width > $high} {
                return -1
            }
            lappend placed [list $inst $cursor]
            lappend used [list $cursor [expr {$cursor + $width}]]
            set cursor [expr {$cursor + $width}]
        }
        if {$apply} {
            foreach entry $placed {
                lassign $entry inst at
                $inst setOrient $orient
                $inst setLocation $at $y
                $inst setPlacementStatus FIRM
            }
            dict set taken $y $used
        }
        return $cursor
    }
    return -1
}

# Candidate corners, nearest the core centre first
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {round(2.0 * $dbu)}]
set row_starts [lsort -integer [dict keys $site_rows]]
set claimed {}
foreach plan $plans {
    lassign $plan array rows
    set widest 0
    foreach row $rows {
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    # Room for the taps that a row may have to step over
    set span [expr {$widest + round(($widest / (20.0 * $dbu) + 2) * 0.2 * $dbu)}]
    set height [expr {[llength $rows] * $row_height}]

    set candidates {}
    for {set index 0} {$index + [llength $rows] <= [llength $row_starts]} {incr index} {
        set y [lindex $row_starts $index]
        for {set x [$core xMin]} {$x + $span <= [$core xMax]} {incr x $step} {
            set distance [expr {abs($x + $span / 2 - $centre_x) + abs($y + $height / 2 - $centre_y)}]
            lappend candidates [list $distance $x $index]
        }
    }

    set done 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x index
        set y [lindex $row_starts $index]
        set box [list $x $y [expr {$x + $span}] [expr {$y + $height}]]
        if {[::array_overlaps $box $macros] || [::array_overlaps $box $claimed]} continue
        set fits 1
        for {set i 0} {$i < [llength $rows]} {incr i} {
            if {[::array_fill_row [lindex $rows $i] $x [lindex $row_starts [expr {$index + $i}]] 0] < 0} {
                set fits 0
                break
            }
        }
        if {!$fits} continue
        set right $x
        for {set i 0} {$i < [llength $rows]} {incr i} {
            set right [expr {max($right, [::array_fill_row [lindex $rows $i] $x [lindex $row_starts [expr {$index + $i}]] 1])}]
        }
        lappend claimed [list [expr {$x - $array_gap}] [expr {$y - $array_gap}] \
            [expr {$right + $array_gap}] [expr {$y + $height + $array_gap}]]
        set cells 0
        foreach row $rows {
            incr cells [llength $row]
        }
        puts [format "arrays: %s %d rows, %d cells at (%.3f %.3f) to (%.3f %.3f) um" $array [llength $rows] $cells \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($right) / $dbu}] \
            [expr {double($y + $height) / $dbu}]]
        set done 1
        break
    }
    if {!$done} {
        error "arrays: no room for $array ([llength $rows] rows)"
    }
}
