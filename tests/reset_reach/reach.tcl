# Registers that the control reset reaches through a synchronizer's clear or preset arc

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "reach: $name is not set"
    }
    return $::env($name)
}

proc full_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return $names
}

set netlist [input REACH_NETLIST]
set top [input REACH_TOP]
set liberty_files [input REACH_LIBERTY]
set sdc_files [input REACH_SDC]
set out_file [input REACH_OUT]
set reset_port [input REACH_PORT]
set core_clock [input REACH_CORE_CLOCK]
set synchronizers [expr {[info exists ::env(REACH_SYNCHRONIZERS)] ? $::env(REACH_SYNCHRONIZERS) : ""}]
if {[llength $synchronizers] % 2} {
    error "reach: REACH_SYNCHRONIZERS must hold pairs of first and second stage, not '$synchronizers'"
}
foreach file [list $netlist {*}$liberty_files {*}$sdc_files] {
    if {![file readable $file]} {
        error "reach: no file $file"
    }
}

# OpenSTA leaves preset and clear arcs out by default, and then the control reset stops at the
# synchronizer pins. REACH_ARCS=0 exists only to show that the check fails without them.
set sta_preset_clear_arcs_enabled [expr {[info exists ::env(REACH_ARCS)] ? $::env(REACH_ARCS) : 1}]

# Design
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $netlist
link_design $top
set unmapped {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] in {"" NULL}} {
        lappend unmapped "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
if {[llength $unmapped]} {
    error "reach: [llength $unmapped] instances have no Liberty cell: [lrange $unmapped 0 9]"
}
foreach file $sdc_files {
    read_sdc $file
}
if {[llength [get_ports -quiet $reset_port]] != 1} {
    error "reach: $top has no port $reset_port"
}
if {[llength [get_clocks -quiet $core_clock]] != 1} {
    error "reach: the SDC defines no clock $core_clock"
}

# Clock domain of every register
array set clocks_of {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        lappend clocks_of([get_full_name $cell]) [get_name $clock]
    }
}
proc domain {register} {
    if {![info exists ::clocks_of($register)]} {
        return ""
    }
    set clocks [lsort -unique $::clocks_of($register)]
    return [expr {$::core_clock in $clocks ? $::core_clock : [join $clocks ,]}]
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}

# Named synchronizers: the first stage drives the second stage's D alone, both on the core clock
set first_stages {}
set faults {}
foreach {first second} $synchronizers {
    if {![llength [get_cells -quiet $first]] || ![llength [get_cells -quiet $second]]} {
        lappend faults "synchronizer $first, $second is not in the netlist"
        continue
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_cells $first] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend loads [get_full_name $load]
        }
        lappend loads {*}[full_names [get_ports -quiet -of_objects $net]]
    }
    if {$loads ne [list $second/D]} {
        lappend faults "synchronizer $first drives [join $loads {, }] and not $second/D alone"
    }
    foreach stage [list $first $second] {
        if {[domain $stage] ne $core_clock} {
            lappend faults "synchronizer stage $stage is on '[domain $stage]', not $core_clock"
        }
    }
    dict set first_stages $first 1
}

# Paths from the reset port. A path is searched for every endpoint, and a count at the limit
# means some were cut off.
set limit 1000000
set path_ends [find_timing_paths -from [get_ports $reset_port] -path_delay max -unconstrained \
    -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $path_ends] >= $limit} {
    error "reach: $limit paths from $reset_port, the search was cut off"
}

# Registers reached. Each path is followed from the port, and the last register whose preset or
# clear pin it passes to that register's output is the one it went through. A register reached at
# its own preset or clear pin straight from the port is listed as well.
set reached {}
set ports {}
set through_arcs 0
foreach path_end $path_ends {
    set pins [lreverse [[$path_end path] pins]]
    set through port
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        set next [lindex $pins [expr {$index + 1}]]
        if {[dict exists $async_pins [get_full_name $pin]] && ![$next is_top_level_port] &&
            [$pin instance] eq [$next instance]} {
            set through [get_full_name [$pin instance]]
        }
    }
    set end_pin [lindex $pins end]
    if {[$end_pin is_top_level_port]} {
        lappend ports [get_full_name $end_pin]
        continue
    }
    set register [get_full_name [$end_pin instance]]
    if {![dict exists $registers $register]} {
        lappend faults "[get_full_name $end_pin] is reached and is neither a register nor a port"
        continue
    }
    dict lappend reached $register [list [$end_pin port_name] $through]
    if {$through ne "port"} {
        incr through_arcs
    }
}
if {!$through_arcs} {
    error "reach: no register is reached from $reset_port through a clear or preset arc, so the arcs were not timed"
}

# Core registers other than the named first stages
set core_registers {}
foreach cell [all_registers -clock $core_clock -cells] {
    set name [get_full_name $cell]
    if {![dict exists $first_stages $name]} {
        lappend core_registers $cell
    }
}

# Verdicts
set rows {}
dict for {register ends} $reached {
    set clock [domain $register]
    set via [join [lsort -unique [lmap end $ends {
        expr {[lindex $end 1] eq "port" ? "[lindex $end 0] from the port" : "[lindex $end 0] through [lindex $end 1]"}
    }]] {, }]
    if {$clock eq ""} {
        set verdict "FAIL, no clock reaches it"
    } elseif {[dict exists $first_stages $register]} {
        set verdict "pass, first stage of a synchronizer"
    } elseif {$clock eq $core_clock} {
        set verdict "FAIL, core register"
    } else {
        set verdict pass
        if {[llength $core_registers]} {
            set fed {}
            foreach path_end [find_timing_paths -from [get_cells $register] -to $core_registers -path_delay max \
                -unconstrained -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint] {
                lappend fed [get_full_name [[$path_end pin] instance]]
            }
            set fed [lsort -unique $fed]
            if {[llength $fed]} {
                set verdict "FAIL, feeds [llength $fed] core registers ([lindex $fed 0] and others)"
                if {[llength $fed] == 1} {
                    set verdict "FAIL, feeds core register [lindex $fed 0]"
                }
            }
        }
    }
    lappend rows [list $register $clock $via $verdict]
}
set rows [lsort -index 0 $rows]

# Table
set header {register clock reached verdict}
set widths {}
foreach column {0 1 2} {
    lappend widths [tcl::mathfunc::max [string length [lindex $header $column]] \
        {*}[lmap row $rows {string length [lindex $row $column]}]]
}
set row_format [format "%%-%ds  %%-%ds  %%-%ds  %%s" {*}$widths]
set lines [list [format $row_format {*}$header]]
foreach row $rows {
    lappend lines [format $row_format {*}$row]
}
foreach port [lsort -unique $ports] {
    lappend lines "port $port is reached"
}
foreach fault $faults {
    lappend lines "FAIL, $fault"
}
set failed [expr {[llength [lsearch -all [lmap row $rows {lindex $row 3}] FAIL*]] + [llength $faults]}]
lappend lines "result [expr {$failed ? "fail, $failed" : "pass"}]"
set out [open $out_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
