set constraints [file dirname [file normalize [info script]]]

set core_period 1000
set apb_period 10000
set tap_period 20000
source [file join $constraints clocks.tcl]
source [file join $constraints derates.tcl]

# functional operation holds both scan controls low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the engine's mux select is held low, as in func
source [file join $constraints bist_select.tcl]
set_case_analysis $select_low $bist_select

# ports.tcl is left out. a driving cell on the clock ports would be counted into every arc of the model,
# and write_timing_model sets port loads aside to tabulate each output over its load
source [file join $constraints budgets.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]
