# timing at both corners on global route parasitics
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
foreach scene {slow fast} {
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
    [sta::worst_slack -scene $scene -min]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_clock_skew >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
