# The port budgets take their reference pins from the built tree, so the
# constraints are read again now that clocks are propagated.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source [file join [file dirname [info script]] free_bist_select.tcl]

# observation registers onto the register tree
# The tree builder hangs every clock gate on the macro tree, whose delay chains
# match the macros' insertion delay, so the wrappers' observation registers
# were clocked about 300 ps after the flops that feed their shift and capture
# inputs. Each observation gate is moved to the nearest leaf of the register
# tree, and the macro tree buffers left without a load are removed.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk_regs$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "no leaf of the core_clk register tree"
}
set moved 0
foreach gate [$block getInsts] {
  if {![string match *u_observe_gate/u_icg [$gate getName]]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  incr moved
}
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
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
puts "cts repair: $moved observation clock gates on the register tree, $removed_total tree buffers removed"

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
