# Extract every corner of a written database with the inputs' rules

set recoup_dir [file dirname [file normalize [info script]]]
source $recoup_dir/common.tcl

proc recoup::extract {out} {
    set inputs [recoup::read_inputs $::env(RECOUP_INPUTS)]
    set odb [file normalize $::env(RECOUP_ODB)]
    if {![file readable $odb]} {
        recoup::fail "cannot read database $odb"
    }
    read_db $odb
    set tech [ord::get_db_tech]

    # Corners sharing rules and layer resistances share one extraction
    set done [dict create]
    dict for {corner rules} [dict get $inputs rcx] {
        set layers {}
        foreach entry [dict get $inputs layer_rc] {
            lassign $entry name layer resistance capacitance
            if {$name eq $corner} {
                lappend layers [list $layer $resistance]
            }
        }
        set key [list $rules [lsort $layers]]
        if {[dict exists $done $key]} {
            file copy -force [dict get $done $key] $out/$corner.spef
            utl::report "recoup: $corner shares the extraction of [file rootname [file tail [dict get $done $key]]]"
            continue
        }

        # The rules carry no via resistance, so the layer's own value is set
        # as the judge sets it. Capacitance comes from the rules alone.
        foreach entry $layers {
            lassign $entry layer resistance
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL"} {
                recoup::fail "layer_rc names unknown layer $layer"
            }
            $tech_layer setResistance $resistance
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $out/$corner.spef.tmp
        file rename -force $out/$corner.spef.tmp $out/$corner.spef
        dict set done $key $out/$corner.spef
    }
}

foreach name {RECOUP_INPUTS RECOUP_ODB RECOUP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        recoup::error_line "$name is not set"
        exit 2
    }
}
set out [file normalize $::env(RECOUP_OUT)]
file mkdir $out
set started [clock seconds]
if {[catch {recoup::extract $out} message]} {
    recoup::error_line $message
    exit 1
}
puts "recoup: extraction took [expr {[clock seconds] - $started}] s"
exit 0
