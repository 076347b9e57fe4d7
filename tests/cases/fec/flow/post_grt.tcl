# Power recovery, repair after it, and slack on global-route parasitics to judge a period

# Recovery runs here and not in the stage (RECOVER_POWER = 0 in config.mk). The stock recovery keeps a
# resize whenever the worst slack is unchanged, whatever it does to other endpoints, so we run the same
# command, then repair setup with the stage's own settings wherever it made an endpoint fail. Recovery
# also downsizes after the stage's last repair_design, and nothing in the stock flow checks the slews
# and loads it leaves, so the electrical limits are repaired last.
set fec_recover_percent 100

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
# pins held 21 wires for 20 tracks, and the stock call stopped the run (GRT-0116); the detailed router
# clears such an overflow.

# Recovery
set fec_before [fec_grt_step before_recovery]
write_db $::env(RESULTS_DIR)/5_1_grt_before_recovery.odb
global_route -start_incremental
repair_timing -verbose -recover_power $fec_recover_percent
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
estimate_parasitics -global_routing
set fec_recovered [fec_grt_step after_recovery]

# Setup repair where recovery made endpoints fail
set fec_setup_repaired 0
if {[dict get $fec_recovered failing] > [dict get $fec_before failing]} {
    global_route -start_incremental
    repair_timing_helper -setup
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery_setup.rpt
    estimate_parasitics -global_routing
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
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery_repair.rpt
    estimate_parasitics -global_routing
    set fec_electrical_repaired 1
    fec_grt_step after_electrical_repair
}
set fec_electrical_after [fec_grt_electrical]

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
