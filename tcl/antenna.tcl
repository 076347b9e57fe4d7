# Antenna check and repair after an ECO route

# At most as many repair rounds as the stock flow's MAX_REPAIR_ANTENNAS_ITER_DRT default
namespace eval recoup {
    variable antenna_rounds 5
}

proc recoup::antenna_rules {} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule]} {
            return 1
        }
    }
    return 0
}

# Violations of every net that breaks a rule, as a dict of net to {count pin}, where count is
# the number of gate pins and layers that break one and pin the first gate named. Returns
# "none" when the technology has no antenna rules.
proc recoup::antenna_violations {report} {
    if {![recoup::antenna_rules]} {
        return none
    }
    file delete $report
    set nets [check_antennas -report_file $report]
    if {![string is integer -strict $nets]} {
        recoup::fail "check_antennas gave no count of violating nets: $nets"
    }
    set found [dict create]
    if {$nets == 0} {
        return $found
    }
    if {![file readable $report]} {
        recoup::fail "check_antennas found $nets violating nets but wrote no report $report"
    }

    # The report names a net, then each of its gate pins, then each layer under the pin with
    # its ratios, a ratio line ending in VIOLATED where a rule is broken
    set handle [open $report]
    set net ""
    set pin ""
    set layer ""
    set seen [dict create]
    while {[gets $handle line] >= 0} {
        set line [string map {\\ {}} $line]
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq "" || $layer eq ""} {
                close $handle
                recoup::fail "$report: a violation before its net, pin and layer: [string trim $line]"
            }
            if {[dict exists $seen $net/$pin/$layer]} {
                continue
            }
            dict set seen $net/$pin/$layer 1
            if {[dict exists $found $net]} {
                dict set found $net [list [expr {[lindex [dict get $found $net] 0] + 1}] \
                                         [lindex [dict get $found $net] 1]]
            } else {
                dict set found $net [list 1 $pin]
            }
        }
    }
    close $handle
    if {[dict size $found] != $nets} {
        recoup::fail "$report names [dict size $found] violating nets, check_antennas counted $nets"
    }
    return $found
}

proc recoup::write_antenna {path violations} {
    if {$violations eq "none"} {
        set handle [recoup::tsv_open $path {rules}]
        puts $handle none
    } else {
        set handle [recoup::tsv_open $path {net pin violations}]
        foreach net [lsort [dict keys $violations]] {
            lassign [dict get $violations $net] count pin
            puts $handle "$net\t$pin\t$count"
        }
    }
    recoup::tsv_close $handle $path
}

proc recoup::antenna_total {violations} {
    set total 0
    dict for {net entry} $violations {
        incr total [lindex $entry 0]
    }
    return $total
}

# Nets with more violations than before the edit
proc recoup::antenna_worse {violations before} {
    set worse {}
    dict for {net entry} $violations {
        set limit [expr {[dict exists $before $net] ? [lindex [dict get $before $net] 0] : 0}]
        if {[lindex $entry 0] > $limit} {
            lappend worse $net
        }
    }
    return $worse
}

# Repair rounds after the ECO route, as the stock flow's detailed route stage makes them.
# Returns the violations left.
proc recoup::antenna_repair {block out held before} {
    variable antenna_rounds
    if {$before eq "none"} {
        return none
    }
    set round 0
    while {1} {
        set violations [recoup::antenna_violations $out/antenna.rpt]
        set worse [recoup::antenna_worse $violations $before]
        utl::report "recoup: antenna: [dict size $violations] nets break a rule\
                     ([recoup::antenna_total $violations] violations), [llength $worse] more than before the edit"
        if {[llength $worse] == 0} {
            break
        }
        if {$round >= $antenna_rounds} {
            utl::report "recoup: antenna: $round repair rounds made, [llength $worse] nets left to settling\
                         (first [lindex $worse 0])"
            break
        }
        set held_broken [lmap net [dict keys $violations] {expr {[dict exists $held $net] ? $net : [continue]}}]
        if {[llength $held_broken] > 0} {
            utl::report "recoup: antenna: no repair, since it would change the wires of\
                         [string map {_ -} [dict get $held [lindex $held_broken 0]]] net [lindex $held_broken 0];\
                         [llength $worse] nets left to settling"
            break
        }

        # repair_antennas legalizes its diodes with every other cell made FIRM, then sets
        # statuses of its own, so each cell gets its status back
        incr round
        set statuses [dict create]
        foreach inst [$block getInsts] {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
        }
        repair_antennas
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $statuses $name]} {
                $inst setPlacementStatus [dict get $statuses $name]
            }
        }
        recoup::hold_nets $block [dict keys $held] $out
        recoup::detailed_route_eco $block $out/replay.log $held
        recoup::release_nets $block [dict keys $held]
        utl::report "recoup: antenna: repair round $round done, router violations [drt::detailed_route_num_drvs]"
    }
    return $violations
}
