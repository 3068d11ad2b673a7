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

# functional operation holds both scan controls low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the wrappers pass the functional ports to the macros while the engine's mux select is low. the engine's
# side of the muxes is timed in the bist mode, so the select is held low here
source [file join $constraints bist_select.tcl]
set_case_analysis $select_low $bist_select

source [file join $constraints ports.tcl]
source [file join $constraints budgets.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]
