# The port budgets take their reference pins from the built tree, so the
# constraints are read again now that clocks are propagated.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source [file join [file dirname [info script]] free_bist_select.tcl]

# gated branches onto the register tree
# The tree builder hangs every clock gate on the macro tree and balances a gated branch only coarsely.
# The stream entry registers were clocked 48 ps before the register tree and the wrappers'
# observation registers 100 ps after it, which broke the port skew limit. Each gate whose branch
# holds registers alone is moved to the net of the ungated tree whose arrival brings the branch's
# mean to that of the registers on the ungated tree. scan_mode and scan_en are freed meanwhile, so
# that the observation gates pass the clock.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc tree_buffer {inst} {
  regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]
}

proc clock_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Walks a clock net down through tree buffers. Registers are returned with the tree nets, gates and
# macros met on the way.
proc clock_walk {net} {
  set walk [dict create nets [list $net] registers {} gates {} macros 0]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr walk macros
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend walk gates $inst
    } elseif {[clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set below [clock_walk $output]
        foreach key {nets registers gates} {
          dict set walk $key [concat [dict get $walk $key] [dict get $below $key]]
        }
        dict incr walk macros [dict get $below macros]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend walk registers $iterm
    }
  }
  return $walk
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set root [[$block findBTerm clk] getNet]
set tree [clock_walk $root]

set gates {}
foreach gate [dict get $tree gates] {
  set branch [clock_walk [[$gate findITerm GCLK] getNet]]
  if {[dict get $branch macros] == 0 && [llength [dict get $branch registers]] > 0 \
      && [llength [dict get $branch gates]] == 0} {
    lappend gates [list $gate [dict get $branch registers]]
  }
}
if {[llength $gates] == 0} {
  error "no gated register branch of core_clk"
}

# candidate nets
# Only nets whose buffer stands within 60 um of the gate are taken. A gate at the end of 140 um of
# wire saw 240 ps of slew, which moved its branch by 80 ps.
set candidates {}
foreach net [dict get $tree nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lappend candidates [list $net $driver [[$driver getInst] getLocation]]
}

# A gate's load and wire move the arrivals of the net that it joins, so the gates move one at a
# time, each from fresh arrivals, until every branch is within 8 ps of the register tree or three
# passes have run.
set initial {}
foreach entry $gates {
  lassign $entry gate registers
  lappend initial [mean_arrival $registers]
}
set moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changes 0
  foreach entry $gates {
    lassign $entry gate registers
    set target [mean_arrival [dict get $tree registers]]
    set mean [mean_arrival $registers]
    if {abs($mean - $target) <= 8.0} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set clock_pin [$gate findITerm CLK]
    set depth [expr {$mean - [clock_arrival $clock_pin]}]
    set best ""
    set best_cost 0
    foreach candidate $candidates {
      lassign $candidate net driver location
      lassign $location x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
      if {$distance > 60.0} {
        continue
      }
      # a micron from the driver is charged 0.2 ps, which keeps a gate off far nets of equal arrival
      set cost [expr {abs([clock_arrival $driver] + $depth - $target) + 0.2 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      estimate_parasitics -placement
      incr changes
    }
  }
  incr moved $changes
  if {$changes == 0} {
    break
  }
}

# tree buffers left without a load
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  incr removed_total $removed
}

# The edits bypass the estimator, which must be filled again before the next buffer goes in.
estimate_parasitics -placement
set target [mean_arrival [dict get $tree registers]]
set report [open $::env(REPORTS_DIR)/4_cts_gates.rpt w]
puts $report [format "register tree mean %.1f ps, %d moves in %d passes, %d tree buffers removed" \
  $target $moved [expr {min($pass, 3)}] $removed_total]
foreach entry $gates before $initial {
  lassign $entry gate registers
  puts $report [format "%s: %d registers, mean %.1f ps before, %.1f ps on %s" [$gate getName] \
    [llength $registers] $before [mean_arrival $registers] [[[$gate findITerm CLK] getNet] getName]]
}
close $report
puts "cts repair: $moved moves of [llength $gates] gates onto the register tree, $removed_total tree buffers removed"
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The edits bypass the estimator, which must be filled again before the next buffer goes in.
estimate_parasitics -placement

# macro clock drivers
# A macro clock pin that hangs alone behind its clock gate is skipped by the
# tree builder, and an ICGx1 some 70 um away left 306 ps of slew at TT
# against the 60 ps limit. A BUFx12 goes beside each such pin.
set units [$block getDbUnitsPerMicron]
set buffer_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
      continue
    }
    set gated 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($units) - 4.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location $location -buffer_name macro_clock_buffer_$buffer_count
    incr buffer_count
  }
}

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# scan capture
# The functional constraints hold scan_mode low, which leaves the scan side of
# the read multiplexers untimed, so one more pass repairs with scan_mode high.
# OpenSTA passes no edge through a clock gate held open, so this pass does not
# clock the observation registers, and the ECO stage repairs their hold.
set_case_analysis 1 [get_ports scan_mode]
repair_timing_helper
set_case_analysis 0 [get_ports scan_mode]

# scan shift hold
# The functional constraints hold scan_en at 0, which leaves the shift paths
# from each QN to the next SI without a hold check. They are freed for one
# hold pass and held again after it. scan_en gets the shift mode's earliest
# arrival for that pass, so that its own paths into the enables are held too.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# timing at both corners
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
foreach scene {slow fast} {
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
    [sta::worst_slack -scene $scene -min]]
}
close $report
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_timing.rpt
