# Power recovery, repair after it, and slack on global-route parasitics to judge a period

# Recovery runs here and not in the stage (RECOVER_POWER = 0 in config.mk). The stock recovery keeps a
# resize whenever the worst slack is unchanged, whatever it does to other endpoints. At 100% it made
# about 500 endpoints fail at 8.3 ns and the setup repair after it then stopped in the router. We take
# the largest of these percentages that leaves no endpoint failing that passed before, and record the
# figures at 100% beside it.
set fec_recover_percents {100 50 25 10 5}

# report_check_types serves for fanout, since sta::max_fanout_violation_count has crashed on our blocks
proc fec_grt_fanout_count {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -max_count 100000000 -no_line_splits
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc fec_grt_electrical {} {
    return [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [fec_grt_fanout_count]]
}

# Figures of one step. Leakage is the slow corner's, macros excluded (design_power gives total,
# sequential, combinational, clock, macro and pad, four figures each with leakage third).
# The flow sources this file inside a proc, so the table that the proc below fills is global.
set ::fec_grt_rows {}
proc fec_grt_step {step} {
    global fec_grt_rows
    set power [sta::design_power [sta::cmd_scene]]
    set figures [list wns [sta::format_time [sta::worst_slack_cmd max] 3] \
        tns [sta::format_time [sta::total_negative_slack_cmd max] 3] \
        failing [sta::endpoint_violation_count max] \
        leakage_w [format %.4e [expr {[lindex $power 2] - [lindex $power 18]}]]]
    puts "fec_grt $step $figures"
    lappend fec_grt_rows [list $step $figures]
    return $figures
}

# The incremental routes below allow congestion. After setup repair at 8.6 ns one tile above the SRAM
# pins held 21 wires for 20 tracks, and the stock call stopped the run (GRT-0116). The detailed router
# clears such an overflow.

# Endpoints failing setup, by pin name
proc fec_failing_endpoints {} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end slack] < 0} {
            lappend names [get_full_name [$path_end pin]]
        }
    }
    return [lsort -unique $names]
}

# An incremental route that stops in the router (GRT-0229, a usage counter that wrapped at 65,535 after
# a large repair) is replaced by a whole global route.
proc fec_route_changes {report} {
    if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
        puts "fec_grt incremental route failed ($message), routing the whole block again"
        global_route -allow_congestion -congestion_report_file $report
    }
    estimate_parasitics -global_routing
}

# Recovery
set fec_before [fec_grt_step before_recovery]
set fec_failing_before [fec_failing_endpoints]
write_db $::env(RESULTS_DIR)/5_1_grt_before_recovery.odb
set block [ord::get_db_block]
set fec_masters [dict create]
foreach inst [$block getInsts] {
    dict set fec_masters [$inst getName] [$inst getMaster]
}
set fec_instance_count [llength [$block getInsts]]

# Each percentage is tried on the same routes. A rejected one is undone by putting every resized cell
# back on its master, which leaves the placement and the routes as they were.
set fec_recover_percent 0
global_route -start_incremental
foreach percent $fec_recover_percents {
    repair_timing -verbose -recover_power $percent
    set figures [fec_grt_step recovery_$percent]
    set made [list]
    foreach name [fec_failing_endpoints] {
        if {$name ni $fec_failing_before} {
            lappend made $name
        }
    }
    puts "fec_grt recovery_$percent made [llength $made] endpoints fail: [lrange $made 0 9]"
    lappend ::fec_grt_rows [list recovery_${percent}_new [list failing [llength $made]]]
    if {[llength $made] == 0 && [dict get $figures wns] >= [dict get $fec_before wns]} {
        set fec_recover_percent $percent
        break
    }
    if {[llength [$block getInsts]] != $fec_instance_count} {
        error "post_grt: recovery at $percent% added or removed cells, so it cannot be undone"
    }
    set undone 0
    foreach inst [$block getInsts] {
        set master [dict get $fec_masters [$inst getName]]
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr undone
        }
    }
    puts "fec_grt recovery_$percent undone on $undone cells"
}
if {$fec_recover_percent == 0} {
    fec_grt_step recovery_off
}
detailed_placement
fec_route_changes $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set fec_recovered [fec_grt_step after_recovery]

# Setup repair where recovery made endpoints fail
set fec_setup_repaired 0
if {[dict get $fec_recovered failing] > [dict get $fec_before failing]} {
    global_route -start_incremental
    repair_timing_helper -setup
    detailed_placement
    fec_route_changes $::env(REPORTS_DIR)/congestion_post_recovery_setup.rpt
    set fec_setup_repaired 1
    fec_grt_step after_setup_repair
}

# Electrical repair
set fec_electrical_before [fec_grt_electrical]
set fec_electrical_repaired 0
if {[dict get $fec_electrical_before slew] > 0 || [dict get $fec_electrical_before capacitance] > 0
    || [dict get $fec_electrical_before fanout] > 0} {
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    fec_route_changes $::env(REPORTS_DIR)/congestion_post_recovery_repair.rpt
    set fec_electrical_repaired 1
    fec_grt_step after_electrical_repair
}
set fec_electrical_after [fec_grt_electrical]

# SRAM inputs: extra hold margin. Sign-off read the SRAM data inputs' hold at the fast corner 45 to 90 ps
# below this session's estimate on routed trials (-53 ps at 9.0 ns where global route read at least
# +36 ps), so their clock pins get 150 ps more hold uncertainty for one more hold repair, taken off again.
set fec_sram_clocks {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] {
    lappend fec_sram_clocks [get_pins -of_objects $cell -filter "name == A_CLK"]
}
if {![llength $fec_sram_clocks]} {
    error "post_grt: no SRAM clock pin found"
}
set_clock_uncertainty -hold 0.15 $fec_sram_clocks
puts "fec_grt sram_hold_before wns [sta::format_time [sta::worst_slack_cmd min] 3]"
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
fec_route_changes $::env(REPORTS_DIR)/congestion_post_sram_hold.rpt
puts "fec_grt sram_hold_after wns [sta::format_time [sta::worst_slack_cmd min] 3]"
unset_clock_uncertainty -hold $fec_sram_clocks
fec_grt_step after_sram_hold

set report [open $::env(REPORTS_DIR)/5_grt_slack.rpt w]
foreach {name value} [list setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
    hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
    puts $report "$name [sta::format_time $value 3]"
}
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
puts $report "recover_power_percent $fec_recover_percent"
foreach row $::fec_grt_rows {
    lassign $row step figures
    foreach {name value} $figures {
        puts $report "${step}_$name $value"
    }
}
puts $report "setup_repaired_after_recovery $fec_setup_repaired"
foreach {kind count} $fec_electrical_before {
    puts $report "${kind}_violations_after_recovery $count"
}
puts $report "repaired_after_recovery $fec_electrical_repaired"
foreach {kind count} $fec_electrical_after {
    puts $report "${kind}_violations $count"
}
close $report
