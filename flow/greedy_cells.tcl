# Greedy baseline: leakage of every cell at the typical corner, and one size down for every master

set flow_dir [file dirname [file normalize [info script]]]
set tcl_dir [file join [file dirname $flow_dir] tcl]
set ::recoup_library_only 1
source $tcl_dir/replay.tcl
source $tcl_dir/spef.tcl
namespace eval greedy {}

# Strongest output of a cell, as Liberty's drive resistance in kohm
proc greedy::drive {lib_cell} {
    set drive ""
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[sta::LibertyPort_is_pwr_gnd $port] || [get_property $port direction] ne "output"} {
            continue
        }
        set value [get_property $port drive_resistance]
        if {$drive eq "" || $value < $drive} {
            set drive $value
        }
    }
    $iterator finish
    return $drive
}

# Pins with their direction and function, and the clock edges of a register's arcs, which tell a
# rising-edge flop from a falling-edge one that has the same pins
proc greedy::signature {lib_cell} {
    set arcs {}
    foreach arc_set [$lib_cell timing_arc_sets] {
        set role [$arc_set role]
        if {$role in {combinational width} || [string match "*tristate*" $role]} {
            continue
        }
        set edges [lmap arc [$arc_set timing_arcs] {list [$arc from_edge_name] [$arc to_edge_name]}]
        lappend arcs [list [[$arc_set from] name] [[$arc_set to] name] $role [lsort $edges]]
    }
    set ports {}
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {![sta::LibertyPort_is_pwr_gnd $port]} {
            lappend ports [list [get_name $port] [get_property $port direction] [sta::LibertyPort_function $port]]
        }
    }
    $iterator finish
    return [list [lsort $ports] [lsort -unique $arcs]]
}

proc greedy::leakage {instance} {
    return [expr {[lindex [sta::instance_power $instance [sta::cmd_scene]] 2] * 1e9}]
}

proc greedy::cells_main {} {
    global env
    set run $env(GREEDY_RUN)
    set out $env(GREEDY_OUT)
    set inputs [recoup::read_inputs $run/inputs.tcl]
    read_db $run/work/start.odb
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dont_use [dict get $inputs dont_use]

    # Masters in use, and one size down for each: same library, so the same Vt, the same pins and
    # functions, a smaller area, and of those the smallest drive resistance above the master's own,
    # the smaller area on a tie. A smaller area keeps delay cells, which share a buffer's function,
    # from counting as its smaller size.
    set used [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [sta::find_liberty_cell [$master getName]] ne "NULL"} {
            dict set used [$master getName] 1
        }
    }
    set libraries [dict create]
    foreach master_name [dict keys $used] {
        set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
        dict set libraries [get_full_name [get_property $lib_cell library]] 1
    }
    set cells [dict create]
    set pairs [dict create]
    dict for {library -} $libraries {
        foreach lib_cell [get_lib_cells -quiet $library/*] {
            set name [get_name $lib_cell]
            set usable [expr {![get_property $lib_cell dont_use] && ![recoup::matches $dont_use $name]
                              && [$db findMaster $name] ne "NULL"}]
            dict set cells $name [list $library [greedy::drive $lib_cell] [greedy::signature $lib_cell] \
                                      [get_property $lib_cell area] $usable]
        }
    }
    foreach master_name [lsort [dict keys $used]] {
        if {![dict exists $cells $master_name]} {
            continue
        }
        lassign [dict get $cells $master_name] library drive signature master_area
        if {$drive eq ""} {
            continue
        }
        set best ""
        dict for {name entry} $cells {
            lassign $entry other_library candidate_drive other_signature area usable
            if {!$usable || $other_library ne $library || $other_signature ne $signature
                || $candidate_drive eq "" || $candidate_drive <= $drive * 1.000001 || $area >= $master_area} {
                continue
            }
            if {$best eq "" || $candidate_drive < [lindex $best 1] * 0.999999
                || ($candidate_drive <= [lindex $best 1] * 1.000001 && $area < [lindex $best 2])} {
                set best [list $name $candidate_drive $area]
            }
        }
        if {$best eq ""} {
            continue
        }
        dict set pairs $master_name [list [lindex $best 0] $drive [lindex $best 1]]
    }

    # Leakage of each master on an unconnected scratch cell, whose pins take the default
    # probabilities. Every scratch cell is made before the first power query, since the
    # timer reads no power at all on cells made after one.
    set scratch [dict create]
    dict for {master_name pair} $pairs {
        foreach name [list $master_name [lindex $pair 0]] {
            if {![dict exists $scratch $name]} {
                set inst [odb::dbInst_create $block [$db findMaster $name] greedy_scratch_[dict size $scratch]]
                dict set scratch $name [$inst getName]
            }
        }
    }

    # Leakage of every standard cell, as recoup's leakage figure counts it
    set handle [recoup::tsv_open $out/leakage.tsv {instance master leakage_nw}]
    foreach instance [get_cells *] {
        set lib_cell [$instance liberty_cell]
        if {$lib_cell eq "NULL" || $lib_cell eq ""} {
            continue
        }
        set master [$db findMaster [get_name $lib_cell]]
        if {[string match greedy_scratch_* [get_name $instance]] || $master eq "NULL"
            || [$master getType] ne "CORE" || [get_property $lib_cell is_memory]} {
            continue
        }
        set name [recoup::plain_name [get_full_name $instance]]
        puts $handle [format "%s\t%s\t%.6f" $name [$master getName] [greedy::leakage $instance]]
    }
    recoup::tsv_close $handle $out/leakage.tsv

    set handle [recoup::tsv_open $out/targets.tsv {master target drive_kohm target_drive_kohm leakage_ratio}]
    dict for {master_name pair} $pairs {
        lassign $pair target drive target_drive
        set before [greedy::leakage [get_cells [dict get $scratch $master_name]]]
        set after [greedy::leakage [get_cells [dict get $scratch $target]]]
        set ratio [expr {$before > 0 ? $after / $before : 1.0}]
        puts $handle [format "%s\t%s\t%.6f\t%.6f\t%.6f" $master_name $target $drive $target_drive $ratio]
    }
    recoup::tsv_close $handle $out/targets.tsv
}

if {[catch {greedy::cells_main} message]} {
    puts stderr $::errorInfo
    puts stderr "recoup: error: $message"
    exit 1
}
exit 0
