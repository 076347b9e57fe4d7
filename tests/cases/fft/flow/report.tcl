# Figures of a finished run, one mode at one corner a session

set mode $::env(FFT_MODE)
set corner $::env(FFT_CORNER)
set out [open $::env(FFT_REPORT) w]

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc [file dirname $::env(FFT_SDC)]/$mode.sdc

proc figure {name value} {
    upvar out out
    puts $out "$name $value"
    puts "report: $name $value"
}

# Slack
foreach {kind side} {setup max hold min} {
    figure ${kind}_wns [sta::format_time [sta::worst_slack_cmd $side] 2]
    figure ${kind}_tns [sta::format_time [sta::total_negative_slack_cmd $side] 2]
    figure ${kind}_failing [sta::endpoint_violation_count $side]
}
figure max_slew_violations [sta::max_slew_violation_count]
figure max_cap_violations [sta::max_capacitance_violation_count]
# sta::max_fanout_violation_count crashes on this block, so the report is counted
sta::redirect_string_begin
report_check_types -max_fanout -violators -max_count 100000000 -no_line_splits
figure max_fanout_violations [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(FFT_REPORT).setup
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(FFT_REPORT).hold

if {$mode ne "func" || $corner ne "slow"} {
    figure complete 1
    close $out
    exit
}

# Borrowing through the latch array's negative latch row
set hold_row [get_pins -quiet *u_latch_array*u_hold/D]
if {[llength $hold_row]} {
    report_checks -path_delay max -through $hold_row -group_path_count 2 -format full_clock_expanded -digits 1 \
        > $::env(FFT_REPORT).borrow
    report_checks -path_delay max -through [get_pins *u_latch_array*u_hold/Q] -group_path_count 2 \
        -format full_clock_expanded -digits 1 >> $::env(FFT_REPORT).borrow
}

# Cells, area and threshold voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_count 0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
set array_cells 0
set array_firm 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {$type eq "CORE_SPACER" || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        incr flavour($tag)
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_(ff|latch)_array[./](g_word\[\d+\][./](g_bit\[\d+\][./]u_store|u_gate)|g_bit\[\d+\][./]u_hold)$} $name]} {
        incr array_cells
        if {[$inst getPlacementStatus] eq "FIRM"} {
            incr array_firm
        }
    }
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure macros $macro_count
foreach tag {L R SL} {
    figure vt_${tag}_pct [format %.1f [expr {100.0 * $flavour($tag) / $cells}]]
}
figure array_cells $array_cells

# Buffers by the step that inserted them, from the names the stock flow gives: hold repair (hold),
# port buffering (input, output), the clock tree (clkbuf, clkload) and the other repairs
array set buffers {hold 0 port 0 clock 0 repair 0 synthesis 0}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^hold[0-9]} $name]} {
        incr buffers(hold)
    } elseif {[regexp {^(input|output)[0-9]} $name]} {
        incr buffers(port)
    } elseif {[regexp {^(clkbuf|clkload)} $name]} {
        incr buffers(clock)
    } elseif {[regexp {^(place|rebuffer|load_slew|wire|max_cap|max_length|fanout|split|clone|gain|buffer)[0-9]} $name]} {
        incr buffers(repair)
    } else {
        incr buffers(synthesis)
    }
}
foreach kind {hold port clock repair synthesis} {
    figure buffers_$kind $buffers($kind)
}
figure array_cells_firm $array_firm

# Dont-touch must survive every stage
set held 0
foreach name {u_sync_core.u_stage0 u_sync_core.u_stage1 u_sync_ctrl.u_stage0 u_sync_ctrl.u_stage1
              u_sync_run.u_stage1
              u_clkmux.u_mux u_clkmux.u_inv u_clkdiv.u_flop u_clkdiv.u_buf} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
        error "report: $name is missing or has lost its dont-touch"
    }
    incr held
}
foreach name {u_sync_core.u_stage1/D u_sync_ctrl.u_stage1/D u_sync_run.u_stage1/D u_clkmux.u_inv/Y u_clkdiv.u_buf/A} {
    lassign [split $name /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
        error "report: the net on $name has lost its dont-touch"
    }
    incr held
}
figure dont_touch_held $held
if {$array_cells == 0 || $array_firm != $array_cells} {
    error "report: $array_firm of $array_cells array cells are FIRM"
}
figure complete 1
close $out
