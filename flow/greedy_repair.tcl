# Greedy baseline: the stock flow's repair on the replayed block, one ECO route, and the result
#
# Two sessions run this script. The first (GREEDY_STAGE setup) loads both corners, as the stock
# flow does, and makes the electrical and setup repair. The second (GREEDY_STAGE hold) loads the
# fast corner alone for the hold repair, then legalizes, routes and writes the result.

set flow_dir [file dirname [file normalize [info script]]]
set tcl_dir [file join [file dirname $flow_dir] tcl]
set ::recoup_library_only 1
source $tcl_dir/replay.tcl
source $tcl_dir/spef.tcl
source $tcl_dir/export.tcl
namespace eval greedy {}

proc greedy::ps {value} {
    return [format %.3f [expr {$value * 1e12}]]
}

# Master, place and connections of every cell
proc greedy::cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $cells
}

# Pins of every signal net, to find the nets whose connections changed
proc greedy::net_pins {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# A copy of the extraction without the D_NET sections of the named nets
proc greedy::filter_spef {path nets out} {
    set skip [dict create]
    foreach name $nets {
        dict set skip [recoup::plain_name $name] 1
    }
    set names [dict create]
    set input [open $path]
    set output [open $out w]
    set keep 1
    while {[gets $input line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set token [lindex $line 1]
            set name [recoup::plain_name [recoup::dict_get_or $names [list $token] $token]]
            set keep [expr {![dict exists $skip $name]}]
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> token name]} {
            dict set names $token $name
        }
        if {$keep} {
            puts $output $line
        }
        if {[string match {\*END*} $line]} {
            set keep 1
        }
    }
    close $input
    close $output
}

# The stock post-route loop, with the held nets kept FIXED through every route
proc greedy::route {block held log out} {
    recoup::hold_nets $block [dict keys $held] $out
    recoup::detailed_route_eco $block $log $held
    recoup::release_nets $block [dict keys $held]
}

proc greedy::read_held {path} {
    set held [dict create]
    set handle [open $path]
    foreach line [lrange [split [read -nonewline $handle] \n] 2 end] {
        dict set held {*}[split $line \t]
    }
    close $handle
    return $held
}

# Held nets are flagged dont-touch for the resizer. Cells are not, because the resizer stops with
# an error when a net it repairs has a dont-touch load, so the cells recoup leaves alone are put
# back to their masters after each repair, and registers are kept from sizing through dont_use.
# Returns the flagged nets and the kept cells with their masters.
proc greedy::protect {inputs block held} {
    set flagged {}
    foreach name [dict keys $held] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend flagged $net
        }
    }
    foreach pattern [dict get $inputs dont_use] {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
    set protected [dict create]
    set sequential [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class [recoup::master_class $master]
        if {$class eq "physical"} {
            continue
        }
        if {$class in {flop latch clock_gate}} {
            dict set sequential [$master getName] 1
        }
        set keep [expr {$class in {macro clock clock_gate flop latch} || [$inst isDoNotTouch]
                        || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}
                        || [recoup::matches [dict get $inputs keep_placement] [$inst getName]]
                        || [recoup::matches [dict get $inputs dont_touch] [$inst getName]]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {!$keep && $net ne "NULL" && [dict exists $held [$net getName]]} {
                set keep 1
            }
        }
        if {$keep} {
            dict set protected [$inst getName] [$master getName]
        }
    }
    foreach name [dict keys $sequential] {
        set_dont_use [get_lib_cells */$name]
    }
    utl::report "greedy: [llength $flagged] nets held, [dict size $protected] cells kept,\
                 [dict size $sequential] register masters kept from sizing"
    return [list $flagged $protected]
}

proc greedy::put_back {block protected} {
    set count 0
    dict for {name master_name} $protected {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            incr count
        }
    }
    return $count
}

proc greedy::write_figures {path rows} {
    set handle [recoup::tsv_open $path {figure value}]
    foreach row $rows {
        puts $handle [join $row \t]
    }
    recoup::tsv_close $handle $path
}

proc greedy::read_libraries {inputs corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [concat [dict get $inputs corners $corner lib] \
                       [recoup::dict_get_or $inputs [list target_lib $corner] {}]]
        foreach file [lsort -unique $files] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc greedy::read_parasitics {corners spef_dir {skip {}}} {
    foreach corner $corners {
        set path $spef_dir/$corner.spef
        if {[llength $skip] > 0} {
            greedy::filter_spef $path $skip $::env(GREEDY_OUT)/$corner.kept.spef
            set path $::env(GREEDY_OUT)/$corner.kept.spef
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $path
        } else {
            read_spef $path
        }
    }
}

# The main mode's constraints, with the parasitics read before them as in recoup's scene sessions,
# since an SDC can take its port budgets from the layout's clock arrival. The SDC and the platform's
# wire figures are read in the libraries' units (ns and pF on IHP), and the margins after them in
# ps and fF.
proc greedy::read_constraints {inputs corners spef_dir {skip {}}} {
    greedy::read_parasitics $corners $spef_dir $skip
    set mode [lindex [dict keys [dict get $inputs modes]] 0]
    foreach sdc [dict get $inputs modes $mode] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    if {$::env(GREEDY_RC) ne ""} {
        source $::env(GREEDY_RC)
    }
    set_cmd_units -time ps -capacitance fF
}

# Electrical and setup repair with both corners, as the stock flow makes them
proc greedy::setup_stage {inputs out} {
    global env
    read_db $env(GREEDY_DB)
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    set block [ord::get_db_block]
    set corners [list [recoup::corner_of_role $inputs slow] [recoup::corner_of_role $inputs fast]]
    greedy::read_libraries $inputs $corners
    greedy::read_constraints $inputs $corners $env(GREEDY_SPEF_DIR)
    lassign [greedy::protect $inputs $block [greedy::read_held $env(GREEDY_HELD)]] flagged protected

    # On a detailed-routed block, repair_timing crashes (signal 11 in the global router's callback)
    # when it makes the session's first edit, unless the incremental global route has begun. With
    # it begun, buffering and unbuffering stop on the routes they rebuild (RSZ-0074), so setup is
    # repaired by sizing, Vt and pin swaps only.
    global_route -start_incremental

    # The resizer estimates the nets it changes from placement, and every other net keeps the
    # replay's extraction, read after the estimate so that it wins
    estimate_parasitics -placement
    greedy::read_parasitics $corners $env(GREEDY_SPEF_DIR)
    set figures [list [list "setup WNS before" [greedy::ps [sta::worst_slack_cmd max]]] \
                     [list "setup TNS before" [greedy::ps [sta::total_negative_slack_cmd max]]]]

    repair_design -slew_margin $env(GREEDY_SLEW_MARGIN) -cap_margin $env(GREEDY_CAP_MARGIN) -verbose
    repair_timing -setup -sequence vt_swap,sizeup,swap -setup_margin $env(GREEDY_SETUP_MARGIN) \
        -hold_margin $env(GREEDY_HOLD_MARGIN) -repair_tns 100 -verbose
    lappend figures [list "kept cells put back after setup" [greedy::put_back $block $protected]]
    lappend figures [list "setup WNS after, estimated" [greedy::ps [sta::worst_slack_cmd max]]] \
        [list "setup TNS after, estimated" [greedy::ps [sta::total_negative_slack_cmd max]]]

    foreach net $flagged {
        $net setDoNotTouch 0
    }
    write_db $out/setup.odb
    greedy::write_figures $out/setup.tsv $figures
}

# Hold repair at the fast corner, then legalization, the ECO route and the result
proc greedy::hold_stage {inputs out} {
    global env
    read_db $out/setup.odb
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    set block [ord::get_db_block]

    # The replayed block, to find what the setup session changed. Nets it rewired take the
    # placement estimate, and every other net keeps the replay's extraction.
    set replayed_db [odb::dbDatabase_create]
    odb::read_db $replayed_db $env(GREEDY_DB)
    set replayed [[$replayed_db getChip] getBlock]
    set replayed_pins [greedy::net_pins $replayed]
    set rewired {}
    dict for {name pins} [greedy::net_pins $block] {
        if {![dict exists $replayed_pins $name] || [dict get $replayed_pins $name] ne $pins} {
            lappend rewired $name
        }
    }
    set fast [recoup::corner_of_role $inputs fast]
    greedy::read_libraries $inputs [list $fast]
    greedy::read_constraints $inputs [list $fast] $env(GREEDY_SPEF_DIR) $rewired
    set held [greedy::read_held $env(GREEDY_HELD)]
    lassign [greedy::protect $inputs $block $held] flagged protected
    recoup::eco_begin $block
    estimate_parasitics -placement
    greedy::read_parasitics [list $fast] $env(GREEDY_SPEF_DIR) $rewired
    set figures [list [list "nets rewired by the setup session" [llength $rewired]] \
                     [list "worst hold slack before" [greedy::ps [sta::worst_slack_cmd min]]] \
                     [list "hold TNS before" [greedy::ps [sta::total_negative_slack_cmd min]]]]

    repair_timing -hold -setup_margin $env(GREEDY_SETUP_MARGIN) -hold_margin $env(GREEDY_HOLD_MARGIN) \
        -repair_tns 100 -verbose
    lappend figures [list "kept cells put back after hold" [greedy::put_back $block $protected]]
    lappend figures [list "worst hold slack after, estimated" [greedy::ps [sta::worst_slack_cmd min]]] \
        [list "hold TNS after, estimated" [greedy::ps [sta::total_negative_slack_cmd min]]]

    # What both sessions changed against the replayed block
    set before [greedy::cells $replayed]
    set after [greedy::cells $block]
    set added {}
    set resized {}
    set touched {}
    dict for {name entry} $after {
        lassign $entry master location pins
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $before $name] old_master old_location old_pins
        if {$master ne $old_master} {
            lappend resized $name
        }
        foreach {pin net} $pins {
            set old_net [recoup::dict_get_or $old_pins [list $pin] ""]
            if {$net ne $old_net} {
                lappend touched $net $old_net
            }
        }
        foreach {pin net} $old_pins {
            if {![dict exists $pins $pin]} {
                lappend touched $net
            }
        }
    }
    set removed {}
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend removed $name
            foreach {pin net} [lindex $entry 2] {
                lappend touched $net
            }
        }
    }
    set moved [recoup::legalize $block [concat $added $resized]]
    foreach name [lsort -unique [concat $added $resized $moved]] {
        foreach iterm [[recoup::find_instance $block $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
    }
    set reroute {}
    foreach name [lsort -unique $touched] {
        if {[$block findNet $name] ne "NULL"} {
            lappend reroute $name
        }
    }
    foreach name $reroute {
        if {[dict exists $held $name]} {
            recoup::fail "the repair changed held net $name"
        }
    }
    utl::report "greedy: repair added [llength $added] cells, resized [llength $resized], removed\
                 [llength $removed]; [llength $moved] moved in legalization, [llength $reroute] nets rerouted"

    # The incremental global route takes the nets made or changed while it was open. The nets the
    # setup session made have never had wires and are unknown to it, so each is made again here.
    foreach name $reroute {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set iterms [$net getITerms]
        set sig_type [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $sig_type
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
    recoup::destroy_wires $block $reroute

    # ECO route, then the stock antenna loop
    global_route -end_incremental
    set ::greedy::routing 1
    set log $out/hold.log
    greedy::route $block $held $log $out
    set antenna_rounds 0
    if {[repair_antennas]} {
        greedy::route $block $held $log $out
        incr antenna_rounds
    }
    set iterations 1
    while {[check_antennas] && $iterations < 5} {
        repair_antennas
        greedy::route $block $held $log $out
        incr iterations
        incr antenna_rounds
    }
    set antennas [check_antennas]
    set violations [drt::detailed_route_num_drvs]
    utl::report "greedy: router violations $violations, antenna rounds $antenna_rounds,\
                 nets with antenna violations $antennas"
    recoup::refill $block
    global_connect

    # Held wires and changed nets against the start
    set start_block [[[recoup::read_start_copy $inputs] getChip] getBlock]
    set differ [recoup::compare_held $start_block $block $held $out/wires.tsv]
    set changed [recoup::changed_nets $start_block [recoup::raw_signatures $start_block] $block]
    foreach net $flagged {
        $net setDoNotTouch 0
    }

    write_db $out/result.odb.tmp
    write_def $out/result.def.tmp
    write_verilog $out/netlist.v.tmp
    set handle [open $out/nets.txt.tmp w]
    foreach name [lsort $changed] {
        puts $handle $name
    }
    close $handle

    foreach {name value} [list "cells added" [llength $added] "cells resized" [llength $resized] \
                              "cells removed" [llength $removed] "cells moved in legalization" [llength $moved] \
                              "nets rerouted" [llength $reroute] "router violations" $violations \
                              "antenna rounds" $antenna_rounds "nets with antenna violations" $antennas \
                              "held nets changed" [llength $differ] "nets changed from the start" [llength $changed]] {
        lappend figures [list $name $value]
    }
    greedy::write_figures $out/hold.tsv $figures
    foreach file {result.odb result.def netlist.v nets.txt} {
        file rename -force $out/$file.tmp $out/$file
    }
}

if {[info exists ::greedy_library_only]} {
    return
}
set out [file normalize $::env(GREEDY_OUT)]
file mkdir $out
set inputs [recoup::read_inputs $::env(GREEDY_RUN)/inputs.tcl]
set_thread_count $::env(GREEDY_THREADS)
set stage $::env(GREEDY_STAGE)
if {[catch {tee -file $out/$stage.log [list greedy::${stage}_stage $inputs $out]} message]} {
    puts stderr $::errorInfo
    puts stderr "recoup: error: $message"
    # A session whose detailed route stopped on an error can hang in exit, as in replay
    if {[info exists ::greedy::routing]} {
        flush stdout
        flush stderr
        exec kill -KILL [pid]
    }
    exit 1
}
exit 0
