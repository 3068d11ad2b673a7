set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints clocks.tcl]]} {
    # the flow reads a copy of this file from its results folder, and names the folder of the parts
    set constraints $::env(CONSTRAINTS_DIR)
}

set core_period 1000
set apb_period 10000
set tap_period 20000
source [file join $constraints clocks.tcl]
source [file join $constraints derates.tcl]

# the march runs with both scan controls low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the march drives the macros through the wrappers' muxes, so their select is held high to time the
# engine's side at speed. the functional side is timed in func
source [file join $constraints bist_select.tcl]
set_case_analysis $select_high $bist_select

source [file join $constraints ports.tcl]
source [file join $constraints budgets.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]
