source [file join [file dirname [info script]] setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
# Each M8 pair lies in the gap between two M6 strap pairs, so the via stacks
# from M5 up to M8 pass M6 clear of the other supply. M9 carries the block
# pins. The M8 and M9 pairs repeat every 5.4 um because the drop from bumps
# 50 um apart is mostly spread sideways on these two layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.055
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.055

# vias
# The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing, which the
# default arrays break. A stack from M5 to M8 leaves an M6 patch as tall as its
# array, and M6 may be at most 0.64 um wide across its direction, so the stacks
# hold seven rows of cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# A register-file bank is 8.4 um wide, so the core straps left it one M5 strap
# of each supply. Its own M5 straps every 1.08 um carry the bank's current up.
define_pdn_grid -name macros -macro -cells [list $::score_macro $::bank_macro] \
  -halo [lrepeat 4 $::macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
