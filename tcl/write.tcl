# Writes the result database, DEF and netlist without re-extracting

set here [file dirname [file normalize [info script]]]
foreach file {common.tcl spef.tcl edit.tcl} {
    source $here/$file
}

proc recoup::write_main {} {
    global env
    set inputs [recoup::read_inputs $env(RECOUP_RUN)/inputs.tcl]
    set out $env(RECOUP_OUT)
    read_db $env(RECOUP_DB)
    foreach lef [dict get $inputs target_lef] {
        catch {read_lef -library $lef}
    }
    recoup::read_corner_libs $inputs [recoup::corner_of_role $inputs typical]

    # Only same-footprint swaps reach this point, so the routed wires stay valid.
    if {[info exists env(RECOUP_CHANGES)]} {
        recoup::apply_changes [recoup::load_change_list $env(RECOUP_CHANGES)]
    }

    write_db $out/result.odb
    write_def $out/result.def
    write_verilog $out/netlist.v
}

if {[catch {recoup::write_main} message]} {
    puts stderr $::errorInfo
    puts stderr "recoup: error: $message"
    exit 1
}
exit 0
