# supplies of the cells that placement added
global_connect

# timing at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -corner slow > $report
report_tns >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  >> $report
