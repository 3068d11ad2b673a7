# supplies of the cells that placement added
global_connect

# timing at both corners
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set summary [open $report w]
foreach scene {slow fast} {
  puts $summary [format "%s: setup wns %.1f ps, tns %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max]]
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} >> $report
