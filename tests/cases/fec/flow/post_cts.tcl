# Array and SRAM clocks onto the built tree, then timing repair against it

global macro_clocks held_for_tree array_clocks
set block [ord::get_db_block]

# With both corners in one session, the divided clock takes the slow corner's latency up to the divider
# at the fast corner too. On a leaf of this tree that error was 2.1 ns, and the flow's hold repair then
# strung delay cells on core-to-control paths that broke their setup by 4 ns at the slow corner. The
# divider flop is therefore clocked from the tree's first buffer, where the error is only that of the mux
# and one buffer. On the mux output itself its clock pin read 505 ps of slew at sign-off's typical corner.
set divider_clock [[$block findInst u_clkdiv.u_flop] findITerm CLK]
set root_net [[[$block findInst u_clkmux.u_mux] findITerm X] getNet]
if {$root_net eq "NULL"} {
    error "post_cts: the clock mux drives nothing"
}
set first_net ""
foreach iterm [$root_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|clkbuf)_} $master]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set first_net [$output getNet]
            }
        }
    }
}
if {$first_net eq ""} {
    error "post_cts: no tree buffer on the clock mux output [$root_net getName]"
}
$divider_clock connect $first_net
puts "post_cts: divider flop clocked from [$first_net getName], below the clock mux"

foreach name $held_for_tree {
    [$block findInst $name] setDoNotTouch 1
}

# Array latches back on their word clock gates
foreach entry $array_clocks {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "post_cts: word clock net $net_name is gone"
    }
    [[$block findInst $name] findITerm $pin] connect $net
}
puts "post_cts: [llength $array_clocks] array latch gate pins joined again"

# Nets below root that clock flops directly. The walk follows tree buffers and inverters only, so the
# gated branches behind the word clock gates are left out.
proc ::register_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach entry $macro_clocks {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "post_cts: clock net $root_name of $name is gone"
    }
    lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
    set best ""
    # A leaf already at the fanout limit of 8 is passed over
    foreach net [::register_leaves $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "post_cts: no register leaf below $root_name for $name"
    }
    [$inst findITerm A_CLK] connect [lindex $best 1]
    puts [format "post_cts: %s clock on %s, %.1f um from its driver" $name [[lindex $best 1] getName] \
        [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FEC_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
