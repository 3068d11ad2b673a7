source [file join [file dirname [info script]] .. flow setup.tcl]

# PLACEMENT is global for a database straight from global placement, whose
# standard cells are not legal yet
set placement [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "detailed"}]
set ::failures [dict create]

# each kind of failure is printed five times at most, and then counted
proc fail {kind message} {
  dict incr ::failures $kind
  if {[dict get $::failures $kind] <= 5} {
    puts "check placed: FAIL, $message"
  }
}

foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# constraints
# Every object query of the SDC must match, except those marked -quiet, whose
# results the SDC checks itself.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::sdc_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail sdc "the SDC does not read: $message"
}
foreach query $::unmatched {
  fail sdc "matches nothing: $query"
}

# endpoints and clocks
# check_timing also lists endpoints that only a set_max_delay times, such as
# the first stage of a reset synchronizer, so those with a timed path pass.
# A register clocked through a clock gate whose enable the mode holds low has
# no clock in that mode, as the wrappers' observation registers in func, and
# its endpoints pass when its clock pin carries no clock at all.
proc gated_off {pin} {
  set inst [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] != 1 || [llength [get_property $clock_pin clocks]] > 0} {
    return 0
  }
  set net [get_nets -of_objects $clock_pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set gate [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $gate ref_name]]} {
      return 1
    }
  }
  return 0
}

set gated 0
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set untimed {}
  foreach object [lrange $problem 1 end] {
    set pins [get_pins -quiet $object]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    if {[llength $pins] == 1 && [gated_off $pins]} {
      incr gated
      continue
    }
    lappend untimed $object
  }
  if {[llength $untimed] > 0 || ([llength $problem] == 1 && $gated == 0)} {
    fail endpoints "[lindex $problem 0] untimed: [lrange $untimed 0 4]"
  }
}
if {$gated > 0} {
  puts "check placed: $gated endpoints on registers whose clock gate this mode holds off"
}

# macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail macros "expected 12 macros, found [llength $macros]"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    fail macros "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# standard cells
if {$placement eq "detailed"} {
  set violations [check_placement -verbose]
  if {$violations > 0} {
    fail cells "check_placement reports $violations violations"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail supplies "[$inst getName] [[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
set grid_options [expr {$placement eq "detailed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail supplies "$net grid: $message"
  }
}

if {[dict size $::failures] > 0} {
  puts "check placed: [join [lmap {kind count} $::failures {list $kind $count}] {, }] failures"
  exit 1
}
puts "check placed: PASS"
