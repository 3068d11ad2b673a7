# The functional constraints hold the BIST select low, which keeps its net out
# of design repair and the engine's side of the wrappers' muxes out of timing
# repair. The select is freed, so repair buffers the net and times both sides
# of the muxes, as scan_capture does.
source [file join $::env(CONSTRAINTS_DIR) bist_select.tcl]
unset_case_analysis $bist_select
