# Structure and timing of the development block for the greedy fixture, one corner a session

set here [file dirname [file normalize [info script]]]
source $here/../../tcl/common.tcl

set inputs [recoup::read_inputs $::env(GREEDY_TEST_INPUTS)]
set corner $::env(GREEDY_TEST_CORNER)
set out $::env(GREEDY_TEST_OUT)
file mkdir $out/paths

recoup::read_corner_libs $inputs $corner
read_db [dict get $inputs odb]
set block [ord::get_db_block]
set db [ord::get_db]
set_cmd_units -time ps -capacitance fF

proc cell_kind {master} {
    set name [$master getName]
    if {[$master getType] ne "CORE"} {
        return physical
    }
    switch -glob -- $name {
        BUF* { return buffer }
        INV* { return inverter }
        DFF* - DHL* - DLL* - ICG* - SDF* { return register }
        TAP* - FILL* - DECAP* - TIE* { return physical }
    }
    return comb
}

proc signal_iterms {inst direction} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm getIoType] eq $direction} {
            lappend result $iterm
        }
    }
    return $result
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The next weaker drive of the same family and flavour (INVx3 to INVx2), or nothing
proc smaller_master {name} {
    if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_.*)$} $name -> head drive tail flavour]} {
        return ""
    }
    for {set size [expr {$drive - 1}]} {$size >= 1} {incr size -1} {
        foreach suffix [list $tail ""] {
            set candidate $head$size$suffix$flavour
            if {[[ord::get_db] findMaster $candidate] ne "NULL"
                && [get_lib_cells -quiet */$candidate] ne ""} {
                return $candidate
            }
        }
    }
    return ""
}

# Database names may carry the escapes already
proc sta_net {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        set net [get_nets -quiet [recoup::escape_name $name]]
    }
    return $net
}

proc sta_pin {inst_name pin_name} {
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [recoup::escape_name $inst_name]/$pin_name]
    }
    return $pin
}

proc flavour_master {name flavour} {
    return [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavour]
}

# Clock nets by their tree: the nets from the clock ports through buffers and inverters
set clock_nets [dict create]
set front {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $::env(GREEDY_TEST_CLOCK_PORT)} {
        lappend front [$bterm getNet]
    }
}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        if {[dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[cell_kind [$inst getMaster]] in {buffer inverter}} {
                foreach output [signal_iterms $inst OUTPUT] {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}

# The longest chain of buffers that each drive the next one alone
proc buffer_next {inst} {
    set outputs [signal_iterms $inst OUTPUT]
    if {[llength $outputs] != 1} {
        return ""
    }
    set net [[lindex $outputs 0] getNet]
    if {[llength [$net getBTerms]] > 0 || [load_count $net] != 1} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_kind [[$iterm getInst] getMaster]] eq "buffer"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc plain_buffer {inst} {
    global clock_nets
    if {[cell_kind [$inst getMaster]] ne "buffer"} {
        return 0
    }
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [dict exists $clock_nets [$net getName]]} {
            return 0
        }
    }
    return 1
}

set chain {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![plain_buffer $inst]} {
        continue
    }
    set candidate [list $inst]
    set next [buffer_next $inst]
    while {$next ne "" && [plain_buffer $next] && [lsearch $candidate $next] < 0} {
        lappend candidate $next
        set next [buffer_next $next]
    }
    if {[llength $candidate] > [llength $chain]} {
        set chain $candidate
    }
}

# Every chain buffer but the middle one takes the RVT flavour, the middle one SLVT, so the
# middle one leaks most and sits where neither the netlist order nor the path order reaches first
set middle [expr {[llength $chain] / 2}]
set index 0
foreach inst $chain {
    set flavour [expr {$index == $middle ? "SL" : "R"}]
    set target [flavour_master [[$inst getMaster] getName] $flavour]
    if {[$db findMaster $target] eq "NULL" || ![$inst swapMaster [$db findMaster $target]]} {
        error "cannot swap [$inst getName] to $target"
    }
    incr index
}

# Parasitics, then the constraints, then the parasitics again, as the scene sessions read them
set spef $::env(GREEDY_TEST_SPEF_DIR)/$corner.spef
read_spef $spef
read_sdc $::env(GREEDY_TEST_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Cells and nets
set handle [open $out/cells.tsv w]
puts $handle "instance\tmaster\tkind\tstatus\tinputs\toutputs\tsmaller"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "physical"} {
        continue
    }
    set inputs_nets [lmap iterm [signal_iterms $inst INPUT] {[$iterm getNet] getName}]
    set output_nets [lmap iterm [signal_iterms $inst OUTPUT] {[$iterm getNet] getName}]
    set smaller [expr {$kind in {comb inverter buffer} ? [smaller_master [$master getName]] : ""}]
    puts $handle [join [list [$inst getName] [$master getName] $kind [$inst getPlacementStatus] \
                            [join $inputs_nets ,] [join $output_nets ,] [expr {$smaller eq "" ? "-" : $smaller}]] \t]
}
close $handle

set handle [open $out/nets.tsv w]
puts $handle "net\tdriver\tloads\tport\tclock\tcap_ff\tmax_slew_ps"
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set driver -
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set sta_net [sta_net $name]
    set cap 0.0
    set slew 0.0
    if {$sta_net ne ""} {
        sta::redirect_string_begin
        report_net -digits 4 [get_full_name $sta_net]
        set report [sta::redirect_string_end]
        if {[regexp {Total capacitance:\s+([0-9.]+)-([0-9.]+)} $report -> low high]} {
            set cap $high
        } elseif {[regexp {Total capacitance:\s+([0-9.]+)} $report -> high]} {
            set cap $high
        }
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[get_property $pin direction] eq "input"} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
    }
    puts $handle [join [list $name $driver [load_count $net] [expr {[llength [$net getBTerms]] > 0}] \
                            [dict exists $clock_nets $name] $cap $slew] \t]
}
close $handle

set handle [open $out/chain.tsv w]
puts $handle "instance\tmaster"
foreach inst $chain {
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle

# Paths: the worst path of each side through a cell to its endpoint, as a bound through the
# buffer's input net would time it, and the endpoint's worst path of all, which a clock
# uncertainty at its register would time
proc report_json {path args} {
    sta::redirect_file_begin $path
    report_checks {*}$args -format json -digits 4
    sta::redirect_file_end
}

proc endpoint_of {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} {
        return ""
    }
    return [[lindex $ends 0] pin]
}

set handle [open $out/paths.tsv w]
puts $handle "instance\tside\tthrough\tendpoint\tfile"
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    set name [$inst getName]
    if {$kind eq "buffer" && [plain_buffer $inst]} {
        set input [lindex [signal_iterms $inst INPUT] 0]
        set pin [sta_pin $name [[$input getMTerm] getName]]
        set net [sta_net [[$input getNet] getName]]
        foreach side {min max} {
            set end [endpoint_of -through $pin -path_delay $side]
            if {$end eq "" || [get_property $end direction] ne "input"} {
                continue
            }
            set file $out/paths/[incr serial].json
            report_json $file -through $net -to $end -path_delay $side
            puts $handle [join [list $name $side [[$input getNet] getName] [get_full_name $end] $file] \t]
            set file $out/paths/[incr serial].json
            report_json $file -to $end -path_delay $side
            puts $handle [join [list $name ${side}_to - [get_full_name $end] $file] \t]
        }
    } elseif {$kind in {comb inverter} && [smaller_master [[$inst getMaster] getName]] ne ""} {
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        if {$output eq ""} {
            continue
        }
        set pin [sta_pin $name [[$output getMTerm] getName]]
        set end [endpoint_of -through $pin -path_delay max]
        if {$end eq "" || [get_property $end direction] ne "input"} {
            continue
        }
        set file $out/paths/[incr serial].json
        report_json $file -to $end -path_delay max
        puts $handle [join [list $name max_to - [get_full_name $end] $file] \t]
    }
}
close $handle

# Load slews of every sizable driver, as it is and one size down
set handle [open $out/slews.tsv w]
puts $handle "instance\tmaster\tsmaller\tslew_ps\tsmaller_slew_ps"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ni {comb inverter}} {
        continue
    }
    set smaller [smaller_master [$master getName]]
    set output [lindex [signal_iterms $inst OUTPUT] 0]
    if {$smaller eq "" || $output eq ""} {
        continue
    }
    set net [sta_net [[$output getNet] getName]]
    set slews {}
    foreach target [list $master [$db findMaster $smaller]] {
        $inst swapMaster $target
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        lappend slews $worst
    }
    $inst swapMaster $master
    puts $handle [join [list [$inst getName] [$master getName] $smaller {*}$slews] \t]
}
close $handle
puts "measure: done"
