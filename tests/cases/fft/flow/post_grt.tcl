# Power recovery, electrical repair after it, and slack on global-route parasitics to judge a period
# before detailed routing.
#
# Recovery runs here and not in the stage (RECOVER_POWER = 0 in config.mk). The stock recovery keeps
# a resize whenever the worst slack is unchanged, whatever it does to other endpoints, so on a block
# whose worst slack is negative it took setup TNS from -0.48 to -81.9 ns for 0.9% less leakage.
# We run the same command, then repair setup with the stage's own settings wherever it made an
# endpoint fail. Recovery also downsizes after the stage's last repair_design, and nothing in the
# stock flow checks the slews and loads it leaves, so the electrical limits are repaired last.

set fft_recover_percent 100

proc fft_grt_timing {} {
    return [list wns [sta::format_time [sta::worst_slack_cmd max] 2] \
        tns [sta::format_time [sta::total_negative_slack_cmd max] 2] \
        failing [sta::endpoint_violation_count max]]
}

# report_check_types serves for fanout, since sta::max_fanout_violation_count crashes (signal 11 in
# CheckFanouts::check) on this block.
proc fft_grt_fanout_count {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -max_count 100000000 -no_line_splits
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc fft_grt_electrical {} {
    return [list slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [fft_grt_fanout_count]]
}

# Standard-cell leakage at the slow corner: the design's, less the macros' (design_power gives total,
# sequential, combinational, clock, macro and pad, four figures each with leakage third).
proc fft_grt_leakage {} {
    set power [sta::design_power [sta::cmd_scene]]
    return [format %.4e [expr {[lindex $power 2] - [lindex $power 18]}]]
}

# An incremental route that stops in the router (GRT-0228, an edge usage that wrapped at 65,535 after a
# large repair, seen on the netlist drop) is replaced by a whole global route.
proc fft_route_changes {report} {
    if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
        puts "fft_grt incremental route failed ($message), routing the whole block again"
        global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    estimate_parasitics -global_routing
}

set fft_grt_rows {}
proc fft_grt_step {step} {
    upvar fft_grt_rows rows
    set figures [concat [fft_grt_timing] [list leakage_w [fft_grt_leakage]]]
    puts "fft_grt $step $figures"
    lappend rows [list $step $figures]
    return $figures
}

# Recovery
set fft_before [fft_grt_step before_recovery]
write_db $::env(RESULTS_DIR)/5_1_grt_before_recovery.odb
global_route -start_incremental
repair_timing -verbose -recover_power $fft_recover_percent
fft_route_changes $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set fft_recovered [fft_grt_step after_recovery]

# Setup repair where recovery made endpoints fail
set fft_grt_setup_repaired 0
if {[dict get $fft_recovered failing] > [dict get $fft_before failing]} {
    global_route -start_incremental
    repair_timing_helper -setup
    detailed_placement
    fft_route_changes $::env(REPORTS_DIR)/congestion_post_recovery_setup.rpt
    set fft_grt_setup_repaired 1
    fft_grt_step after_setup_repair
}

# Electrical repair
set fft_grt_before [fft_grt_electrical]
set fft_grt_repaired 0
if {[dict get $fft_grt_before slew] > 0 || [dict get $fft_grt_before capacitance] > 0
    || [dict get $fft_grt_before fanout] > 0} {
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    fft_route_changes $::env(REPORTS_DIR)/congestion_post_recovery_repair.rpt
    set fft_grt_repaired 1
    fft_grt_step after_electrical_repair
}
set fft_grt_after [fft_grt_electrical]

set report [open $::env(REPORTS_DIR)/5_grt_slack.rpt w]
foreach {name value} [list \
    setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
    hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
    puts $report "$name [sta::format_time $value 1]"
}
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
puts $report "recover_power_percent $fft_recover_percent"
foreach row $fft_grt_rows {
    lassign $row step figures
    foreach {name value} $figures {
        puts $report "${step}_$name $value"
    }
}
puts $report "setup_repaired_after_recovery $fft_grt_setup_repaired"
foreach {kind count} $fft_grt_before {
    puts $report "${kind}_violations_after_recovery $count"
}
puts $report "repaired_after_recovery $fft_grt_repaired"
foreach {kind count} $fft_grt_after {
    puts $report "${kind}_violations $count"
}
close $report
