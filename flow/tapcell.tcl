source [file join [file dirname [info script]] setup.tcl]

# Rows are cut around every macro by the halo, and row pieces narrower than the
# minimum width are removed, which keeps cells out of the bank channel and out
# of any other sliver between macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::macro_halo \
  -halo_width_y $::macro_halo \
  -row_min_width $::row_min_width
