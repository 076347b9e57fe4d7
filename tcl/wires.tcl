# Wire signatures, held nets and their comparison with the start

# The raw signature is the wire's encoded stream. It is cheap and exact, but a
# router that writes the same shapes in another order changes it, so nets whose
# raw streams differ are compared again by their shapes.
proc recoup::raw_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set signature {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}

proc recoup::shape_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [$via getName] {*}$box]
            } else {
                lappend shapes [list wire [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }
    return [lsort -unique $shapes]
}

proc recoup::raw_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set signatures [$net getName] [recoup::raw_signature $net]
    }
    return $signatures
}

# Nets of the start whose wires differ in the block, or that are gone from it
proc recoup::changed_nets {start_block start_raw block} {
    set changed {}
    dict for {name raw} $start_raw {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend changed $name
            continue
        }
        if {[recoup::raw_signature $net] eq $raw} {
            continue
        }
        set start_net [$start_block findNet $name]
        if {[recoup::shape_signature $net] ne [recoup::shape_signature $start_net]} {
            lappend changed $name
        }
    }
    return $changed
}

# Clock nets of every mode, found by the timer, plus nets the database marks
# as clock. Every mode's SDC is read into a mode of its own.
proc recoup::clock_nets {inputs block} {
    set names [dict create]
    dict for {mode files} [dict get $inputs modes] {
        set_mode $mode
        foreach file $files {
            if {[catch {read_sdc $file} message]} {
                recoup::fail "cannot read SDC $file: $message"
            }
        }
        foreach net [sta::find_all_clk_nets] {
            dict set names [$net getName] 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set names [$net getName] 1
        }
    }
    return [dict keys $names]
}

# Dont-touch and clock nets as a dictionary of name and kind. Dont-touch wins
# where a net is both.
proc recoup::held_nets {inputs block clock_names} {
    set held [dict create]
    foreach name $clock_names {
        dict set held $name clock
    }
    set patterns [dict get $inputs dont_touch]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[$net isDoNotTouch]} {
            dict set held $name dont_touch
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set held $name dont_touch
                break
            }
        }
    }
    return $held
}

# Compare every held net with the start, write the table and return the nets
# that differ
proc recoup::compare_held {start_block block held path} {
    set handle [recoup::tsv_open $path {net kind same}]
    set differ {}
    foreach name [lsort [dict keys $held]] {
        set start_net [$start_block findNet $name]
        set net [$block findNet $name]
        if {$start_net eq "NULL" || $net eq "NULL"} {
            set same 0
        } elseif {[recoup::raw_signature $net] eq [recoup::raw_signature $start_net]} {
            set same 1
        } else {
            set same [expr {[recoup::shape_signature $net] eq [recoup::shape_signature $start_net]}]
        }
        if {!$same} {
            lappend differ $name
        }
        puts $handle [join [list $name [dict get $held $name] $same] \t]
    }
    recoup::tsv_close $handle $path
    return $differ
}
