# Load stage: read the block and check it against the netlist, Liberty and SDC

set here [file dirname [file normalize [info script]]]
foreach file {common.tcl spef.tcl antenna.tcl} {
    source $here/$file
}

proc recoup::liberty_cells {files} {
    set cells [dict create]
    if {[llength $files] == 0} {
        return $cells
    }
    set pattern {^\s*cell\s*\(\s*"?[^ ")]+}
    if {[catch {exec zgrep -h -o -E $pattern {*}$files} lines]} {
        recoup::fail "cannot read Liberty [lindex $files 0]: [lindex [split $lines \n] 0]"
    }
    foreach line [split $lines \n] {
        if {[regexp {\(\s*"?([^ ")]+)} $line -> name]} {
            dict set cells $name 1
        }
    }
    return $cells
}

proc recoup::lef_macros {files} {
    set macros {}
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                lappend macros $name
            }
        }
        close $handle
    }
    return $macros
}

proc recoup::signal_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Cells that a netlist written by the stock flow leaves out (write_verilog -remove_cells)
proc recoup::physical_only_master {master} {
    set type [$master getType]
    foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
        if {[string match $pattern $type]} {
            return 1
        }
    }
    return 0
}

# Masters that need timing views: macros and standard cells with logic pins
proc recoup::timed_master {master} {
    set type [$master getType]
    if {$type eq "BLOCK" || [string match BLOCK_* $type]} {
        return 1
    }
    return [expr {$type eq "CORE" && [recoup::signal_pin_count $master] >= 2}]
}

proc recoup::footprint {master units} {
    set text "[$master getWidth] [$master getHeight]"
    set site [$master getSite]
    append text " [expr {$site eq "NULL" ? "-" : [$site getName]}]"
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    append text " " [lsort -index 0 $pins]
    return [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
}

proc recoup::load_main {} {
    global env
    set inputs [recoup::read_inputs $env(RECOUP_INPUTS)]
    set out $env(RECOUP_OUT)
    file mkdir $out/work

    # Block
    if {[catch {recoup::read_block $inputs} message]} {
        set file [expr {[dict get $inputs odb] ne "" ? [dict get $inputs odb] : [dict get $inputs def]}]
        recoup::fail "cannot read $file: $message"
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        recoup::fail "no block in the database"
    }
    if {[$block getName] ne [dict get $inputs design]} {
        recoup::fail "database top is [$block getName], not [dict get $inputs design]"
    }
    set start_file [dict get $inputs odb]
    if {$start_file eq ""} {
        set start_file [dict get $inputs def]
        write_db $out/work/start.odb
    }
    set handle [open $out/start.txt w]
    puts $handle "[dict get $inputs design]\t[recoup::sha256 $start_file]"
    close $handle

    # Routing
    set unrouted 0
    set first ""
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$first eq ""} {
                set first [recoup::plain_name [$net getName]]
            }
        }
    }
    if {$unrouted > 0} {
        recoup::fail "database not detail routed: $unrouted unrouted signal nets (first $first)"
    }

    # Antenna violations of the start, the baseline of every reroute
    set antenna [recoup::antenna_violations $out/work/antenna.rpt]
    recoup::write_antenna $out/antenna.tsv $antenna
    if {$antenna eq "none"} {
        puts "recoup: antenna: the technology LEF has no antenna rules, nothing counted"
    } else {
        puts "recoup: antenna: [dict size $antenna] nets of the start break a rule"
    }

    # Liberty against the database and targets
    set used [dict create]
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[recoup::timed_master $master]} {
            dict set used [$master getName] 1
        }
    }
    set libs [recoup::tsv_open $out/libs.tsv {corner role file}]
    set corner_cells [dict create]
    dict for {corner info} [dict get $inputs corners] {
        set files [concat [dict get $info lib] [recoup::dict_get_or $inputs [list target_lib $corner] {}]]
        foreach file [lsort -unique $files] {
            puts $libs "$corner\t[dict get $info role]\t$file"
        }
        set cells [recoup::liberty_cells $files]
        dict set corner_cells $corner $cells
        foreach master [lsort [dict keys $used]] {
            if {![dict exists $cells $master]} {
                recoup::fail "Liberty missing a master of the database: $master, corner $corner"
            }
        }
    }
    recoup::tsv_close $libs $out/libs.tsv

    foreach master_name [recoup::lef_macros [dict get $inputs target_lef]] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || ![recoup::timed_master $master]} {
            continue
        }
        dict for {corner cells} $corner_cells {
            if {![dict exists $cells $master_name]} {
                recoup::fail "target master with no Liberty: $master_name (corner $corner)"
            }
        }
    }
    dict for {corner files} [dict get $inputs target_lib] {
        foreach cell [dict keys [recoup::liberty_cells $files]] {
            if {[$db findMaster $cell] eq "NULL"} {
                recoup::fail "target master with no LEF: $cell"
            }
        }
    }

    # Constraints
    set slow [recoup::corner_of_role $inputs slow]
    recoup::read_corner_libs $inputs $slow
    dict for {mode files} [dict get $inputs modes] {
        foreach sdc $files {
            if {[catch {read_sdc $sdc} message]} {
                recoup::fail "SDC fails to read: $sdc: $message"
            }
        }
    }

    # Footprints
    set units [$block getDbUnitsPerMicron]
    set masters [recoup::tsv_open $out/masters.tsv {master library width height footprint}]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            puts $masters [join [list [$master getName] [$lib getName] \
                [format %.4f [expr {double([$master getWidth]) / $units}]] \
                [format %.4f [expr {double([$master getHeight]) / $units}]] \
                [recoup::footprint $master $units]] \t]
        }
    }
    recoup::tsv_close $masters $out/masters.tsv

    # Connections for the netlist check
    set handle [open $out/work/netlist_db.txt w]
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[recoup::signal_pin_count $master] == 0} {
            continue
        }
        set name [recoup::plain_name [$instance getName]]
        set optional [recoup::physical_only_master $master]
        foreach iterm [$instance getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [recoup::plain_name [$net getName]]}]
            puts $handle "$name\t[$master getName]\t[$mterm getName]\t$net_name\t$optional"
        }
    }
    close $handle
}

if {[catch {recoup::load_main} message]} {
    if {$::errorCode ne "RECOUP"} {
        puts stderr $::errorInfo
    }
    puts stderr "recoup: error: $message"
    exit [expr {$::errorCode eq "RECOUP" ? 2 : 1}]
}
exit 0
