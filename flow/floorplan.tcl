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

# The die is 1.5 times as wide as it is tall, and the core lies inside it by the
# margin on every side. Solving (1.5 h - 2 m) (h - 2 m) = A for the die height h
# gives the core area A exactly, before the core height is rounded to whole rows.
set core_target [expr {($cell_area + $macro_area) / $::utilization_target}]
set margin $::core_margin
set die_height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_target)) / 3.0}]
set core_rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$::die_aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
