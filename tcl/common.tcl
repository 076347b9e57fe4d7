# Inputs, settings and small helpers shared by every recoup session

namespace eval recoup {
    variable settings_defaults {
        setup_guard_ps 10
        hold_guard_ps 10
        model_tolerance_ps 3
        start_tolerance_ps 1
        spef_tolerance_pct 25
        spef_mismatch_pct 1
        probe_nets 200
        probe_percentile 99
        max_passes 3
        max_reroutes 2
        scene_jobs 4
        threads 4
        remove_buffers 1
        resize 1
        vt_swap 1
        electrical_guard_pct 25
    }
}

proc recoup::fail {message} {
    return -code error -errorcode RECOUP $message
}

# OpenROAD sends the Tcl stderr channel to stdout, so the error line is
# written to the process's own stderr file instead
proc recoup::error_line {message} {
    set handle [open /dev/stderr w]
    puts $handle "recoup: error: $message"
    close $handle
}

# Inputs file

proc recoup::read_inputs {path} {
    if {![file readable $path]} {
        recoup::fail "cannot read inputs file $path"
    }
    set base [file dirname [file normalize $path]]
    set interp [interp create -safe]
    set ::recoup::inputs [dict create design "" odb "" def "" lef {} netlist "" \
        modes {} corners {} rcx {} layer_rc {} spef {} target_lef {} target_lib {} \
        dont_use {} dont_touch {} keep_placement {} site "" base $base]

    foreach command {design odb def lef netlist mode corner rcx layer_rc spef
                     target_lef target_lib dont_use dont_touch keep_placement site} {
        interp alias $interp $command {} recoup::input_command $command $base
    }

    set handle [open $path]
    set number 0
    set command ""
    set start 0
    while {[gets $handle line] >= 0} {
        incr number
        if {$command eq ""} {
            set start $number
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[catch {$interp eval $command} message]} {
            close $handle
            interp delete $interp
            recoup::fail "$path, line $start: $message"
        }
        set command ""
    }
    close $handle
    if {[string trim $command] ne ""} {
        interp delete $interp
        recoup::fail "$path, line $start: unfinished command"
    }
    interp delete $interp

    set inputs $::recoup::inputs
    recoup::check_inputs $path $inputs
    return $inputs
}

proc recoup::resolve {base file} {
    set full [file normalize [file join $base $file]]
    if {![file readable $full]} {
        recoup::fail "missing or unreadable file $full"
    }
    return $full
}

proc recoup::input_command {command base args} {
    upvar #0 ::recoup::inputs inputs
    set once {design odb def netlist site}
    if {$command in $once} {
        if {[llength $args] != 1} {
            error "$command takes one argument"
        }
        if {[dict get $inputs $command] ne ""} {
            error "$command given twice"
        }
        set value [lindex $args 0]
        if {$command in {odb def netlist}} {
            set value [recoup::resolve $base $value]
        }
        dict set inputs $command $value
        return
    }

    switch -- $command {
        lef - target_lef {
            foreach file $args {
                dict lappend inputs $command [recoup::resolve $base $file]
            }
        }
        mode {
            if {[llength $args] < 2} {
                error "mode takes a name and at least one SDC file"
            }
            set name [lindex $args 0]
            if {[dict exists $inputs modes $name]} {
                error "mode $name given twice"
            }
            set files {}
            foreach file [lrange $args 1 end] {
                lappend files [recoup::resolve $base $file]
            }
            dict set inputs modes $name $files
        }
        corner {
            if {[llength $args] < 3} {
                error "corner takes a name, a role and at least one Liberty file"
            }
            lassign $args name role
            if {$role ni {slow typical fast}} {
                error "corner $name: role must be slow, typical or fast, not $role"
            }
            if {[dict exists $inputs corners $name]} {
                error "corner $name given twice"
            }
            set files {}
            foreach file [lrange $args 2 end] {
                lappend files [recoup::resolve $base $file]
            }
            dict set inputs corners $name [dict create role $role lib $files]
        }
        rcx - spef {
            if {[llength $args] != 2} {
                error "$command takes a corner and a file"
            }
            lassign $args corner file
            if {[dict exists $inputs $command $corner]} {
                error "$command for corner $corner given twice"
            }
            dict set inputs $command $corner [recoup::resolve $base $file]
        }
        layer_rc {
            if {[llength $args] != 4} {
                error "layer_rc takes a corner, a layer, a resistance and a capacitance"
            }
            lassign $args corner layer resistance capacitance
            dict lappend inputs layer_rc [list $corner $layer $resistance $capacitance]
        }
        target_lib {
            if {[llength $args] < 2} {
                error "target_lib takes a corner and at least one Liberty file"
            }
            set corner [lindex $args 0]
            foreach file [lrange $args 1 end] {
                dict set inputs target_lib $corner \
                    [concat [recoup::dict_get_or $inputs [list target_lib $corner] {}] \
                         [list [recoup::resolve $base $file]]]
            }
        }
        dont_use - dont_touch - keep_placement {
            foreach pattern $args {
                dict lappend inputs $command $pattern
            }
        }
    }
}

proc recoup::dict_get_or {dictionary keys default} {
    if {[dict exists $dictionary {*}$keys]} {
        return [dict get $dictionary {*}$keys]
    }
    return $default
}

proc recoup::check_inputs {path inputs} {
    if {[dict get $inputs design] eq ""} {
        recoup::fail "$path: no design given"
    }
    set odb [dict get $inputs odb]
    set def [dict get $inputs def]
    if {($odb eq "") == ($def eq "")} {
        recoup::fail "$path: give exactly one of odb and def"
    }
    if {$def ne "" && [llength [dict get $inputs lef]] == 0} {
        recoup::fail "$path: def needs the technology and cell LEF files"
    }
    if {[dict get $inputs netlist] eq ""} {
        recoup::fail "$path: no netlist given"
    }
    if {[dict size [dict get $inputs modes]] == 0} {
        recoup::fail "$path: no mode given"
    }
    foreach role {slow typical fast} {
        set count 0
        dict for {name corner} [dict get $inputs corners] {
            if {[dict get $corner role] eq $role} {
                incr count
            }
        }
        if {$count != 1} {
            recoup::fail "$path: need exactly one corner of role $role, found $count"
        }
    }
    dict for {name corner} [dict get $inputs corners] {
        if {[dict get $corner role] ne "typical" && ![dict exists $inputs rcx $name]} {
            recoup::fail "$path: corner $name has no extraction rules (rcx)"
        }
    }
}

# Settings file

proc recoup::read_settings {path} {
    variable settings_defaults
    set settings $settings_defaults
    if {![file readable $path]} {
        recoup::fail "cannot read settings file $path"
    }
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        regsub {#.*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 2} {
            close $handle
            recoup::fail "$path, line $number: expected a name and a value"
        }
        lassign $line name value
        if {![dict exists $settings_defaults $name]} {
            close $handle
            recoup::fail "$path, line $number: unknown setting $name"
        }
        if {![string is double -strict $value]} {
            close $handle
            recoup::fail "$path, line $number: $name needs a number"
        }
        dict set settings $name $value
    }
    close $handle
    return $settings
}

# Change lists

# Checks the format and every line's shape. Errors name the file, or the label
# given, and the line.
proc recoup::load_change_list {path {label ""}} {
    if {![file readable $path]} {
        recoup::fail "missing or unreadable file $path"
    }
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set where [expr {$label eq "" ? "$path, line" : "$label line"}]

    if {[string trim [lindex $lines 0]] ne "# recoup change list 1"} {
        recoup::fail "$where 1: not a recoup change list"
    }
    if {![regexp {^# start (\S+) ([0-9a-f]{64})$} [string trim [lindex $lines 1]] -> design checksum]} {
        recoup::fail "$where 2: expected # start DESIGN SHA256"
    }

    set changes {}
    set seen [dict create]
    set number 2
    foreach line [lrange $lines 2 end] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        switch -- $kind {
            swap - size {
                if {[llength $fields] != 4} {
                    recoup::fail "$where $number: $kind takes an instance, the old and the new master"
                }
            }
            remove {
                if {[llength $fields] != 3} {
                    recoup::fail "$where $number: remove takes an instance and its master"
                }
            }
            default {
                recoup::fail "$where $number: unknown change $kind"
            }
        }
        set instance [lindex $fields 1]
        if {[dict exists $seen $instance]} {
            recoup::fail "$where $number: $instance appears twice"
        }
        dict set seen $instance 1
        lappend changes [list $number {*}$fields]
    }
    return [dict create design $design checksum $checksum changes $changes path $path]
}

# Corners and scenes

proc recoup::corner_of_role {inputs role} {
    dict for {name corner} [dict get $inputs corners] {
        if {[dict get $corner role] eq $role} {
            return $name
        }
    }
    recoup::fail "no corner of role $role"
}

proc recoup::scenes {inputs} {
    set scenes {}
    foreach mode [dict keys [dict get $inputs modes]] {
        foreach role {slow fast} {
            set corner [recoup::corner_of_role $inputs $role]
            lappend scenes [list $mode $corner $role]
        }
    }
    return $scenes
}

# Database and libraries

proc recoup::read_block {inputs} {
    set odb [dict get $inputs odb]
    if {$odb ne ""} {
        read_db $odb
    } else {
        foreach lef [dict get $inputs lef] {
            read_lef $lef
        }
        read_def [dict get $inputs def]
    }
    foreach lef [dict get $inputs target_lef] {
        if {[catch {read_lef -library $lef} message]} {
            # a library already read from the database is not an error
            if {![string match "*already*" $message]} {
                recoup::fail "cannot read target LEF $lef: $message"
            }
        }
    }
}

proc recoup::read_corner_libs {inputs corner} {
    set files [dict get $inputs corners $corner lib]
    set files [concat $files [recoup::dict_get_or $inputs [list target_lib $corner] {}]]
    foreach file [lsort -unique $files] {
        read_liberty $file
    }
}

proc recoup::sha256 {path} {
    set result [exec sha256sum $path]
    return [lindex $result 0]
}

# Tab-separated files

proc recoup::tsv_open {path columns} {
    set handle [open $path.tmp w]
    fconfigure $handle -buffering full -buffersize 1048576
    puts $handle "# recoup snapshot 1 [file tail $path]"
    puts $handle [join $columns \t]
    return $handle
}

proc recoup::tsv_close {handle path} {
    close $handle
    file rename -force $path.tmp $path
}

# Name lookups that accept the plain names used in every recoup file

proc recoup::find_instance {block name} {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [recoup::escape_name $name]]
    }
    return $instance
}

proc recoup::escape_name {name} {
    return [regsub -all {([][])} $name {\\\1}]
}
