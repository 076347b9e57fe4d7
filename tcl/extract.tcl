# Extract every corner of a written database as the judge does

set recoup_dir [file dirname [file normalize [info script]]]
source $recoup_dir/common.tcl

proc recoup::input_error {message} {
    return -code error -errorcode RECOUP_INPUT $message
}

# Kit table
proc recoup::read_kits {path} {
    if {![file readable $path]} {
        recoup::fail "cannot read kit table $path"
    }
    set kits [dict create technology {} capacitance {} cut {}]
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        regsub {#.*$} $line {} line
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            technology {
                if {[llength $fields] != 3} {
                    close $handle
                    recoup::fail "$path, line $number: technology takes a kit and a name pattern"
                }
                dict set kits technology [lindex $fields 1] [lindex $fields 2]
            }
            capacitance - cut {
                lassign $fields kind kit key value
                if {[llength $fields] != 4 || ![string is double -strict $value] || $value < 0} {
                    close $handle
                    recoup::fail "$path, line $number: $kind takes a kit, a name and a number"
                }
                dict set kits $kind $kit $key $value
            }
            default {
                close $handle
                recoup::fail "$path, line $number: unknown entry [lindex $fields 0]"
            }
        }
    }
    close $handle
    return $kits
}

proc recoup::kit_of {kits technology} {
    dict for {kit pattern} [dict get $kits technology] {
        if {[string match $pattern $technology]} {
            return $kit
        }
    }
    recoup::input_error "technology $technology belongs to no kit that recoup knows\
                         ([join [dict keys [dict get $kits technology]] {, }])"
}

# Copies a nominal SPEF with its capacitance unit scaled, as the judge does,
# so every capacitance of the file, coupling included, scales alike.
proc recoup::write_scaled_spef {nominal path scale} {
    set source [open $nominal]
    set target [open $path.tmp w]
    fconfigure $source -translation binary
    fconfigure $target -translation binary
    set found 0
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set found [expr {$line eq "*C_UNIT 1 PF" ? 1 : -1}]
            puts $target "*C_UNIT $scale PF"
            break
        }
        if {[string match {\*D_NET *} $line]} {
            break
        }
        puts $target $line
    }
    if {$found != 1} {
        close $source
        close $target
        file delete $path.tmp
        recoup::fail "extraction wrote [expr {$found ? {a C_UNIT other than 1 PF} : {no C_UNIT}}] in $nominal"
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $path.tmp $path
}

proc recoup::extract {out} {
    set inputs [recoup::read_inputs $::env(RECOUP_INPUTS)]
    set kits [recoup::read_kits [file dirname $::recoup_dir]/etc/recoup.kits]
    set odb [file normalize $::env(RECOUP_ODB)]
    if {![file readable $odb]} {
        recoup::fail "cannot read database $odb"
    }
    read_db $odb
    set tech [ord::get_db_tech]
    set kit [recoup::kit_of $kits [$tech getName]]
    utl::report "recoup: technology [$tech getName] is kit $kit"

    # Layer resistances of every corner: the database's, the kit's cuts, then
    # the corner's own layer_rc lines
    set kit_cuts [recoup::dict_get_or $kits [list cut $kit] {}]
    set held [dict create]
    foreach layer [concat [dict keys $kit_cuts] [lmap entry [dict get $inputs layer_rc] {lindex $entry 1}]] {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            recoup::input_error "layer $layer of the kit table or layer_rc is not in technology [$tech getName]"
        }
        dict set held $layer [$tech_layer getResistance]
    }

    # Corners sharing rules and resistances share one extraction
    set done [dict create]
    dict for {corner rules} [dict get $inputs rcx] {
        if {![dict exists $inputs corners $corner]} {
            recoup::input_error "rcx names corner $corner, which no corner line gives"
        }
        set role [dict get $inputs corners $corner role]
        if {![dict exists $kits capacitance $kit $role]} {
            recoup::fail "kit table has no capacitance for $kit at a $role corner"
        }
        set scale [dict get $kits capacitance $kit $role]

        set resistances [dict merge $held $kit_cuts]
        foreach entry [dict get $inputs layer_rc] {
            lassign $entry name layer resistance
            if {$name eq $corner} {
                dict set resistances $layer $resistance
            }
        }
        set key [list $rules [lsort -stride 2 -index 0 $resistances]]
        if {[dict exists $done $key]} {
            utl::report "recoup: $corner shares the extraction of [dict get $done $key]"
        } else {
            dict for {layer resistance} $resistances {
                [$tech findLayer $layer] setResistance $resistance
            }
            define_process_corner -ext_model_index 0 $corner
            extract_parasitics -ext_model_file $rules
            write_spef $out/$corner.spef.nominal
            dict set done $key $corner
        }
        recoup::write_scaled_spef $out/[dict get $done $key].spef.nominal $out/$corner.spef $scale
        utl::report "recoup: $corner ($role) capacitance scaled by $scale"
    }
    foreach corner [dict values $done] {
        file delete $out/$corner.spef.nominal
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
if {[catch {recoup::extract $out} message options]} {
    recoup::error_line $message
    exit [expr {[dict get $options -errorcode] eq "RECOUP_INPUT" ? 2 : 1}]
}
puts "recoup: extraction took [expr {[clock seconds] - $started}] s"
exit 0
