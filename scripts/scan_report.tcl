source [file join [file dirname [info script]] .. flow setup.tcl]

set ::failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "scan report: FAIL, $message"
  }
}

foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}

# clock names by source port, or the port's own name without constraints
set clock_names [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_names [get_full_name $source] [get_name $clock]
  }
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

# clock port and the parity of inversions behind a clock pin
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list unconnected 0]
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port [expr {$inversions % 2}]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list undriven 0]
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
      return [list "[$source getName] ($master_name)" 0]
    }
  }
  return [list "too deep" 0]
}

proc domain_of {inst} {
  lassign [clock_root $inst] port inversions
  set name $port
  if {[dict exists $::clock_names $port]} {
    set name [dict get $::clock_names $port]
  }
  if {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2} {
    append name _fall
  }
  return $name
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# synchronizer first stages
# A flop of a sync_cell or reset_sync instance whose data input, through
# buffers and inverters, comes from outside that instance.
set synchronizers {}
foreach module_inst [$block getModInsts] {
  if {[regexp {^(sync_cell|reset_sync)\M} [[$module_inst getMaster] getName]]} {
    lappend synchronizers [$module_inst getHierarchicalName]
  }
}
if {[llength $synchronizers] == 0} {
  fail "no sync_cell or reset_sync instance in the database, so first stages can't be found"
}
set first_stages [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  set parent [file dirname [$inst getName]]
  if {$parent ni $synchronizers} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set source ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set from [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$from getMaster] getName]]} {
      set source [$from getName]
      break
    }
    set net [[$from findITerm A] getNet]
  }
  if {[file dirname $source] ne $parent} {
    dict set first_stages [$inst getName] 1
  }
}

puts "scan report: [dict size $first_stages] synchronizer first stages in [llength $synchronizers] synchronizers"

# chains, traced back from each scan_out
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports [list $index $bterm]
  }
}
set chain_ports [lsort -integer -index 0 $chain_ports]
if {[llength $chain_ports] == 0} {
  fail "the design has no scan_out port"
}

set on_chain [dict create]
set chains {}
foreach entry $chain_ports {
  lassign $entry index port
  set elements {}
  set inversions 0
  set start ""
  set net [$port getNet]
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $index is broken at an unconnected pin"
      break
    }
    set start [input_port_of $net]
    if {$start ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "chain $index is broken at the undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $index reaches $name a second time"
      break
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set on_chain $name $index
      set elements [linsert $elements 0 [list flop $inst]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(DLL|DHL)} $master_name]} {
      dict set on_chain $name $index
      set elements [linsert $elements 0 [list latch $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $index passes through $name ($master_name)"
      break
    }
  }
  if {$start ne "" && $start ne "scan_in\[$index\]"} {
    fail "chain $index ends at scan_out\[$index\] but starts at $start"
  }
  lappend chains [list $index $elements $inversions $start]
}

# per chain: length, domains in order, lockup latches
set listing {}
set endings {}
set lengths {}
set latch_rows {}
foreach chain $chains {
  lassign $chain index elements inversions start
  set flops 0
  set runs {}
  set previous ""
  set pending {}
  set position 0
  set wire 0.0
  set last_place ""
  foreach element $elements {
    lassign $element kind inst
    set place [center $inst]
    if {$last_place ne ""} {
      set wire [expr {$wire + [distance $last_place $place]}]
    }
    set last_place $place
    if {$kind eq "latch"} {
      lappend pending $inst
      continue
    }
    set domain [domain_of $inst]
    lappend listing "$index $position [$inst getName] $domain"
    incr position
    incr flops
    if {$previous ne ""} {
      lassign $previous launching launching_domain
      if {$domain ne $launching_domain} {
        if {[string match *_fall $domain] && ![string match *_fall $launching_domain]} {
          fail "chain $index passes from rising $launching_domain to falling $domain at [$inst getName]"
        }
        set launch_root [clock_root $launching]
        set matched 0
        foreach latch $pending {
          if {[clock_root $latch] eq $launch_root} {
            set matched 1
          }
        }
        if {!$matched} {
          fail "chain $index passes from $launching_domain to $domain at [$inst getName] without a lockup latch on the launching clock"
        }
        if {[dict exists $first_stages [$launching getName]]} {
          fail "chain $index leaves the synchronizer first stage [$launching getName] for a lockup latch"
        }
      }
      foreach latch $pending {
        set gap [distance [center $latch] [center $launching]]
        lappend latch_rows [format "%-26s chain %2d  %-12s to %-12s after %s, %.1f um away" \
          [$latch getName] $index $launching_domain $domain [$launching getName] $gap]
      }
    }
    if {[llength $pending] > 0 && $previous eq ""} {
      fail "chain $index begins with a latch"
    }
    set pending {}
    if {[lindex $runs end 0] eq $domain} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $domain 1]
    }
    set previous [list $inst $domain]
  }
  if {[llength $pending] > 0} {
    fail "chain $index ends on a latch"
  }
  if {$previous ne "" && [dict exists $first_stages [[lindex $previous 0] getName]]} {
    fail "chain $index ends on the synchronizer first stage [[lindex $previous 0] getName]"
  }
  if {$previous ne ""} {
    lappend endings [list $index [lindex $previous 1]]
  }
  lappend lengths $flops
  set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
  puts [format "scan report: chain %2d  %4d flops  %s  %.0f um  %s" $index $flops $polarity $wire \
    [join [lmap run $runs {join $run " "}] ", "]]
}

foreach row $latch_rows {
  puts "scan report: lockup $row"
}
puts "scan report: [llength $latch_rows] lockup latches"

# The scan ports are timed against the clock of the largest domain, so a
# chain that ends in another domain ends on a crossing to scan_out.
set domain_sizes [dict create]
foreach inst $scan_flops {
  dict incr domain_sizes [domain_of $inst]
}
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_sizes] 0]
foreach ending $endings {
  lassign $ending index domain
  if {$domain ne $main_domain} {
    fail "chain $index ends in $domain, not in $main_domain"
  }
}

set missing {}
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}

if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  puts [format "scan report: %d chains of %d to %d flops, spread %.2f%%, %d scan flops" \
    [llength $lengths] $shortest $longest $spread [llength $scan_flops]]
  if {$spread > 1.0} {
    fail [format "the chain lengths spread by %.2f%%, over 1%%" $spread]
  }
}

if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report "chain position instance domain"
  puts $report [join $listing \n]
  close $report
}

if {$::failures > 0} {
  puts "scan report: $::failures failures"
  exit 1
}
puts "scan report: PASS"
