# Row placement of the message latch arrays, before global placement

# Each lane has two arrays (magnitudes and signs). Lanes 2k and 2k+1 share a block of 36 rows, centred
# on the k-th sixteenth of the core's width and on the middle of the band between the SRAM rows, so
# blocks stand about 100 um apart with logic between them. Each array takes its negative latch row
# first and then a row for each word, each of the word's two clock gates followed by the bits it
# clocks. Cells stay on the site grid and are left FIRM, so the placers keep them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells by lane and array
set arrays [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_lane\[(\d+)\][./]u_(mag|sign)_array[./](.*)$} $name -> lane kind rest]} continue
    if {[regexp {^g_word\[(\d+)\][./]g_bit\[(\d+)\][./]u_store$} $rest -> word bit]} {
        dict set arrays $lane $kind store $word $bit $inst
    } elseif {[regexp {^g_word\[(\d+)\][./]g_half\[(\d+)\][./]u_gate$} $rest -> word half]} {
        dict set arrays $lane $kind gate $word $half $inst
    } elseif {[regexp {^g_bit\[(\d+)\][./]u_hold$} $rest -> bit]} {
        dict set arrays $lane $kind hold $bit $inst
    }
}
if {![dict size $arrays]} {
    error "arrays: no message array cells in the block"
}

# Rows of one array, bottom first
proc ::array_rows {parts where} {
    foreach part {hold gate store} {
        if {![dict exists $parts $part]} {
            error "arrays: $where has no $part cells"
        }
    }
    set row {}
    foreach bit [lsort -integer [dict keys [dict get $parts hold]]] {
        lappend row [dict get $parts hold $bit]
    }
    set rows [list $row]
    # A word's row holds each of its clock gates followed by the bits that gate clocks
    foreach word [lsort -integer [dict keys [dict get $parts store]]] {
        if {![dict exists $parts gate $word]} {
            error "arrays: $where word $word has no clock gate"
        }
        set row {}
        set placed 0
        foreach half [lsort -integer [dict keys [dict get $parts gate $word]]] {
            set gate [dict get $parts gate $word $half]
            lappend row $gate
            set clocked [dict create]
            foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
                dict set clocked [[$iterm getInst] getName] 1
            }
            foreach bit [lsort -integer [dict keys [dict get $parts store $word]]] {
                set store [dict get $parts store $word $bit]
                if {[dict exists $clocked [$store getName]]} {
                    lappend row $store
                    incr placed
                }
            }
        }
        if {$placed != [dict size [dict get $parts store $word]]} {
            error "arrays: $where word $word has latches that none of its gates clocks"
        }
        lappend rows $row
    }
    return $rows
}

set lanes [lsort -integer [dict keys $arrays]]
set blocks [expr {([llength $lanes] + 1) / 2}]
set plans {}
foreach lane $lanes {
    foreach kind {mag sign} {
        if {![dict exists $arrays $lane $kind]} {
            error "arrays: lane $lane has no $kind array"
        }
        lappend plans [list [expr {$lane / 2}] $lane $kind [::array_rows [dict get $arrays $lane $kind] "lane $lane $kind"]]
    }
}

# Core rows by their bottom edge. Rows are cut around the SRAMs, so a row may have several segments.
set site_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_starts [lsort -integer [dict keys $site_rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rows of a block, centred on the band between the SRAM rows
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set block_rows 0
foreach plan $plans {
    if {[lindex $plan 0] == 0} {
        incr block_rows [llength [lindex $plan 3]]
    }
}
set first 0
set middle [expr {($band_low + $band_high - $block_rows * $row_height) / 2}]
while {$first < [llength $row_starts] && [lindex $row_starts $first] < $middle} {
    incr first
}
if {$first + $block_rows > [llength $row_starts]} {
    error "arrays: the band has no room for $block_rows rows"
}

# Place a row of cells from x. Returns the end x, or an error where the row segment is too short.
proc ::array_place_row {cells x y site_rows} {
    foreach segment [dict get $site_rows $y] {
        lassign $segment low high orient pitch
        if {$x < $low || $x >= $high} continue
        set cursor [expr {$low + (($x - $low + $pitch - 1) / $pitch) * $pitch}]
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            if {$cursor + $width > $high} {
                error "arrays: row at y $y ends before [$inst getName]"
            }
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + $width}]
        }
        return $cursor
    }
    error "arrays: no row segment at x $x y $y"
}

set pitch [expr {[$core dx] / $blocks}]
set next_row [dict create]
set placed 0
foreach plan $plans {
    lassign $plan index lane kind rows
    set widest 0
    foreach row $rows {
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    set x [expr {[$core xMin] + $index * $pitch + ($pitch - $widest) / 2}]
    set row_index [expr {[dict exists $next_row $index] ? [dict get $next_row $index] : $first}]
    foreach row $rows {
        ::array_place_row $row $x [lindex $row_starts $row_index] $site_rows
        incr placed [llength $row]
        incr row_index
    }
    dict set next_row $index $row_index
}
puts [format "arrays: %d cells of %d arrays in %d blocks of %d rows, %.1f um apart" $placed [llength $plans] \
    $blocks $block_rows [expr {double($pitch) / $dbu}]]
