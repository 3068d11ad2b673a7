source [file join [file dirname [info script]] .. flow setup.tcl]

# Utilization is the standard-cell area of the synthesized netlist plus the
# macro area, over the core area of the floorplan.

# synthesized netlist
foreach lef [platform_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design bonobo_idx

lassign [instance_areas [ord::get_db_block]] cell_area macro_area

# floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]

set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, %.2f%% (limit %.1f%%)" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $::utilization_limit}]]
if {$utilization > $::utilization_limit} {
  puts [format "utilization: FAIL, %.3f%% is over the limit of %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $::utilization_limit}]]
  exit 1
}
puts "utilization: PASS"
