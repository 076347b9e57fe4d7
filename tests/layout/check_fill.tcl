# Placement legality and row coverage of a routed database ($CHECK_ODB)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Placement checker
if {[catch {check_placement -verbose} message]} {
    puts "CHECK_PLACEMENT failed: $message"
} else {
    puts "CHECK_PLACEMENT ok"
}

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend rows $y [list [$row getName] $x [$site getWidth] [$site getHeight] [$row getSiteCount]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Site occupancy
set total 0
set fill 0
set unplaced 0
set offsite 0
foreach inst [$block getInsts] {
    incr total
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        puts "UNPLACED [$inst getName]"
        continue
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]

    # A cell sits on the grid of the row at its lower edge
    set on_site 0
    if {[dict exists $rows $yl]} {
        foreach row [dict get $rows $yl] {
            lassign $row name x width height count
            if {$xl >= $x && $xh <= $x + $width * $count && ($xl - $x) % $width == 0} {
                set on_site 1
            }
        }
    }
    if {!$on_site && [[$inst getMaster] getType] ne "BLOCK"} {
        incr offsite
        puts "OFFSITE [$inst getName] $xl $yl"
    }

    foreach y $row_ys {
        if {$y >= $yh} {
            break
        }
        foreach row [dict get $rows $y] {
            lassign $row name x width height count
            if {$y + $height <= $yl} {
                continue
            }
            set first [expr {max(0, ($xl - $x) / $width)}]
            set last [expr {min($count, ($xh - $x + $width - 1) / $width) - 1}]
            for {set index $first} {$index <= $last} {incr index} {
                incr occupancy($name,$index)
            }
        }
    }
}

# Sites under hard placement blockages
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach y $row_ys {
        foreach row [dict get $rows $y] {
            lassign $row name x width height count
            if {$y >= [$box yMax] || $y + $height <= [$box yMin]} {
                continue
            }
            set first [expr {max(0, ([$box xMin] - $x) / $width)}]
            set last [expr {min($count, ([$box xMax] - $x + $width - 1) / $width) - 1}]
            for {set index $first} {$index <= $last} {incr index} {
                set blocked($name,$index) 1
            }
        }
    }
}

# Free and doubly used sites, row by row
set free 0
set in_blockage 0
set gap_rows 0
set doubled 0
foreach y $row_ys {
    foreach row [dict get $rows $y] {
        lassign $row name x width height count
        set row_free 0
        set gaps {}
        set gap_start -1
        for {set index 0} {$index <= $count} {incr index} {
            set used [expr {$index < $count && [info exists occupancy($name,$index)] ? $occupancy($name,$index) : 0}]
            if {$used > 1} {
                incr doubled
            }
            if {[info exists blocked($name,$index)]} {
                incr in_blockage $used
                set used 1
            }
            if {$index < $count && $used == 0} {
                incr row_free
                if {$gap_start < 0} {
                    set gap_start $index
                }
            } elseif {$gap_start >= 0} {
                lappend gaps "[expr {$x + $gap_start * $width}]-[expr {$x + $index * $width}]"
                set gap_start -1
            }
        }
        if {$row_free > 0} {
            incr gap_rows
            incr free $row_free
            puts "GAP $name y $y free $row_free at [join [lrange $gaps 0 4] { }]"
        }
    }
}

puts "CELLS $total fill $fill unplaced $unplaced offsite $offsite"
puts "SITES doubled $doubled free $free rows_with_gaps $gap_rows rows [llength [$block getRows]] blocked $in_blockage"
puts "DONE"
