source [file join [file dirname [file normalize [info script]]] setup.tcl]

foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)

source [file join $::flow_dir scan_stitch.tcl]

# legalize the lockup latches, which sit on their launching flops
detailed_placement
check_placement -verbose

write_db $::env(STITCHED_DB)
