source [file join [file dirname [info script]] .. flow setup.tcl]

set limit 0.28

# a database, or a netlist linked against the kit's LEF
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  set source $::env(DATABASE)
} else {
  foreach lef [platform_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design bonobo_idx
  set source $::env(NETLIST)
}

# Taps, fill and decap carry no logic and are left out, like the macros.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*WELLTAP*" [$master getType]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    error "vt share: [$master getName] has no Vt suffix"
  }
  dict incr counts $tag
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "vt share: FAIL, no standard cells in $source"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "vt share: %s, %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $source $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "vt share: FAIL"
  exit 1
}
puts "vt share: PASS"
