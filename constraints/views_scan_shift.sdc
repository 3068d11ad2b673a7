# the timing model is written under scan_shift.sdc less the driving cell and the port loads of ports.tcl.
# write_timing_model would count a driving cell on the clock ports into every arc, and it tabulates each
# output over its load, so both commands are turned into no-ops while scan_shift.sdc is read
set constraints [file dirname [file normalize [info script]]]

rename set_driving_cell kept_set_driving_cell
rename set_load kept_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}

source [file join $constraints scan_shift.sdc]

rename set_driving_cell {}
rename set_load {}
rename kept_set_driving_cell set_driving_cell
rename kept_set_load set_load
