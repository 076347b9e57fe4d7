# Clock and dont-touch net wires of a result against its start

# The timer names nets plainly; the database keeps brackets escaped
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
    }
    return $net
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    puts "Error: wires: $name is not set"
    exit 2
}

proc load {path} {
    if {![file readable $path]} {
        error "wires: cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Every segment and via of the net's wire, by geometry, so that the order in which the wire was
# written does not matter.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $iterator begin $wire
    set shapes {}
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                set what "wire [[$shape getTechLayer] getName]"
            } elseif {[$shape getTechVia] ne "NULL"} {
                set what "via [[$shape getTechVia] getName]"
            } else {
                set what "via [[$shape getVia] getName]"
            }
            lappend shapes "$what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    return [lsort $shapes]
}

set start [load [setting WIRES_START]]
set result [load [setting WIRES_RESULT]]

# Nets to compare
set kinds [dict create]
set path [setting WIRES_CLOCK_NETS]
set handle [open $path]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        dict set kinds $name clock
    }
}
close $handle
set patterns [setting WIRES_DONT_TOUCH " "]
foreach net [$start getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" && ![dict exists $kinds $name]} {
        dict set kinds $name clock
    }
    if {[$net isDoNotTouch]} {
        dict set kinds $name dont_touch
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            dict set kinds $name dont_touch
        }
    }
}

set out [setting WIRES_OUT]
set handle [open $out.part w]
puts $handle "# recoup wires 1"
puts $handle [join {net kind status detail} \t]
set compared 0
set changed 0
dict for {name kind} $kinds {
    set before [find_net $start $name]
    set after [find_net $result $name]
    if {$before eq "NULL"} {
        error "wires: $name is not a net of the start"
    }
    set old [wire_shapes $before]
    if {[llength $old] == 0} {
        error "wires: $kind net $name has no wire in the start"
    }
    incr compared
    if {$after eq "NULL"} {
        set status differs
        set detail "no such net in the result"
    } else {
        set new [wire_shapes $after]
        set status same
        set detail "[llength $old] shapes"
        if {$old ne $new} {
            set status differs
            set lost [lmap shape $old {expr {$shape in $new ? [continue] : $shape}}]
            set added [lmap shape $new {expr {$shape in $old ? [continue] : $shape}}]
            set detail "[llength $old] shapes at start, [llength $new] now, [llength $lost] lost\
                ([lindex $lost 0]), [llength $added] added ([lindex $added 0])"
        }
    }
    if {$status eq "differs"} {
        incr changed
    }
    puts $handle [join [list $name $kind $status $detail] \t]
}
puts $handle "# end"
close $handle
file rename -force $out.part $out
puts "wires: $compared nets compared, $changed differ"
