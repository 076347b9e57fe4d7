# One scene session: load, apply changes, time and export a snapshot

set here [file dirname [file normalize [info script]]]
foreach file {common.tcl spef.tcl edit.tcl export.tcl} {
    source $here/$file
}

proc recoup::scene_main {} {
    global env
    set run $env(RECOUP_RUN)
    set inputs [recoup::read_inputs $run/inputs.tcl]
    set settings [recoup::read_settings $run/settings]
    lassign $env(RECOUP_SCENE) mode corner role
    set snap $env(RECOUP_SNAP)
    set_thread_count [expr {int([dict get $settings threads])}]

    # Block and libraries
    set database $run/work/start.odb
    if {[info exists env(RECOUP_DB)]} {
        set database $env(RECOUP_DB)
    }
    read_db $database
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    recoup::read_corner_libs $inputs $corner

    # Parasitics, constraints, then parasitics again, in the judge's order. An SDC can set its port
    # budgets from the layout's clock arrival, which needs the wires, and an SDC load reaches a net only
    # once its parasitics are read again.
    set spef $env(RECOUP_SPEF_DIR)/$corner.spef
    read_spef $spef
    foreach sdc [dict get $inputs modes $mode] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $spef

    # The SDC is read in the libraries' units (ns on IHP), and everything after it in ps and fF
    set_cmd_units -time ps -capacitance fF

    # Changes
    if {[info exists env(RECOUP_CHANGES)] && $env(RECOUP_CHANGES) ne ""} {
        set change_list [recoup::load_change_list $env(RECOUP_CHANGES)]
        set merges [recoup::apply_changes $change_list]
        file mkdir $snap/parts
        set merged [recoup::annotate_merges [recoup::spef_index $spef] $merges \
                        $snap/parts/merged_${mode}_$corner.spef]
        puts "recoup: applied [llength [dict get $change_list changes]] changes,\
              $merged merged nets annotated"
    }

    # Export
    if {[info exists env(RECOUP_NETLIST)] && $env(RECOUP_NETLIST)} {
        recoup::export_netlist $inputs $snap
    }
    if {[info exists env(RECOUP_CLOCK_NETS)] && $env(RECOUP_CLOCK_NETS)} {
        recoup::export_clock_nets $snap $mode
    }
    if {[info exists env(RECOUP_WIRES)] && $env(RECOUP_WIRES)} {
        recoup::export_wire_caps $snap $role
    }
    recoup::export_scene $snap $mode $corner $role
}

if {[catch {recoup::scene_main} message]} {
    if {$::errorCode ne "RECOUP"} {
        puts stderr $::errorInfo
    }
    puts stderr "recoup: error: $message"
    exit 1
}
exit 0
