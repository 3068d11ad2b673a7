source [file join [file dirname [info script]] .. flow setup.tcl]

set ::failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "scan chain view: FAIL, $message"
  }
}

foreach name {DATABASE CHAINS SCAN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan chain view: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHAINS)]} {
  puts "scan chain view: FAIL, no chain list $::env(CHAINS)"
  exit 1
}

suppress_message STA 1212
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $::flow_dir .. constraints scan_shift.sdc]}]
read_sdc $sdc

# clock names by source port
set clock_names [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_names [get_full_name $source] [get_name $clock]
  }
}
if {[dict size $clock_names] == 0} {
  puts "scan chain view: FAIL, $sdc defines no clock on a port"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# clock of a clock pin and the parity of the inversions in front of it
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      if {![dict exists $::clock_names $port]} {
        return ""
      }
      return [list [dict get $::clock_names $port] [expr {$inversions % 2}]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match INV* $master_name]} {
      incr inversions
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# chains, traced from each scan_out back to its scan_in
# An element is a scan flop (SI to QN, inverting), a lockup latch (D to Q),
# a buffer or an inverter. Anything else breaks the trace.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports [list $index $bterm]
  }
}
set chain_ports [lsort -integer -index 0 $chain_ports]
if {[llength $chain_ports] == 0} {
  fail "the database has no scan_out port"
}

set on_chain [dict create]
set traced [dict create]
foreach entry $chain_ports {
  lassign $entry index port
  set elements {}
  set inversions 0
  set start ""
  set net [$port getNet]
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $index cannot be traced past an unconnected pin, [llength $elements] elements from scan_out"
      break
    }
    set start [input_port_of $net]
    if {$start ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "chain $index cannot be traced past the undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $index reaches $name, already on chain [dict get $on_chain $name]"
      break
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      set kind flop
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(DLL|DHL)} $master_name] && [[$driver getMTerm] getName] eq "Q"} {
      set kind latch
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      continue
    } elseif {[string match INV* $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
      continue
    } else {
      fail "chain $index cannot be traced through $name ($master_name, pin [[$driver getMTerm] getName])"
      break
    }
    set clock [clock_of $inst]
    if {$clock eq ""} {
      fail "the clock of $name on chain $index cannot be traced to a clock port"
      set clock {unknown 0}
    }
    lassign $clock clock_name clock_inversion
    if {$kind eq "flop"} {
      set falling [expr {([string match SDFL* $master_name] + $clock_inversion) % 2}]
      set phase [expr {$falling ? "fall" : "rise"}]
    } else {
      # DLL is open while its clock pin is low, DHL while it is high
      set open_low [expr {([string match DLL* $master_name] + $clock_inversion) % 2}]
      set phase [expr {$open_low ? "low" : "high"}]
    }
    dict set on_chain $name $index
    set elements [linsert $elements 0 [list $kind $inst $clock_name $phase]]
  }
  if {$start ne "scan_in\[$index\]"} {
    if {$start ne ""} {
      fail "chain $index ends at scan_out\[$index\] but starts at $start"
    }
    set start ""
  }
  dict set traced $index [list $start "scan_out\[$index\]" $elements $inversions]
}

# the stitcher's list
set listed [dict create]
set in [open $::env(CHAINS)]
set header [gets $in]
if {$header ne "chain position instance domain"} {
  fail "$::env(CHAINS) does not begin with the header of a chain list"
}
set number 1
while {[gets $in line] >= 0} {
  incr number
  # instance names keep their backslashes, so the line is not read as a Tcl list
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} [string trim $line] -> chain position instance domain]} {
    fail "line $number of $::env(CHAINS) is not a chain entry: $line"
    continue
  }
  if {$position != [llength [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]]} {
    fail "line $number of $::env(CHAINS) gives position $position out of turn in chain $chain"
  }
  dict lappend listed $chain [list $instance $domain]
}
close $in

# Shift timing, in half cycles from the rising edge after which scan_in
# changes. A flop takes its input at its next active edge. A latch passes it
# at once while open, or else when it next opens. The tester strobes scan_out
# late in a cycle, so a bit that the last flop takes in half cycle h is read
# in cycle h / 2.
proc shift_cycles {elements} {
  set time 0
  foreach element $elements {
    lassign $element kind inst clock phase
    if {$kind eq "flop"} {
      set parity [expr {$phase eq "rise" ? 0 : 1}]
      set time [expr {$time + 1 + (($time + 1 + $parity) % 2)}]
    } else {
      set open [expr {$phase eq "high" ? 0 : 1}]
      if {$time % 2 != $open} {
        incr time
      }
    }
  }
  return [expr {$time / 2}]
}

# per chain: against the list, domain changes, lockups and polarity
set chain_rows {}
set element_rows {}
set lockup_rows {}
set lockup_excerpt {}
set lengths {}
foreach entry $chain_ports {
  set index [lindex $entry 0]
  lassign [dict get $traced $index] start end elements inversions
  set flops [lsearch -all -inline -index 0 $elements flop]
  set list_entries [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]

  set differences 0
  set count [expr {max([llength $flops], [llength $list_entries])}]
  for {set position 0} {$position < $count} {incr position} {
    set flop [lindex $flops $position]
    set have [expr {$flop eq "" ? "nothing" : [[lindex $flop 1] getName]}]
    if {$flop ne ""} {
      append have " [lindex $flop 2][expr {[lindex $flop 3] eq "fall" ? "_fall" : ""}]"
    }
    set want [expr {[lindex $list_entries $position] eq "" ? "nothing" : [lindex $list_entries $position]}]
    if {$have ne [join $want]} {
      incr differences
      if {$differences <= 2} {
        fail "chain $index position $position traces to $have, the chain list has [join $want]"
      }
    }
  }
  if {$differences > 2} {
    fail "chain $index differs from the chain list at $differences positions in all"
  }

  set position 0
  set previous ""
  set pending {}
  set lockups 0
  foreach element $elements {
    lassign $element kind inst clock phase
    if {$kind eq "latch"} {
      if {$previous eq ""} {
        fail "chain $index begins with the latch [$inst getName]"
      }
      lappend pending $element
      continue
    }
    if {$previous ne ""} {
      lassign $previous previous_kind launching launch_clock launch_edge
      set crossing [expr {"$clock $phase" ne "$launch_clock $launch_edge"}]
      if {$crossing && [llength [lsearch -all -index 2 -exact $pending $launch_clock]] == 0} {
        fail "chain $index changes from $launch_clock $launch_edge to $clock $phase between positions [expr {$position - 1}] and $position ([$launching getName] to [$inst getName]) without a lockup latch on $launch_clock"
      }
      foreach latch $pending {
        lassign $latch latch_kind latch_inst latch_clock latch_phase
        lappend lockup_rows [list $index [expr {$position - 1}] [$latch_inst getName] $latch_clock \
          $latch_phase "$launch_clock/$launch_edge" "$clock/$phase"]
        lassign [center $latch_inst] x y
        set gap [expr {abs($x - [lindex [center $launching] 0]) + abs($y - [lindex [center $launching] 1])}]
        lappend lockup_excerpt [list [$latch_inst getName] $index [expr {$position - 1}] $x $y $gap \
          [$launching getName] "$launch_clock $launch_edge" [$inst getName] "$clock $phase"]
        incr lockups
      }
    }
    set pending {}
    lappend element_rows [list $index $position [$inst getName] $clock $phase]
    set previous $element
    incr position
  }
  if {[llength $pending] > 0} {
    fail "chain $index ends on a latch"
  }

  # polarity and latency, as traced and as the shift simulation derives them from the list
  set cycles [shift_cycles $elements]
  set polarity [expr {$inversions % 2 ? "complement" : "true"}]
  set list_count [llength $list_entries]
  set list_falling [string match *_fall [lindex $list_entries 0 1]]
  set sim_cycles [expr {$list_count - $list_falling}]
  set sim_polarity [expr {$list_count % 2 ? "complement" : "true"}]
  if {$cycles != $sim_cycles || $polarity ne $sim_polarity} {
    fail "chain $index shows the $polarity of a bit after $cycles cycles, the shift simulation expects the $sim_polarity after $sim_cycles"
  }
  lappend lengths [llength $flops]
  lappend chain_rows [list $index $start $end [llength $flops] $lockups $inversions $cycles $polarity]
  puts [format "scan chain view: chain %2d  %s to %s  %3d flops  %d lockups  %3d cycles  %-10s  %s" \
    $index $start $end [llength $flops] $lockups $cycles $polarity \
    [expr {$differences == 0 ? "matches the list" : "$differences differences from the list"}]]
}
foreach chain [dict keys $listed] {
  if {![dict exists $traced $chain]} {
    fail "the chain list has chain $chain, which has no scan_out port"
  }
}

# scan flops off every chain
set missing {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}

# chain view
set view [open $::env(SCAN) w]
puts $view "# bonobo_idx scan chains, written by scripts/scan_chain_view.tcl from [file tail $::env(DATABASE)]"
puts $view "# traced from each scan_out port back to its scan_in port, with scan_en high"
puts $view "# shift: clk, pclk and tck pulse together, scan_in changes after the rising edge, scan_out is read before the next one"
puts $view "# cycles: shift cycles from a bit at scan_in to that bit at scan_out"
puts $view "# polarity: scan_out gives the bit (true) or its complement; every scan flop inverts (SI to QN), as does every inverter"
puts $view "# position: scan flops from 0 at scan_in; a lockup sits after the flop at its position"
puts $view "# chain index scan_in scan_out flops lockups inversions cycles polarity"
puts $view "# element chain position instance clock edge"
puts $view "# lockup chain position instance clock open from to"
foreach row $chain_rows {
  puts $view "chain [join $row]"
}
foreach row $element_rows {
  puts $view "element [join $row]"
}
foreach row $lockup_rows {
  puts $view "lockup [join $row]"
}
close $view

# lockup placement
if {[info exists ::env(LOCKUP)] && $::env(LOCKUP) ne ""} {
  set out [open $::env(LOCKUP) w]
  puts $out [format "%-24s %5s %8s %15s %9s  %-44s %-13s %-40s %s" latch chain after location \
    "from flop" "launching flop" domain "capturing flop" domain]
  foreach row $lockup_excerpt {
    lassign $row latch chain position x y gap launching launch_domain capturing capture_domain
    puts $out [format "%-24s %5d %8d %15s %6.1f um  %-44s %-13s %-40s %s" $latch $chain $position \
      [format "(%.1f, %.1f)" $x $y] $gap $launching $launch_domain $capturing $capture_domain]
  }
  close $out
}

foreach row $lockup_excerpt {
  lassign $row latch chain position x y gap launching launch_domain capturing capture_domain
  puts [format "scan chain view: lockup %s chain %d after position %d, %s to %s, %.1f um from %s" \
    $latch $chain $position $launch_domain $capture_domain $gap $launching]
}
if {[llength $lengths] > 0} {
  puts [format "scan chain view: %d chains of %d to %d flops, %d lockup latches, %d of %d scan flops on chains" \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [llength $lockup_rows] [expr {$scan_flops - [llength $missing]}] $scan_flops]
}
puts "scan chain view: $::env(SCAN) written"

if {$::failures > 0} {
  puts "scan chain view: $::failures failures"
  exit 1
}
puts "scan chain view: PASS, every chain traced, as listed, with a lockup latch at each change of clock or edge"
