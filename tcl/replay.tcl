# Replay a change list onto the start database and reroute what it touched

set recoup_dir [file dirname [file normalize [info script]]]
source $recoup_dir/common.tcl
source $recoup_dir/wires.tcl
source $recoup_dir/reroute.tcl
source $recoup_dir/antenna.tcl

proc recoup::read_start_copy {inputs} {
    set copy [odb::dbDatabase_create]
    if {[dict get $inputs odb] ne ""} {
        odb::read_db $copy [dict get $inputs odb]
    } else {
        foreach lef [dict get $inputs lef] {
            odb::read_lef $copy $lef
        }
        odb::read_def [$copy getTech] [dict get $inputs def]
    }
    return $copy
}

# Ports with their direction and function, as the typical Liberty gives them
proc recoup::cell_signature {name} {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
        return ""
    }
    set ports {}
    set iterator [[lindex $cells 0] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[sta::LibertyPort_is_pwr_gnd $port]} {
            continue
        }
        lappend ports [list [get_name $port] [get_property $port direction] [sta::LibertyPort_function $port]]
    }
    $iterator finish

    # The port functions of a flop or latch do not give its clock edge, so the edges of its clock
    # arcs and checks are compared as well
    foreach arc_set [[lindex $cells 0] timing_arc_sets] {
        set role [$arc_set role]
        if {$role ni {{Reg Clk to Q} {Latch En to Q} setup hold recovery removal}} {
            continue
        }
        set edges {}
        foreach arc [$arc_set timing_arcs] {
            lappend edges [$arc from_edge_name]
        }
        lappend ports [list edge [lrange [$arc_set full_name] 1 end] $role [lsort -unique $edges]]
    }
    return [lsort $ports]
}

proc recoup::is_buffer {name} {
    set inputs {}
    set outputs {}
    foreach port [recoup::cell_signature $name] {
        lassign $port pin direction function
        switch -- $direction {
            input {lappend inputs $pin}
            output {lappend outputs $function}
            default {return 0}
        }
    }
    return [expr {[llength $inputs] == 1 && [llength $outputs] == 1 && $inputs eq $outputs}]
}

proc recoup::master_footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    set site [$master getSite]
    return [list [$master getWidth] [$master getHeight] \
                [expr {$site eq "NULL" ? "" : [$site getName]}] [lsort $pins]]
}

proc recoup::matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Why an instance may take only same-footprint swaps, or an empty string
proc recoup::swap_only {inputs inst held} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $held $name]} {
            return "has a pin on [string map {_ -} [dict get $held $name]] net $name"
        }
    }
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED FIXED}} {
        return "is placement-locked ($status)"
    }
    if {[recoup::matches [dict get $inputs keep_placement] [$inst getName]]} {
        return "keeps its placement"
    }
    return ""
}

proc recoup::buffer_nets {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set input [$iterm getNet]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            set output [$iterm getNet]
        }
    }
    return [list $input $output]
}

# Move the loads of a buffer's output net onto its input net and take out the
# buffer and its output net. Returns the input and output net names.
proc recoup::remove_buffer {block name} {
    set inst [recoup::find_instance $block $name]
    lassign [recoup::buffer_nets $inst] input output
    set input_name [$input getName]
    set output_name [$output getName]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return [list $input_name $output_name]
}

# Bring a routed base database to the desired state held by the copy.
# Returns the cells that need legalizing, the nets whose pins changed, and the swaps of equal
# footprint (instance and master pairs) to make after the route.
proc recoup::sync_block {block desired masters start_names} {
    set db [ord::get_db]
    set changed {}
    set touched {}
    set late {}

    # Cells and masters
    foreach want [$desired getInsts] {
        if {[[$want getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$want getName]
        set master_name [recoup::dict_get_or $masters $name [[$want getMaster] getName]]
        set master [$db findMaster $master_name]
        set inst [recoup::find_instance $block $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$want getOrient]
            $inst setLocation {*}[$want getLocation]
            $inst setPlacementStatus PLACED
            lappend changed $name
        } elseif {[[$inst getMaster] getName] ne $master_name} {
            # A swap of equal footprint waits until after the route, as in a replay without a base:
            # the router revisits a swapped cell's pins and rewired the clock nets of swapped flops.
            if {[recoup::master_footprint [$inst getMaster]] ne [recoup::master_footprint $master]} {
                $inst swapMaster $master
                lappend changed $name
            } else {
                lappend late $inst $master
            }
        }
    }

    # Connections
    foreach want [$desired getInsts] {
        if {[[$want getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set inst [$block findInst [$want getName]]
        foreach want_iterm [$want getITerms] {
            if {[$want_iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set want_net [$want_iterm getNet]
            set want_name [expr {$want_net eq "NULL" ? "" : [$want_net getName]}]
            set iterm [$inst findITerm [[$want_iterm getMTerm] getName]]
            set have_net [$iterm getNet]
            set have_name [expr {$have_net eq "NULL" ? "" : [$have_net getName]}]
            if {$want_name eq $have_name} {
                continue
            }
            if {$have_name ne ""} {
                $iterm disconnect
                lappend touched $have_name
            }
            if {$want_name ne ""} {
                set net [$block findNet $want_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $want_name]
                    $net setSigType [$want_net getSigType]
                }
                $iterm connect $net
                lappend touched $want_name
            }
        }
    }

    # Cells removed since the base. A diode that an earlier antenna repair placed stays while
    # its net keeps its pins, and goes with the net's wires otherwise, to be placed afresh.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        if {[recoup::find_instance $desired $name] ne "NULL"} {
            continue
        }
        if {![dict exists $start_names $name]} {
            if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                recoup::fail "base database has instance $name that the start lacks"
            }
            set moved_net 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $touched} {
                    set moved_net 1
                }
            }
            if {!$moved_net} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
    }

    # Nets left without pins
    set touched [lsort -unique $touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [list $changed $touched $late]
}

proc recoup::replay {out} {
    set inputs [recoup::read_inputs $::env(RECOUP_INPUTS)]
    set changes [recoup::load_change_list $::env(RECOUP_CHANGES) "change list"]
    set start_file [dict get $inputs odb]
    if {$start_file eq ""} {
        set start_file [dict get $inputs def]
    }
    if {[dict get $changes design] ne [dict get $inputs design]} {
        recoup::fail "change list line 2: top [dict get $changes design] is not [dict get $inputs design]"
    }
    if {[dict get $changes checksum] ne [recoup::sha256 $start_file]} {
        recoup::fail "change list line 2: checksum does not match $start_file"
    }
    set threads 4
    if {[info exists ::env(RECOUP_THREADS)]} {
        set threads $::env(RECOUP_THREADS)
    }
    set_thread_count $threads

    # Libraries and databases
    recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]
    set base ""
    if {[info exists ::env(RECOUP_BASE_ODB)] && $::env(RECOUP_BASE_ODB) ne ""} {
        set base [file normalize $::env(RECOUP_BASE_ODB)]
        if {![file readable $base]} {
            recoup::fail "cannot read base database $base"
        }
        read_db $base
        foreach lef [dict get $inputs target_lef] {
            catch {read_lef -library $lef}
        }
    } else {
        recoup::read_block $inputs
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set copy [recoup::read_start_copy $inputs]
    set start_block [[$copy getChip] getBlock]
    set start_raw [recoup::raw_signatures $start_block]
    set start_names [dict create]
    foreach inst [$start_block getInsts] {
        dict set start_names [$inst getName] 1
    }
    set held [recoup::held_nets $inputs $block [recoup::clock_nets $inputs $block]]
    utl::report "recoup: [dict size $held] dont-touch and clock nets held"

    # Extra nets
    set extra {}
    if {[info exists ::env(RECOUP_EXTRA_NETS)] && $::env(RECOUP_EXTRA_NETS) ne ""} {
        set path $::env(RECOUP_EXTRA_NETS)
        if {![file readable $path]} {
            recoup::fail "cannot read net list $path"
        }
        set handle [open $path]
        foreach name [split [read $handle] \n] {
            set name [string trim $name]
            if {$name eq ""} {
                continue
            }
            if {[$start_block findNet $name] eq "NULL"} {
                close $handle
                recoup::fail "$path: no net $name in the start database"
            }
            if {[dict exists $held $name]} {
                close $handle
                recoup::fail "$path: net $name is a [string map {_ -} [dict get $held $name]] net and keeps its wires"
            }
            lappend extra $name
        }
        close $handle
    }

    # Check every line on the copy
    set masters [dict create]
    set seen [dict create]
    foreach change [dict get $changes changes] {
        lassign $change number kind name old new
        set where "change list line $number"
        if {[dict exists $seen $name]} {
            recoup::fail "$where: $name already changed on line [dict get $seen $name]"
        }
        dict set seen $name $number
        set inst [recoup::find_instance $start_block $name]
        if {$inst eq "NULL"} {
            recoup::fail "$where: no instance $name in the start database"
        }
        set current [[$inst getMaster] getName]
        if {$current ne $old} {
            recoup::fail "$where: $name is $current, not $old"
        }
        if {[$inst isDoNotTouch] || [recoup::matches [dict get $inputs dont_touch] $name]} {
            recoup::fail "$where: $name is dont-touch"
        }
        if {[recoup::cell_signature $old] eq ""} {
            recoup::fail "$where: $old has no Liberty at the typical corner"
        }
        set restricted [recoup::swap_only $inputs $inst $held]
        if {$kind eq "remove"} {
            if {$restricted ne ""} {
                recoup::fail "$where: $name $restricted, so it cannot be removed"
            }
            if {![recoup::is_buffer $old]} {
                recoup::fail "$where: $old is not a buffer"
            }
            lassign [recoup::buffer_nets $inst] input output
            if {$input eq "NULL" || $output eq "NULL"} {
                recoup::fail "$where: $name has an unconnected input or output"
            }
            if {[llength [$output getBTerms]] > 0} {
                recoup::fail "$where: the output of $name drives a port"
            }
            recoup::remove_buffer $start_block $name
            continue
        }
        set master [$db findMaster $new]
        if {$master eq "NULL"} {
            recoup::fail "$where: master $new is in neither the database nor the target libraries"
        }
        set signature [recoup::cell_signature $new]
        if {$signature eq ""} {
            recoup::fail "$where: $new has no Liberty at the typical corner"
        }
        if {$signature ne [recoup::cell_signature $old]} {
            recoup::fail "$where: $new differs from $old in function or pin names"
        }
        set same [expr {[recoup::master_footprint $master] eq [recoup::master_footprint [$db findMaster $old]]}]
        if {$kind eq "swap" && !$same} {
            recoup::fail "$where: $new has another footprint than $old, so the change is a size"
        }
        if {!$same && $restricted ne ""} {
            recoup::fail "$where: $name $restricted, so it takes only same-footprint swaps"
        }
        dict set masters $name $new
    }
    utl::report "recoup: [llength [dict get $changes changes]] changes checked"

    # Edit the database. Swaps of equal footprint wait until after the route, because the
    # router revisits the pins of a swapped cell and rewired the clock nets of swapped flops.
    set changed {}
    set touched {}
    set late_swaps {}
    set routing [expr {[llength $extra] > 0 || $base ne ""}]
    foreach change [dict get $changes changes] {
        if {[lindex $change 1] ne "swap"} {
            set routing 1
        }
    }
    set antenna_before [recoup::antenna_violations $out/antenna.rpt]
    if {$antenna_before eq "none"} {
        utl::report "recoup: antenna: the technology LEF has no antenna rules, nothing counted"
    } else {
        utl::report "recoup: antenna: [dict size $antenna_before] nets break a rule before the edit"
    }
    if {$routing} {
        recoup::eco_begin $block
    }
    if {$base ne ""} {
        lassign [recoup::sync_block $block $start_block $masters $start_names] changed touched late_swaps
    } else {
        foreach change [dict get $changes changes] {
            lassign $change number kind name old new
            if {$kind eq "remove"} {
                lappend touched {*}[recoup::remove_buffer $block $name]
                continue
            }
            set inst [recoup::find_instance $block $name]
            set master [$db findMaster $new]
            set resized [expr {[recoup::master_footprint [$inst getMaster]] ne [recoup::master_footprint $master]}]
            if {$resized} {
                $inst swapMaster $master
                lappend changed $name
            } else {
                lappend late_swaps $inst $master
            }
        }
    }

    # Legalize and reroute
    if {$routing} {
        set moved [recoup::legalize $block $changed]
        set reroute [concat $touched $extra]
        foreach name [lsort -unique [concat $changed $moved]] {
            foreach iterm [[recoup::find_instance $block $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend reroute [$net getName]
                }
            }
        }
        set reroute [lsort -unique $reroute]
        foreach name $reroute {
            if {[dict exists $held $name]} {
                recoup::fail "net $name would be rerouted but is a [string map {_ -} [dict get $held $name]] net"
            }
        }
        utl::report "recoup: [llength $changed] cells legalized, [llength $moved] moved, [llength $reroute] nets rerouted"
        recoup::destroy_wires $block $reroute
        global_route -end_incremental
        recoup::hold_nets $block [dict keys $held] $out
        set ::recoup::routing 1
        recoup::detailed_route_eco $block $out/replay.log $held
        recoup::release_nets $block [dict keys $held]
        utl::report "recoup: router violations [drt::detailed_route_num_drvs]"
        set antenna [recoup::antenna_repair $block $out $held $antenna_before]
        foreach {inst master} $late_swaps {
            $inst swapMaster $master
        }
    } else {
        foreach {inst master} $late_swaps {
            $inst swapMaster $master
        }
        utl::report "recoup: swaps only, no reroute"
        set antenna $antenna_before
    }

    # Held nets
    set differ [recoup::compare_held $start_block $block $held $out/wires.tsv]
    if {[llength $differ] > 0} {
        recoup::fail "wires of [llength $differ] dont-touch or clock nets differ from the start, first [lindex $differ 0]"
    }

    # Fill and write, with no extraction in this session
    if {$routing} {
        recoup::refill $block
        global_connect
    }
    write_db $out/result.odb.tmp
    write_def $out/result.def.tmp
    set changed_nets [recoup::changed_nets $start_block $start_raw $block]
    set handle [open $out/nets.txt.tmp w]
    foreach name [lsort $changed_nets] {
        puts $handle $name
    }
    close $handle
    foreach file {result.odb result.def nets.txt} {
        file rename -force $out/$file.tmp $out/$file
    }
    recoup::write_antenna $out/antenna.tsv $antenna
    utl::report "recoup: [llength $changed_nets] nets differ from the start"
}

# A test may source this file for its procedures alone
if {[info exists ::recoup_library_only]} {
    return
}

foreach name {RECOUP_INPUTS RECOUP_CHANGES RECOUP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        recoup::error_line "$name is not set"
        exit 2
    }
}
set out [file normalize $::env(RECOUP_OUT)]
file mkdir $out
foreach file {result.odb result.def nets.txt wires.tsv antenna.tsv antenna.rpt} {
    file delete -force $out/$file $out/$file.tmp
}
set started [clock seconds]
if {[catch {tee -file $out/replay.log [list recoup::replay $out]} message]} {
    foreach file {result.odb result.def nets.txt antenna.tsv} {
        file delete -force $out/$file $out/$file.tmp
    }
    recoup::error_line $message
    # A session whose detailed route stopped on an error can hang in exit, so
    # it is killed instead
    if {[info exists ::recoup::routing]} {
        flush stdout
        flush stderr
        exec kill -KILL [pid]
    }
    exit 1
}
puts "recoup: replay took [expr {[clock seconds] - $started}] s"
exit 0
