# Standard-cell leakage at the typical corner, by Liberty library

set here [file dirname [file normalize [info script]]]
foreach file {common.tcl spef.tcl edit.tcl} {
    source $here/$file
}

proc recoup::power_main {} {
    global env
    set inputs [recoup::read_inputs $env(RECOUP_RUN)/inputs.tcl]
    read_db $env(RECOUP_DB)
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    if {[info exists env(RECOUP_CHANGES)]} {
        recoup::apply_changes [recoup::load_change_list $env(RECOUP_CHANGES)]
    }
    recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]

    # Macro leakage is left out, since the macro views carry no real power data.
    set scene [sta::cmd_scene]
    set totals [dict create]
    set counts [dict create]
    foreach instance [get_cells *] {
        set lib_cell [$instance liberty_cell]
        if {$lib_cell eq "NULL" || $lib_cell eq ""} {
            continue
        }
        set master [[ord::get_db] findMaster [get_name $lib_cell]]
        if {$master ne "NULL" && [$master getType] ne "CORE"} {
            continue
        }
        if {[get_property $lib_cell is_memory]} {
            continue
        }
        set library [get_name [get_property $lib_cell library]]
        set leakage [expr {[lindex [sta::instance_power $instance $scene] 2] * 1e9}]
        dict set totals $library [expr {[recoup::dict_get_or $totals [list $library] 0.0] + $leakage}]
        dict incr counts $library
    }

    set handle [recoup::tsv_open $env(RECOUP_OUT) {library cells leakage_nw}]
    dict for {library leakage} $totals {
        puts $handle "$library\t[dict get $counts $library]\t[format %.4f $leakage]"
    }
    recoup::tsv_close $handle $env(RECOUP_OUT)
}

if {[catch {recoup::power_main} message]} {
    puts stderr $::errorInfo
    puts stderr "recoup: error: $message"
    exit 1
}
exit 0
