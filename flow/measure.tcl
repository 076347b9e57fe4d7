# Judge figures of one mode at one corner, in a fresh openroad session

# Settings come from the environment, or else from the signoff timing session named by MEASURE_FROM,
# so that we time the same views, parasitics and SDC that signoff timed.
namespace eval ::so {}
if {[info exists ::env(MEASURE_FROM)]} {
    set handle [open $::env(MEASURE_FROM)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set ::so::\w+ } $line]} {
            eval $line
        }
    }
    close $handle
}

proc setting {name {key ""} {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$key ne "" && [info exists ::so::$key]} {
        return [set ::so::$key]
    }
    if {$default ne ""} {
        return $default
    }
    puts "Error: measure: $name is not set"
    exit 2
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc emit {kind name value {detail -}} {
    puts $::figures [join [list $kind $name $value $detail] \t]
}

set variables {}
if {[info exists ::so::vars]} {
    set variables $::so::vars
}
if {[info exists ::env(MEASURE_VARS)]} {
    set variables $::env(MEASURE_VARS)
}
foreach {name key} {mode SIGNOFF_MODE corner SIGNOFF_CORNER role SIGNOFF_ROLE} {
    set $name [setting MEASURE_[string toupper $name] "" \
        [expr {[dict exists $variables $key] ? [dict get $variables $key] : ""}]]
}
set out [file normalize [setting MEASURE_OUT]]
set root [file normalize [setting MEASURE_ROOT root [pwd]]]
set here [pwd]

# Libraries and layout
suppress_message STA 1212
foreach lib [setting MEASURE_LIBS libs] {
    read_liberty $lib
}
read_db [setting MEASURE_ODB odb]

# Vt flavours by master name: ASAP7's three, or one for a kit with a single Vt (IHP SG13G2)
set vt_default {ALL *}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match *_ASAP7_75t_* [$master getName]]} {
            set vt_default {SLVT *_SL LVT *_L RVT *_R}
            break
        }
    }
}
set vt_rules [setting MEASURE_VT "" $vt_default]

# Parasitics as signoff wrote them
set spef [setting MEASURE_SPEF spef]
if {![file readable $spef]} {
    puts "Error: measure: cannot read $spef"
    exit 2
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints, read the way signoff reads them
set helper [setting MEASURE_HELPER helper /opt/signoff/sdc.tcl]
if {[file readable $helper]} {
    source $helper
}
set ::clock_tree_built 1
dict set variables SIGNOFF_MODE $mode
dict set variables SIGNOFF_CORNER $corner
dict set variables SIGNOFF_ROLE $role
dict for {name value} $variables {
    set ::$name $value
    set ::env($name) $value
}

# A latency on a pin only steers the tree builder, and left in it would make the clock ideal there.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} {
        real_clock_latency_cmd $clock $pin {*}$args
    }
}

# A load on a supply port crashes the timer, and 'get_ports *' returns those too.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} {
            real_%s $port {*}$args
        }
    } $command]
}

cd $root
foreach sdc [setting MEASURE_SDC sdc] {
    source $sdc
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# set_load in the SDC only reaches a net once its parasitics are read again.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

file mkdir [file dirname $out]
set figures [open $out.part w]
puts $figures "# recoup figures 1"
puts $figures [join {kind name value detail} \t]
emit scene mode $mode
emit scene corner $corner
emit scene role $role

# Setup and hold endpoints
foreach {side check} {max setup min hold} {
    set ends [dict create]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
            dict set ends $pin [list $slack [string map {" " _} [$end check_role]]]
        }
    }
    set worst ""
    set wns 0.0
    set tns 0.0
    set failing 0
    dict for {pin entry} $ends {
        lassign $entry slack role_name
        set slack [ps $slack]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        if {$slack < $wns} {
            set wns $slack
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$check eq "setup" || $slack < 0} {
            emit $check $pin $slack $role_name
        }
    }
    emit figure ${check}_endpoints [dict size $ends]
    if {$worst eq ""} {
        error "measure: no $check endpoint is timed"
    }
    emit figure ${check}_worst_ps [format %.3f $worst]
    emit figure ${check}_wns_ps [format %.3f $wns]
    emit figure ${check}_tns_ps [format %.3f $tns]
    emit figure ${check}_failing $failing
}

# Electrical violations
proc violations {kind} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators -max_count 100000000 -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set rows {}
    set table 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance|fanout)$} $line]} {
            continue
        }
        if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
            set table 1
            continue
        }
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.eE+-]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]
            && $table} {
            lappend rows [list $pin $value $limit]
            continue
        }
        error "measure: unparsed line in the max_$kind report: $line"
    }
    return $rows
}

set_cmd_units -time ps -capacitance fF
foreach {kind label} {slew slew capacitance cap fanout fanout} {
    set rows [violations $kind]
    foreach row $rows {
        lassign $row pin value limit
        emit $label $pin $value $limit
    }
    emit figure ${label}_violations [llength $rows]
}

# Clock nets, for the wire comparison. A net fed by a port has no driver pin, so we look at every pin.
set clock_nets 0
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[llength [get_property $pin clocks]] > 0} {
            emit clock_net [get_full_name $net] 1
            incr clock_nets
            break
        }
    }
}
emit figure clock_nets $clock_nets

# Cells, arrays and macros
proc flavour {master} {
    foreach {name pattern} $::vt_rules {
        if {[string match $pattern $master]} {
            return $name
        }
    }
    return other
}

set block [ord::get_db_block]
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              CORE_TIEHIGH CORE_TIELOW}
# IHP's tie cells are plain CORE cells, so a tie is also known as a master with one output and no input
proc is_tie {master} {
    set directions [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getIoType]}
    }]
    expr {$directions eq "OUTPUT"}
}

set cells 0
set macros 0
set array_cells 0
set cell_area 0
set counts [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![dict exists $ties [$master getName]]} {
        dict set ties [$master getName] [is_tie $master]
    }
    if {[$master getType] in $physical || [dict get $ties [$master getName]]} {
        continue
    }
    incr cells
    dict incr counts [flavour [$master getName]]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        incr array_cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
emit figure cells $cells
emit figure macros $macros
emit figure array_cells $array_cells
emit figure utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]

# Standard-cell leakage at the typical corner
if {$role eq "typical"} {
    set leakage 0.0
    set array_leakage 0.0
    set by_flavour [dict create]
    set scene [sta::cmd_scene]
    foreach inst [get_cells *] {
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        set watts [lindex [sta::instance_power $inst $scene] 2]
        set leakage [expr {$leakage + $watts}]
        set flavour [flavour [$master getName]]
        if {![dict exists $by_flavour $flavour]} {
            dict set by_flavour $flavour 0.0
        }
        dict set by_flavour $flavour [expr {[dict get $by_flavour $flavour] + $watts}]
        if {[[sta::sta_to_db_inst $inst] getPlacementStatus] eq "FIRM"} {
            set array_leakage [expr {$array_leakage + $watts}]
        }
    }
    emit figure leakage_nw [format %.4f [expr {$leakage * 1e9}]]
    emit figure array_leakage_nw [format %.4f [expr {$array_leakage * 1e9}]]
    dict for {name watts} $by_flavour {
        emit figure vt_leakage_nw_$name [format %.4f [expr {$watts * 1e9}]]
    }
}
dict for {name count} $counts {
    emit figure vt_count_$name $count
}

puts $figures "# end"
close $figures
file rename -force $out.part $out
