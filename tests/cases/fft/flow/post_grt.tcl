# Slack on global-route parasitics, to judge a period before detailed routing

set report [open $::env(REPORTS_DIR)/5_grt_slack.rpt w]
foreach {name value} [list \
    setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
    hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
    puts $report "$name [sta::format_time $value 1]"
}
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report

