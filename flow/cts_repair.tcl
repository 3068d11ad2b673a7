# The port budgets take their reference pins from the built tree, so the
# constraints are read again now that clocks are propagated.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# scan shift hold
# The functional constraints hold scan_en at 0, which leaves the shift paths
# from each QN to the next SI without a hold check. They are freed for one
# hold pass and held again after it.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# timing at both corners
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach scene {slow fast} {
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
    [sta::worst_slack -scene $scene -min]]
}
close $report
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_timing.rpt
