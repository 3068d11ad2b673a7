source [file join [file dirname [file normalize [info script]]] setup.tcl]

proc fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc step {name body} {
  set start [clock milliseconds]
  if {[catch {uplevel 1 $body} message options]} {
    puts "eco: step $name stopped: $message"
    fail "step $name did not run"
  }
  puts [format "eco: step %s took %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set routed_db [setting ROUTED_DB]
set eco_db [setting ECO_DB]
set flow_sdc [setting FLOW_SDC]
set reports [setting REPORTS]
set rcx_rules [setting RCX_RULES [file join $::platform_dir rcx_patterns.rules]]
set dont_use [setting DONT_USE_CELLS]
set ::env(CONSTRAINTS_DIR) [setting CONSTRAINTS_DIR [file dirname [file normalize $flow_sdc]]]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::platform_dir]
foreach file [list $routed_db $flow_sdc $rcx_rules] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $reports

# The stage runs as three sessions, repair, route and report, each from a database on disk. One
# session held 25 GB of extraction and repair data when its router started, which left the router
# too little memory.
set phase [setting ECO_PHASE]
if {$phase ni {repair route report}} {
  fail "ECO_PHASE must be repair, route or report, not '$phase'"
}
set work [file dirname [file normalize $eco_db]]
set spef [file join $work 5_4_eco.spef]
set repaired_db [file join $work 5_4_eco_repaired.odb]
set rerouted_db [file join $work 5_4_eco_routed.odb]
set before_file [file join $work 5_4_eco_before.txt]
set unchanged_file [file join $work 5_4_eco_unchanged.txt]
set again_file [file join $work 5_4_eco_again.txt]

# A second round starts from the first round's routed database when scan-capture setup at the slow
# corner ends under 5 ps, or functional timing ends worse than before the ECO. Its repair then works
# from extracted parasitics on the paths that the first reroute lengthened.
set round [setting ECO_ROUND 1]
set last_round [setting ECO_ROUNDS 2]
set scan_capture_floor 5

# Hold is repaired to 13 ps at every corner, so that it stays above 10 ps after the reroute. Flat
# top-level timing reads hold inside a block 4 to 6 ps worse than the block alone, and revision 3's
# reroute took FF hold from the 10 ps that repair left down to 8.4 ps.
set hold_margin [setting ECO_HOLD_MARGIN 13]

# The full reroute moves slacks by a few picoseconds both ways. The mended RTL's first round left a
# clock gate's enable, met before the ECO, at -4.4 ps, so functional setup is repaired to 10 ps and
# hold repair keeps that much setup.
set setup_margin 10

# The observation groups gather macro pins from the whole of a macro's pin edge, and the reroute made
# their paths 44 ps slower than repair had estimated them on global-route parasitics. Setup with
# scan_mode high is repaired to 50 ps.
set scan_capture_margin [setting ECO_SCAN_CAPTURE_MARGIN 50]
set vt_limit 0.28

# the flow's router settings
set route_arguments [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

# counts of each Vt, as the Vt share check takes them
proc vt_share {} {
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
      fail "[$master getName] has no Vt suffix"
    }
    dict incr counts $tag
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [list [dict get $counts SL] $total]
}

proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc timing_summary {stage} {
  set figures [dict create]
  foreach scene {slow fast} {
    set values [list \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
    foreach value $values {
      if {![string is double -strict $value]} {
        fail "no $stage slack at $scene"
      }
    }
    dict set figures $scene $values
    puts [format "eco %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
      $stage $scene {*}$values]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  dict set figures drv [list $slews $caps]
  puts "eco $stage: $slews max slew and $caps max capacitance violations"
  return $figures
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  file delete bonobo_idx.totCap
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

# The kit's clock gate puts a condition on its falling-only arc, which then disables the default arc
# of a gate held open, so a pass with scan_mode high would leave the observation registers unclocked.
# Sign-off reads the sequential views without that condition, and so does the ECO stage.
proc load_timing {database} {
  suppress_message STA 1212
  define_corners slow fast
  set liberty [file join $::work eco_liberty]
  file mkdir $liberty
  foreach {scene corner} {slow SS fast FF} {
    foreach lib [liberty_files $corner] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          set lib [file join $liberty [file tail $lib]]
          set channel [open $lib w]
          puts -nonewline $channel $text
          close $channel
        }
      }
      read_liberty -corner $scene $lib
    }
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
  source [file join $::flow_dir setrc.tcl]
  set_dont_use $::dont_use
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

if {$phase eq "repair"} {
  file delete $repaired_db $rerouted_db $before_file $unchanged_file $again_file
  step load {
    load_timing $routed_db
  }
  set block [ord::get_db_block]

  # timing before
  step extract_before {
    extract $spef
  }
  set before [timing_summary before]
  set channel [open $before_file w]
  puts $channel $before
  close $channel

  # repair
  lassign [vt_share] slvt_before cells_before
  set masters_before [masters]
  step start_incremental {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    est::set_parasitics_src placement
  }

  # Repair sees the BIST select free, as the flow does from placement on, so
  # that both sides of the wrappers' muxes are timed and its net is buffered.
  source [file join $::env(CONSTRAINTS_DIR) bist_select.tcl]
  unset_case_analysis $bist_select

  # observation clock delay
  # A wrapper's observation registers capture only in scan mode, from macro pins spread along its
  # edge, and their paths start at the BIST registers, whose clock comes off a deeper branch than the
  # wrapper's gated one. Repair alone took the worst of them from -79 to -28 ps after the reroute. A
  # wrapper whose observation registers miss the scan-capture margin on extracted parasitics gets up
  # to four tree buffers behind its clock gate, one at a time. The hold passes below then repair the
  # scan inputs of those registers, which the later clock makes shorter.
  # A buffer is added only while the group's data inputs keep 15 ps of hold above the margin, about
  # one BUFx12 at FF. Hold buffers on those inputs sit on the long capture paths too, and in the
  # first try of this step four of them cost bank 5 110 ps of setup after the reroute.
  step observe_delay {
    set_case_analysis 1 [get_ports scan_mode]
    set observe_cells [get_cells -hierarchical *observation*]
    set groups [dict create]
    foreach cell $observe_cells {
      regsub {/observation.*} [get_full_name $cell] {} group
      dict lappend groups $group $cell
    }
    set delayed 0
    dict for {group cells} $groups {
      set iterm [[sta::sta_to_db_inst [lindex $cells 0]] findITerm CLK]
      while 1 {
        set clock_net [$iterm getNet]
        set driver [[$clock_net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          break
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
          error "no clock gate found ahead of $group"
        }
      }
      set data_pins [lmap cell $cells {get_pins -of_objects $cell -filter "name == D"}]
      for {set count 0} {1} {incr count} {
        set slack [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_max}]]
        set hold [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_min}]]
        if {$slack >= $scan_capture_margin || $count == 4 || $hold < $hold_margin + 15} {
          break
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$clock_net getName]] \
          -buffer_name observe_delay -net_name observe_delay
        incr delayed
      }
      puts [format "eco: %s observation clock %d buffers later, scan-capture setup %.1f ps, hold %.1f ps" \
        $group $count $slack $hold]
    }
    puts "eco: $delayed observation clock buffers"
    set_case_analysis 0 [get_ports scan_mode]
  }

  # Repair sees global-route parasitics, and the reroute lengthens some nets. Revision 3's BIST select
  # in one score wrapper left repair under its slew limit and came out of the reroute at 383 ps
  # against 320, so slew and capacitance are repaired with a fifth of margin.
  step repair_design {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
  }
  step repair_setup {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
  }
  step repair_hold {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  }

  # scan capture
  # The functional constraints hold scan_mode low, which leaves the observation registers and the
  # scan side of the read multiplexers untimed. Setup is repaired once more with scan_mode high, and
  # hold with scan_mode and scan_en free. A path that the second pass adds and that no mode has, from
  # macro read data into the observation registers, is long and needs no hold buffer.
  step repair_scan_capture {
    set_case_analysis 1 [get_ports scan_mode]
    repair_timing -setup -setup_margin $scan_capture_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -verbose
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
  }

  # scan shift hold
  # The functional constraints hold scan_en at 0, which leaves the shift paths
  # without a hold check. It is freed for one more hold pass with the shift
  # mode's earliest arrival, as after the clock tree.
  step repair_shift_hold {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis $select_low $bist_select

  # what repair changed
  set masters_after [masters]
  set changed [dict create]
  set added 0
  set resized 0
  dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
      incr added
      dict set changed $name 1
    } elseif {[dict get $masters_before $name] ne $master} {
      incr resized
      dict set changed $name 1
    }
  }
  set removed 0
  dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
      incr removed
    }
  }
  puts "eco: $resized cells sized, $added cells added, $removed cells removed"

  lassign [vt_share] slvt cells
  puts [format "eco: SLVT %d of %d cells (%.1f%%), before %d of %d" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] $slvt_before $cells_before]
  if {$slvt > $vt_limit * $cells} {
    fail "SLVT share over [expr {round(100 * $vt_limit)}]%"
  }

  if {[dict size $changed] == 0 && $removed == 0} {
    file copy -force $routed_db $eco_db
    set channel [open $unchanged_file w]
    puts $channel "nothing to repair"
    close $channel
    puts "eco: nothing to repair, $eco_db is the routed database unchanged"
    exit 0
  }

  # legalize new and resized cells only
  step place {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # nets of the changed cells lose their wires
  set touched [dict create]
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [dict size $touched] nets on changed cells routed again globally"

  step global_route {
    destroy_wires [dict values $touched]
    global_route -end_incremental
  }

  # Every signal wire goes, and the router starts from the guides as the flow's
  # route does. Given the kept wires, this router rerouted the whole block over
  # them (628,715 violations at 30% of its first pass on the layout of a63e9e3).
  set signal_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
  destroy_wires $signal_nets
  puts "eco: wires of [llength $signal_nets] signal nets removed, their guides kept"
  step write_repaired {
    write_db $repaired_db
  }
  exit 0
}

# the sessions after repair pass on an unchanged database
if {[file exists $unchanged_file]} {
  puts "eco: nothing was repaired, so the $phase session has nothing to do"
  exit 0
}

if {$phase eq "route"} {
  step load {
    read_db $repaired_db
  }
  set block [ord::get_db_block]

  # An ECO route can stop with DRT-1231 on nets it was not given. Their wires
  # are destroyed too and the route runs again.
  set drc_report [file join $reports 5_4_eco_drc.rpt]
  file delete $drc_report
  step detailed_route {
    if {[catch {detailed_route -output_drc $drc_report {*}$route_arguments} message]} {
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      set blocked {}
      foreach word [regexp -all -inline {[^\s,:;'"()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL"} {
          lappend blocked $net
        }
      }
      if {[llength $blocked] == 0} {
        error "DRT-1231 names no net: $message"
      }
      puts "eco: DRT-1231, [llength $blocked] more nets lose their wires"
      destroy_wires $blocked
      detailed_route -output_drc $drc_report {*}$route_arguments
    }
  }
  if {![file readable $drc_report]} {
    fail "the router wrote no violation report"
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  puts "eco: $violations router violations"
  if {$violations > 0} {
    fail "$violations router violations, see $drc_report"
  }

  # fill and supplies
  step fill {
    filler_placement [concat {*}[lmap vt {L R SL} {
      lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        format %s_ASAP7_75t_%s $cell $vt
      }
    }]]
    check_placement
    global_connect
  }

  step write_routed {
    write_db $rerouted_db
  }
  exit 0
}

# timing after
step load {
  load_timing $rerouted_db
}
set block [ord::get_db_block]
set channel [open $before_file]
set before [read $channel]
close $channel
step extract_after {
  extract $spef
}
set after [timing_summary after]

# A check fails when it ends with a violation, when its negative total grows, or when slew and
# capacitance misses grow. A slack that repair left under its margin is reported, since a full reroute
# moves every slack by a few picoseconds.
set worse {}
foreach scene {slow fast} {
  lassign [dict get $before $scene] setup_before setup_tns_before hold_before hold_tns_before
  lassign [dict get $after $scene] setup_after setup_tns_after hold_after hold_tns_after
  if {$setup_after < 0 || $setup_tns_after < $setup_tns_before} {
    lappend worse "$scene setup"
  }
  if {$hold_after < 0 || $hold_tns_after < $hold_tns_before} {
    lappend worse "$scene hold"
  }
  if {$hold_after < $hold_margin} {
    puts [format "eco: %s hold %.1f ps is under the margin of %s ps, %.1f ps before" \
      $scene $hold_after $hold_margin $hold_before]
  }
}
lassign [dict get $before drv] slews_before caps_before
lassign [dict get $after drv] slews_after caps_after
if {$slews_after > $slews_before || $caps_after > $caps_before} {
  lappend worse "slew or capacitance"
}

# scan capture after the reroute
source [file join $::env(CONSTRAINTS_DIR) bist_select.tcl]
unset_case_analysis $bist_select
set_case_analysis 1 [get_ports scan_mode]
set scan_capture_after [sta::worst_slack -scene slow -max]

# shift hold, with scan_en free as in the repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set scan_hold_after [sta::worst_slack -scene fast -min]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis $select_low $bist_select
if {![string is double -strict $scan_capture_after] || ![string is double -strict $scan_hold_after]} {
  fail "no scan-capture slack after round $round"
}
puts [format "eco after round %d: scan-capture setup wns %.1f ps at slow" $round $scan_capture_after]
puts [format "eco after round %d: hold wns %.1f ps at fast with scan_mode high and scan_en free" \
  $round $scan_hold_after]

# A round that leaves functional timing worse, or scan-capture setup short, is followed by another
# while rounds remain. The last round fails on the first and leaves the second to sign-off.
set reasons $worse
if {$scan_capture_after < $scan_capture_floor} {
  lappend reasons [format "scan-capture setup %.1f ps" $scan_capture_after]
}
if {[llength $reasons] > 0} {
  if {$round < $last_round} {
    set channel [open $again_file w]
    puts $channel "round $round: [join $reasons {, }]"
    close $channel
    puts "eco: round $round left [join $reasons {, }], another round follows"
    exit 0
  }
  if {[llength $worse] > 0} {
    fail "worse after the ECO: [join $worse {, }]"
  }
}

file copy -force $rerouted_db $eco_db
puts "eco: $eco_db written"
