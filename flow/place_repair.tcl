# functional mode again
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup repair at both corners
# Hold is left to the clock tree stage, since ideal clocks would hide it here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
