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

# capture at speed runs in scan mode with the chains' muxes on their functional inputs. the bist select
# is left free, since patterns load it like any other flop, so both sides of the wrappers' muxes are timed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.tcl]
source [file join $constraints budgets.tcl]
source [file join $constraints resets.tcl]
source [file join $constraints crossings.tcl]
