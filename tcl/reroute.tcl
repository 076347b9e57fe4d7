# ECO reroute of a routed block after cell edits

# Record the fill and take it out, then open the incremental global route so
# that it sees every edit that follows
proc recoup::eco_begin {block} {
    variable fill {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    global_route -start_incremental
}

# Legalize the changed cells with every other cell locked. Returns the cells
# that moved.
proc recoup::legalize {block changed} {
    set saved [dict create]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED} || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set saved [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
    set before [dict create]
    foreach name $changed {
        set inst [recoup::find_instance $block $name]
        $inst setPlacementStatus PLACED
        dict set before $name [$inst getLocation]
    }

    detailed_placement

    dict for {name status} $saved {
        [recoup::find_instance $block $name] setPlacementStatus $status
    }
    set moved {}
    dict for {name location} $before {
        if {[[recoup::find_instance $block $name] getLocation] ne $location} {
            lappend moved $name
        }
    }
    return $moved
}

proc recoup::destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Put the recorded fill back wherever it overlaps no cell, then fill the
# gaps. Gaps get plain fill masters only (those without Liberty), so that the
# fill adds no leakage the start did not have. The gaps are found here, row by
# row, because the detailed placer's filler_placement does not see fill that
# is already placed and lays new fill over it.
proc recoup::refill {block} {
    variable fill
    set db [ord::get_db]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set masters {}
    set restored 0
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        lappend masters $master_name
        set left $x
        set right [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span xmin xmax
                if {$xmin < $right && $xmax > $left} {
                    set clear 0
                    break
                }
            }
        }
        if {!$clear || [$block findInst $name] ne "NULL"} {
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }

    set masters [lsort -unique $masters]
    set plain {}
    foreach name $masters {
        if {[llength [get_lib_cells -quiet */$name]] == 0} {
            lappend plain $name
        }
    }
    if {[llength $plain] > 0} {
        set masters $plain
    }
    lassign [recoup::fill_gaps $block $masters] added left
    utl::report "recoup: fill restored $restored, added $added, $left sites left open"
    if {$left > 0} {
        recoup::fail "fill left $left sites open in rows that no fill master fits"
    }
}

# Fills every free site of every row with the given masters, widest first.
# Returns the count of cells added and of sites left open.
proc recoup::fill_gaps {block master_names} {
    set db [ord::get_db]
    # Occupied spans by row origin; a cell taller than a row blocks each row it crosses
    set occupied [dict create]
    set row_list {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_list [list [$box yMin] [$box yMax] $row]
        dict set occupied [$box yMin] {}
    }
    set heights [dict create]
    foreach entry $row_list {
        lassign $entry y0 y1
        dict set heights $y0 $y1
    }
    set row_starts [lsort -integer [dict keys $heights]]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[[$inst getMaster] isBlock]} {
            foreach start $row_starts {
                if {$start < $y1 && [dict get $heights $start] > $y0} {
                    dict lappend occupied $start [list [$box xMin] [$box xMax]]
                }
            }
            continue
        }
        for {set y $y0} {$y < $y1} {} {
            if {![dict exists $heights $y]} {
                break
            }
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
            set y [dict get $heights $y]
        }
    }

    # Hard placement blockages keep their rows empty, as the stock filler placement leaves them
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        foreach start $row_starts {
            if {$start < [$box yMax] && [dict get $heights $start] > [$box yMin]} {
                dict lappend occupied $start [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Fill masters by site, widest first
    set by_site [dict create]
    foreach name $master_names {
        set master [$db findMaster $name]
        if {$master eq "NULL" || [$master getSite] eq "NULL"} {
            continue
        }
        dict lappend by_site [[$master getSite] getName] [list [$master getWidth] $master]
    }
    dict for {site list} $by_site {
        dict set by_site $site [lsort -integer -decreasing -index 0 $list]
    }

    set added 0
    set left 0
    set serial 0
    foreach entry $row_list {
        lassign $entry y0 y1 row
        set site [[$row getSite] getName]
        set pitch [$row getSpacing]
        set box [$row getBBox]
        set low [$box xMin]
        set high [$box xMax]
        set spans [lsort -integer -index 0 [dict get $occupied $y0]]
        set cursor $low
        set gaps {}
        foreach span $spans {
            lassign $span a b
            if {$b <= $low || $a >= $high} {
                continue
            }
            if {$a > $cursor} {
                lappend gaps [list $cursor $a]
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $high} {
            lappend gaps [list $cursor $high]
        }
        foreach gap $gaps {
            lassign $gap a b
            # Round inward to the site grid of the row
            set a [expr {$low + (($a - $low + $pitch - 1) / $pitch) * $pitch}]
            set b [expr {$low + (($b - $low) / $pitch) * $pitch}]
            if {$b <= $a} {
                continue
            }
            set choices [expr {[dict exists $by_site $site] ? [dict get $by_site $site] : {}}]
            set x $a
            foreach choice $choices {
                lassign $choice width master
                while {$x + $width <= $b} {
                    while {[$block findInst "RECOUP_FILL_$serial"] ne "NULL"} {
                        incr serial
                    }
                    set inst [odb::dbInst_create $block $master "RECOUP_FILL_$serial"]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y0
                    $inst setPlacementStatus PLACED
                    incr x $width
                    incr added
                }
            }
            incr left [expr {($b - $x) / $pitch}]
        }
    }
    return [list $added $left]
}

# Detailed route of what the incremental global route left open. DRT-1231 on a
# net nobody touched is known on routed blocks: its wires are destroyed too and
# the route is run again, at most twice. Returns the extra nets.
proc recoup::detailed_route_eco {block log held} {
    set extra {}
    for {set attempt 1} {1} {incr attempt} {
        set offset [file size $log]
        if {![catch {detailed_route -verbose 1} message]} {
            return $extra
        }
        if {$attempt > 2 || ![string match *DRT-1231* $message]} {
            recoup::fail "detailed route failed: $message"
        }
        set handle [open $log]
        seek $handle $offset
        set text [read $handle]
        close $handle
        set nets {}
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                recoup::fail "detailed route stopped at pin $pin without access point"
            }
            set name [[$iterm getNet] getName]
            if {[dict exists $held $name]} {
                recoup::fail "detailed route stopped at pin $pin of held net $name"
            }
            lappend nets $name
        }
        if {[llength $nets] == 0} {
            recoup::fail "detailed route failed: $message"
        }
        utl::report "recoup: rerouting [llength $nets] more nets after DRT-1231: [lsort -unique $nets]"
        global_route -start_incremental
        recoup::destroy_wires $block $nets
        global_route -end_incremental
        lappend extra {*}$nets
    }
}

# The router rips up neighbours of what it reroutes, clock trunks included,
# and neither dont-touch nor the net's wire type stops it. It leaves a net
# alone when the first path of its wire is FIXED, so held nets are read back
# from DEF with FIXED wiring for the detailed route, then with their own
# ROUTED wiring again. Tcl cannot rewrite a wire's patches, hence the DEF.
proc recoup::hold_nets {block names folder} {
    variable held_defs
    set wanted [dict create]
    foreach name $names {
        if {[[$block findNet $name] getWire] ne "NULL"} {
            dict set wanted [string map {\\ {}} $name] 1
        }
    }
    write_def $folder/held_all.def
    set handle [open $folder/held_all.def]
    set text [read $handle]
    close $handle
    file delete $folder/held_all.def
    set header [string range $text 0 [string first "\nDIEAREA" $text]]
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text $first]
    set entries {}
    set keep 0
    foreach line [split [string range $text [string first "\n" $text [expr {$first + 1}]] $last] \n] {
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set keep [dict exists $wanted [string map {\\ {}} $name]]
            if {$keep} {
                lappend entries ""
            }
        }
        if {$keep} {
            lset entries end "[lindex $entries end]$line\n"
        }
    }
    set held_defs [list $folder/held_fixed.def $folder/held_routed.def]
    foreach path $held_defs type {FIXED ROUTED} {
        set handle [open $path w]
        puts $handle $header
        puts $handle "NETS [llength $entries] ;"
        foreach entry $entries {
            puts -nonewline $handle [regsub -all {\+ ROUTED } $entry "+ $type "]
        }
        puts $handle "END NETS\nEND DESIGN"
        close $handle
    }
    recoup::destroy_wires $block $names
    read_def -floorplan_initialize [lindex $held_defs 0]
}

proc recoup::release_nets {block names} {
    variable held_defs
    recoup::destroy_wires $block $names
    read_def -floorplan_initialize [lindex $held_defs 1]
    file delete {*}$held_defs
}
