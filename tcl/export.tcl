# Snapshot export from a timed scene session

proc recoup::ps {seconds} {
    if {abs($seconds) > 1e-3} {
        return -
    }
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc recoup::ff {farads} {
    return [format %.4f [expr {$farads * 1e15}]]
}

proc recoup::matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Netlist files

proc recoup::lib_cell_kind {lib_cell} {
    if {[get_property $lib_cell is_buffer]} {
        return buffer
    }
    if {[get_property $lib_cell is_inverter]} {
        return inverter
    }
    # An integrated clock gate has setup and hold checks on its enable but
    # no register or latch arc.
    set kind comb
    foreach arc_set [$lib_cell timing_arc_sets] {
        switch -- [$arc_set role] {
            "Reg Clk to Q" { return flop }
            "Latch En to Q" - "Latch D to Q" { set kind latch }
            setup {
                if {$kind eq "comb"} {
                    set kind clock_gate
                }
            }
        }
    }
    return $kind
}

proc recoup::master_class {master} {
    set type [$master getType]
    if {$type eq "BLOCK" || [string match BLOCK_* $type]} {
        return macro
    }
    if {$type ne "CORE"} {
        return physical
    }
    set lib_cell [sta::find_liberty_cell [$master getName]]
    if {$lib_cell eq "NULL" || $lib_cell eq ""} {
        return physical
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal
        }
    }
    if {$signal < 2} {
        return physical
    }
    if {[get_property $lib_cell is_memory]} {
        return macro
    }
    return [recoup::lib_cell_kind $lib_cell]
}

proc recoup::placement_status {instance keep_patterns} {
    set status [$instance getPlacementStatus]
    switch -- $status {
        FIRM - LOCKED - FIXED {}
        COVER { set status FIXED }
        default { set status PLACED }
    }
    if {[recoup::matches_any [recoup::plain_name [$instance getName]] $keep_patterns]} {
        append status ,KEEP
    }
    return $status
}

# Writes pins.tsv and the mode-independent parts of cells.tsv and nets.tsv.
# The driver adds the clock class and flags from every mode and the wire
# capacitance of both corners.
proc recoup::export_netlist {inputs snap} {
    set block [ord::get_db_block]
    set dont_touch [dict get $inputs dont_touch]
    set keep [dict get $inputs keep_placement]
    file mkdir $snap/parts

    set pins [recoup::tsv_open $snap/pins.tsv {pin instance lib_pin direction net}]
    set cells [recoup::tsv_open $snap/parts/cells.tsv {instance master status dont_touch class}]
    set classes [dict create]
    set drivers [dict create]
    set fanouts [dict create]

    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set master_name [$master getName]
        if {![dict exists $classes $master_name]} {
            dict set classes $master_name [recoup::master_class $master]
        }
        set class [dict get $classes $master_name]
        set name [recoup::plain_name [$instance getName]]
        set port_side 0

        foreach iterm [$instance getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [expr {[$mterm getIoType] eq "INPUT" ? "in" : "out"}]
            set net [$iterm getNet]
            set net_name -
            if {$net ne "NULL"} {
                set net_name [recoup::plain_name [$net getName]]
                if {[llength [$net getBTerms]] > 0} {
                    set port_side 1
                }
                if {$direction eq "out"} {
                    dict set drivers $net_name $name/[$mterm getName]
                } else {
                    dict incr fanouts $net_name
                }
            }
            puts $pins "$name/[$mterm getName]\t$name\t[$mterm getName]\t$direction\t$net_name"
        }

        if {$port_side && $class in {buffer inverter}} {
            set class port_buffer
        }
        set flag [expr {[$instance isDoNotTouch] || [recoup::matches_any $name $dont_touch]}]
        puts $cells "$name\t$master_name\t[recoup::placement_status $instance $keep]\t$flag\t$class"
    }

    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [recoup::plain_name [$bterm getName]]
        set net_name [recoup::plain_name [$net getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            set direction in
            dict set drivers $net_name $name
        } else {
            set direction out
            dict incr fanouts $net_name
        }
        puts $pins "$name\t-\t-\t$direction\t$net_name"
    }
    recoup::tsv_close $pins $snap/pins.tsv
    recoup::tsv_close $cells $snap/parts/cells.tsv

    # Net lists for the router use the database's own names, escapes
    # included, so those that differ from the plain names are kept here.
    set nets [recoup::tsv_open $snap/parts/nets.tsv {net driver dont_touch fanout}]
    set escaped [recoup::tsv_open $snap/parts/net_names.tsv {net database_name}]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [recoup::plain_name [$net getName]]
        if {$name ne [$net getName]} {
            puts $escaped "$name\t[$net getName]"
        }
        set driver [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : "-"}]
        set fanout [expr {[dict exists $fanouts $name] ? [dict get $fanouts $name] : 0}]
        set flag [expr {[$net isDoNotTouch] || [recoup::matches_any $name $dont_touch]}]
        puts $nets "$name\t$driver\t$flag\t$fanout"
    }
    recoup::tsv_close $nets $snap/parts/nets.tsv
    recoup::tsv_close $escaped $snap/parts/net_names.tsv
}

proc recoup::export_clock_nets {snap mode} {
    file mkdir $snap/parts
    set names [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set names [recoup::plain_name [$net getName]] 1
    }

    # The timer's clock network starts at a generated clock's source pin, so the divider
    # register and any gate in front of that pin look like data. Their nets are walked back
    # to the first register or port and counted as clock nets, which makes their drivers
    # clock-network cells.
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach pin [get_property $clock sources] {
                set name [get_full_name $pin]
                set slash [string last / $name]
                if {$slash < 0} {
                    continue
                }
                set instance [recoup::find_instance $block [string range $name 0 [expr {$slash - 1}]]]
                if {$instance ne "NULL"} {
                    set iterm [$instance findITerm [string range $name [expr {$slash + 1}] end]]
                    if {$iterm ne "NULL"} {
                        lappend queue $iterm
                    }
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set instance [$iterm getInst]
        set key "[$instance getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        set lib_cell [sta::find_liberty_cell [[$instance getMaster] getName]]
        set register [expr {$lib_cell ne "NULL" && $lib_cell ne ""
                            && [recoup::lib_cell_kind $lib_cell] in {flop latch}}]
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                dict set names [recoup::plain_name [[$iterm getNet] getName]] 1
            }
            if {$register} {
                continue
            }
        }
        foreach input [$instance getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            set net [$input getNet]
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set names [recoup::plain_name [$net getName]] 1
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend queue $driver
            }
        }
    }

    set handle [open $snap/parts/clock_$mode.txt.tmp w]
    foreach name [dict keys $names] {
        puts $handle $name
    }
    close $handle
    file rename -force $snap/parts/clock_$mode.txt.tmp $snap/parts/clock_$mode.txt
}

proc recoup::export_wire_caps {snap role} {
    file mkdir $snap/parts
    set scene [sta::cmd_scene]
    set wires [recoup::tsv_open $snap/parts/wire_$role.tsv {net wire_cap}]
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} {
            continue
        }
        puts $wires "[get_full_name $net]\t[recoup::ff [$net wire_capacitance $scene max]]"
    }
    recoup::tsv_close $wires $snap/parts/wire_$role.tsv
}

# Scene files

proc recoup::worst_path {vertex rise_fall min_max} {
    set worst ""
    set worst_slack ""
    set iterator [$vertex path_iterator $rise_fall $min_max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        set arrival [$path arrival]
        set required [$path required]
        if {abs($required) > 1e-3} {
            set slack 1e30
        } else {
            set slack [$path slack]
        }
        if {$worst eq "" || $slack < $worst_slack
            || ($slack == $worst_slack && (($min_max eq "max" && $arrival > [lindex $worst 0])
                                           || ($min_max eq "min" && $arrival < [lindex $worst 0])))} {
            set worst [list $arrival $required]
            set worst_slack $slack
        }
    }
    $iterator finish
    if {$worst eq ""} {
        return [list - -]
    }
    return [list [recoup::ps [lindex $worst 0]] [recoup::ps [lindex $worst 1]]]
}

# Derate factors as the timer holds them. The graph's arc delays carry none, because the
# timer applies derates while it propagates arrivals, so we read them back through its own
# SDC writer. A factor is keyed by scope, name, delay type, clock or data, edge and side.
proc recoup::derate_factors {dir} {
    set path $dir/derates.sdc.tmp
    write_sdc $path
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    file delete $path

    set scopes {get_lib_cells lib_cell get_cells instance get_nets net}
    set choices {types {cell_delay cell_check net_delay} paths {clock data}
        edges {rise fall} sides {early late}}
    set factors [dict create]
    foreach line $lines {
        if {![regexp {^set_timing_derate ([^\[]*?)\s*(\[(\w+) .*\])?$} $line -> words objects command]} {
            continue
        }
        set scope global
        set names -
        if {$objects ne ""} {
            if {![dict exists $scopes $command]} {
                recoup::fail "timing derate on $command objects is not supported: $line"
            }
            set scope [dict get $scopes $command]
            set names {}
            foreach object [uplevel #0 [list subst $objects]] {
                lappend names [expr {$scope eq "lib_cell" ? [$object name] : [get_full_name $object]}]
            }
        }

        # a group of flags left out means all of its choices, and no type means cell and net delays
        set given [dict create types {} paths {} edges {} sides {}]
        foreach word [lrange $words 0 end-1] {
            set found 0
            dict for {group members} $choices {
                if {[string range $word 1 end] in $members} {
                    dict lappend given $group [string range $word 1 end]
                    set found 1
                }
            }
            if {!$found && $word ni {-static -dynamic}} {
                recoup::fail "timing derate option $word is not supported: $line"
            }
        }
        dict for {group members} $choices {
            if {[dict get $given $group] eq ""} {
                dict set given $group [expr {$group eq "types" ? {cell_delay net_delay} : $members}]
            }
        }
        set value [lindex $words end]
        if {![string is double -strict $value]} {
            recoup::fail "timing derate without a factor: $line"
        }
        foreach name $names {
            foreach type [dict get $given types] {
                foreach clock_data [dict get $given paths] {
                    foreach edge [dict get $given edges] {
                        foreach side [dict get $given sides] {
                            dict set factors $scope,$name,$type,$clock_data,$edge,$side $value
                        }
                    }
                }
            }
        }
    }
    return $factors
}

# Most specific factor first: instance, then library cell, then the design's
proc recoup::derate {factors keys} {
    foreach key $keys {
        if {[dict exists $factors $key]} {
            return [dict get $factors $key]
        }
    }
    return 1.0
}

# Nets with a buffer among their loads, the nets that a removal would keep
proc recoup::buffer_input_nets {} {
    set buffers [dict create]
    set nets [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        set master [[$instance getMaster] getName]
        if {![dict exists $buffers $master]} {
            set lib_cell [sta::find_liberty_cell $master]
            dict set buffers $master [expr {$lib_cell ne "NULL" && $lib_cell ne ""
                                            && [get_property $lib_cell is_buffer]}]
        }
        if {![dict get $buffers $master]} {
            continue
        }
        foreach iterm [$instance getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set nets [recoup::plain_name [[$iterm getNet] getName]] 1
            }
        }
    }
    return [dict keys $nets]
}

proc recoup::export_timing {dir {resistances {}}} {
    set timing [recoup::tsv_open $dir/timing.tsv {pin slew_rise slew_fall
        arrival_max_rise arrival_max_fall required_max_rise required_max_fall
        arrival_min_rise arrival_min_fall required_min_rise required_min_fall}]
    set arcs [recoup::tsv_open $dir/arcs.tsv {from to kind sense delay_rise delay_fall
        early_rise early_fall resistance}]
    set scene [sta::cmd_scene]
    set derates [recoup::derate_factors $dir]
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [recoup::plain_name [$net getName]] 1
    }
    set senses {positive_unate positive negative_unate negative non_unate non_unate}
    set skipped_roles {setup hold recovery removal width period skew nochange
        "clock gating setup" "clock gating hold" "data check setup" "data check hold"}
    set names [dict create]
    set edges 0

    set iterator [sta::vertex_iterator]
    while {[$iterator has_next]} {
        set vertex [$iterator next]
        if {[$vertex is_bidirect_driver]} {
            continue
        }
        set pin [$vertex pin]
        set name [get_full_name $pin]
        dict set names $pin $name

        set row [list $name [recoup::ps [$vertex slew rise max]] [recoup::ps [$vertex slew fall max]]]
        lassign [recoup::worst_path $vertex rise max] arrival_rise required_rise
        lassign [recoup::worst_path $vertex fall max] arrival_fall required_fall
        lappend row $arrival_rise $arrival_fall $required_rise $required_fall
        lassign [recoup::worst_path $vertex rise min] arrival_rise required_rise
        lassign [recoup::worst_path $vertex fall min] arrival_fall required_fall
        lappend row $arrival_rise $arrival_fall $required_rise $required_fall
        puts $timing [join $row \t]
    }
    $iterator finish

    set iterator [sta::vertex_iterator]
    while {[$iterator has_next]} {
        set vertex [$iterator next]
        set from [dict get $names [$vertex pin]]
        set edge_iterator [$vertex out_edge_iterator]
        while {[$edge_iterator has_next]} {
            set edge [$edge_iterator next]
            set role [$edge role]
            if {$role in $skipped_roles} {
                continue
            }
            if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]
                || [$edge is_disabled_loop]} {
                continue
            }
            # The timer derates a cell arc by its from edge and a wire by its to edge. Arcs of
            # the clock network take the clock factors, launching arcs of registers the data ones.
            set from_pin [$edge from_pin]
            set net [$from_pin net]
            set clock_data data
            if {$net ne "NULL" && [dict exists $clock_nets [get_full_name $net]]
                && $role ni {"Reg Clk to Q" "Latch En to Q"}} {
                set clock_data clock
            }
            if {$role eq "wire"} {
                set type net_delay
                set scopes [list net,[expr {$net eq "NULL" ? "-" : [get_full_name $net]}] global,-]
            } else {
                set type cell_delay
                set instance [$from_pin instance]
                set lib_cell [$instance liberty_cell]
                set scopes [list instance,[get_full_name $instance]]
                if {$lib_cell ne "NULL"} {
                    lappend scopes lib_cell,[$lib_cell name]
                }
                lappend scopes global,-
            }

            # late delay is the largest over the edge's arcs, early the smallest
            set delays [dict create rise,max - fall,max - rise,min - fall,min -]
            foreach arc [$edge timing_arcs] {
                set to_edge [$arc to_edge_name]
                set derate_edge [expr {$role eq "wire" ? $to_edge : [$arc from_edge_name]}]
                foreach min_max {max min} side {late early} {
                    set keys {}
                    foreach scope $scopes {
                        lappend keys $scope,$type,$clock_data,$derate_edge,$side
                    }
                    set delay [expr {[$edge arc_delay $arc $scene $min_max]
                                     * [recoup::derate $derates $keys]}]
                    set held [dict get $delays $to_edge,$min_max]
                    if {$held eq "-" || ($min_max eq "max" ? $delay > $held : $delay < $held)} {
                        dict set delays $to_edge,$min_max $delay
                    }
                }
            }
            set kind [expr {$role eq "wire" ? "net" : "cell"}]
            set sense [string map $senses [$edge sense]]
            set to [dict get $names [[$edge to] pin]]
            set row [list $from $to $kind $sense]
            foreach column {rise,max fall,max rise,min fall,min} {
                set delay [dict get $delays $column]
                lappend row [expr {$delay eq "-" ? "-" : [recoup::ps $delay]}]
            }
            if {$kind eq "net" && [dict exists $resistances $to]} {
                lappend row [format %.5f [dict get $resistances $to]]
            } else {
                lappend row -
            }
            puts $arcs [join $row \t]
            incr edges
        }
        $edge_iterator finish
    }
    $iterator finish

    recoup::tsv_close $timing $dir/timing.tsv
    recoup::tsv_close $arcs $dir/arcs.tsv
    return [list [dict size $names] $edges]
}

proc recoup::check_kind {path_end} {
    set min_max [$path_end min_max]
    if {[$path_end is_output_delay]} {
        return [expr {$min_max eq "max" ? "output_setup" : "output_hold"}]
    }
    if {[$path_end is_path_delay]} {
        return [expr {$min_max eq "max" ? "max_delay" : "min_delay"}]
    }
    if {[$path_end is_gated_clock]} {
        return [expr {$min_max eq "max" ? "clock_gating_setup" : "clock_gating_hold"}]
    }
    set role [$path_end check_role]
    if {$role in {setup hold recovery removal}} {
        return $role
    }
    return [expr {$min_max eq "max" ? "setup" : "hold"}]
}

proc recoup::export_endpoints {dir} {
    set path_ends [find_timing_paths -path_delay min_max -group_path_count 100000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    set latch_ends {}
    foreach path_end $path_ends {
        set pin [get_full_name [$path_end pin]]
        set check [recoup::check_kind $path_end]
        set slack [$path_end slack]
        if {[dict exists $worst $pin,$check] && [lindex [dict get $worst $pin,$check] 0] <= $slack} {
            continue
        }
        set clock [$path_end target_clk]
        set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
        dict set worst $pin,$check [list $slack $pin $check $clock_name \
            [recoup::ps $slack] [recoup::ps [$path_end data_required_time]] \
            [recoup::ps [$path_end data_arrival_time]]]
        if {[$path_end is_latch_check] && $check eq "setup"} {
            lappend latch_ends $path_end
        }
    }

    set endpoints [recoup::tsv_open $dir/endpoints.tsv {pin check clock slack required arrival}]
    foreach key [lsort [dict keys $worst]] {
        puts $endpoints [join [lrange [dict get $worst $key] 1 end] \t]
    }
    recoup::tsv_close $endpoints $dir/endpoints.tsv

    # Borrowing has no API, so it is read from the latch's own path report.
    set latches [recoup::tsv_open $dir/latches.tsv {instance d q borrow max_borrow}]
    set done [dict create]
    foreach path_end $latch_ends {
        set pin [$path_end pin]
        set d_name [get_full_name $pin]
        if {[dict exists $done $d_name]} {
            continue
        }
        dict set done $d_name 1
        set instance [$pin instance]
        set instance_name [get_full_name $instance]
        set q_name -
        foreach candidate [get_pins -of_objects $instance -filter "direction == output"] {
            set q_name [get_full_name $candidate]
            break
        }
        sta::redirect_string_begin
        sta::report_path_end $path_end
        set report [sta::redirect_string_end]
        set borrow 0
        set max_borrow -
        regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)} $report -> borrow
        regexp -line {^\s*max time borrow\s+(-?[0-9.]+)} $report -> max_borrow
        if {$borrow < 0} {
            set borrow 0
        }
        puts $latches "$instance_name\t$d_name\t$q_name\t$borrow\t$max_borrow"
    }
    recoup::tsv_close $latches $dir/latches.tsv
    return [dict size $worst]
}

# Limits are not exposed per pin, so they come from the check reports, which
# list every checked pin in the command units (ps, fF).
proc recoup::check_rows {command} {
    set scenes [sta::scenes]
    sta::redirect_string_begin
    sta::$command NULL 100000000 0 0 $scenes max
    set report [sta::redirect_string_end]
    set rows {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} \
                 $line -> pin limit value slack state]} {
            lappend rows [list $pin $limit $value $state]
        }
    }
    return $rows
}

proc recoup::export_loads {dir} {
    set limits [dict create]
    set violations [recoup::tsv_open $dir/violations.tsv {pin kind value limit}]
    set count 0
    foreach {command kind} {report_slew_checks slew report_capacitance_checks cap
                            report_fanout_checks fanout} {
        foreach row [recoup::check_rows $command] {
            lassign $row pin limit value state
            dict set limits $kind,$pin $limit
            if {$state eq "VIOLATED"} {
                puts $violations "$pin\t$kind\t$value\t$limit"
                incr count
            }
        }
    }
    recoup::tsv_close $violations $dir/violations.tsv

    set scene [sta::cmd_scene]
    set loads [recoup::tsv_open $dir/loads.tsv {net total_cap max_cap driver_max_slew max_fanout}]
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} {
            continue
        }
        set row [list [get_full_name $net] [recoup::ff [$net capacitance $scene max]]]
        set driver ""
        foreach pin [sta::net_driver_pins $net] {
            set driver [get_full_name $pin]
            break
        }
        foreach kind {cap slew fanout} {
            if {$driver ne "" && [dict exists $limits $kind,$driver]} {
                lappend row [dict get $limits $kind,$driver]
            } else {
                lappend row -
            }
        }
        puts $loads [join $row \t]
    }
    recoup::tsv_close $loads $dir/loads.tsv
    return $count
}

# The parasitics default to those the scene session read: the merged nets of its
# change list, then the corner's extraction.
proc recoup::export_scene {snap mode corner role {spef_files ""}} {
    set dir $snap/scene_${mode}_$corner
    file mkdir $dir
    set handle [recoup::tsv_open $dir/scene.tsv {mode corner role}]
    puts $handle "$mode\t$corner\t$role"
    recoup::tsv_close $handle $dir/scene.tsv

    if {$spef_files eq "" && [info exists ::env(RECOUP_SPEF_DIR)]} {
        set spef_files [list $snap/parts/merged_${mode}_$corner.spef $::env(RECOUP_SPEF_DIR)/$corner.spef]
    }
    set figures [dict create]
    dict set figures resistance [time {
        set resistances [recoup::wire_resistances $spef_files [recoup::buffer_input_nets]]
    }]

    sta::find_timing_cmd 0
    sta::find_requireds
    dict set figures timing [time {lassign [recoup::export_timing $dir $resistances] pins edges}]
    dict set figures endpoints [time {set endpoints [recoup::export_endpoints $dir]}]
    dict set figures loads [time {set violations [recoup::export_loads $dir]}]
    puts "recoup: scene $mode $corner: $pins pins, $edges arcs, $endpoints endpoint checks,\
          $violations electrical violations"
    dict for {step spent} $figures {
        puts "recoup: export $step [format %.1f [expr {[lindex $spent 0] / 1e6}]] s"
    }
}
