source [file join [file dirname [info script]] setup.tcl]

# areas of the synthesized netlist
lassign [instance_areas [ord::get_db_block]] cell_area macro_area

# row height of the placement site
set row_height 0.0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [dbu_to_um [$site getHeight]]
  }
}
if {$row_height == 0.0} {
  error "site $::env(PLACE_SITE) not found"
}

# The core is a fixed number of rows, and the die is 1.5 times as wide as it is
# tall, with the core inside it by the margin on every side.
set margin $::core_margin
set core_height [expr {$::core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$::die_aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
