# The report above reads the SPEF once, for the first corner only, which
# left fast-corner hold a few ps off. It is read again for each corner.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach scene {slow fast} {
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, hold tns %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
    [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_clock_skew >> $::env(REPORTS_DIR)/6_final_timing.rpt
