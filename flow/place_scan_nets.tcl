# The functional SDC holds scan_en and scan_mode constant, and repair_design
# leaves constant nets alone, which would leave each with thousands of loads.
# They are freed for the design repair and held again before timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]

# bist select
source [file join [file dirname [info script]] free_bist_select.tcl]
