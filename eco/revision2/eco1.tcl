source [file join [file dirname [file normalize [info script]]] setup.tcl]

proc fail {message} {
  puts "eco1: FAIL, $message"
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
    puts "eco1: step $name stopped: $message"
    fail "step $name did not run"
  }
  puts [format "eco1: step %s took %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set start_db [setting START_DB]
set work [setting WORK]
set flow_sdc [setting FLOW_SDC]
set rcx_rules [setting RCX_RULES [file join $::platform_dir rcx_patterns.rules]]
set dont_use [setting DONT_USE_CELLS]
set ::env(CONSTRAINTS_DIR) [setting CONSTRAINTS_DIR [file dirname [file normalize $flow_sdc]]]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::platform_dir]
foreach file [list $start_db $flow_sdc $rcx_rules] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work

# The change runs as sessions, each from a database on disk: change, route, check, patch and report.
set phase [setting ECO_PHASE]
if {$phase ni {change route check patch report}} {
  fail "ECO_PHASE must be change, route, check, patch or report, not '$phase'"
}
set changed_db [file join $work 7_1_changed.odb]
set routed_db [file join $work 7_2_routed.odb]
set final_db [file join $work 7_final.odb]
set spef [file join $work 7_eco1.spef]
set before_file [file join $work 7_before.txt]
set touched_file [file join $work 7_touched_nets.txt]
set avoid_file [file join $work 7_avoid_sites.txt]
set added_file [file join $work 7_added_cells.txt]
set patch_file [file join $work 7_patches.txt]
set patched_file [file join $work 7_patched.txt]

# Hold is repaired to 12 ps at every corner, 10 ps that flat top-level timing needs and 2 ps for the
# difference between the flow's extraction and sign-off's.
set hold_margin [setting ECO_HOLD_MARGIN 12]
set setup_margin 0

# The router stops after 20 passes, not the flow's 64. A short against a held wire stays to the end,
# and the change is placed and routed again with that cell elsewhere.
set route_arguments [list -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5]

# fill cells, as the flow places them
set fill_masters [concat {*}[lmap vt {L R SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    format %s_ASAP7_75t_%s $cell $vt
  }
}]]

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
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
    puts [format "eco1 %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
      $stage $scene {*}$values]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  dict set figures drv [list $slews $caps]
  puts "eco1 $stage: $slews max slew and $caps max capacitance violations"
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

proc load_timing {database} {
  suppress_message STA 1212
  define_corners slow fast
  foreach {scene corner} {slow SS fast FF} {
    foreach lib [liberty_files $corner] {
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

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

# the net on a pin, which must be the one that the change plan expects
proc pin_net {inst_name pin {expected ""}} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "$inst_name/$pin is not connected"
  }
  if {$expected ne "" && [$net getName] ne $expected} {
    fail "$inst_name/$pin is on [$net getName], not $expected"
  }
  return $net
}

proc connect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

# fill cells by row, as spans of sites that a new cell can take
proc index_fill {} {
  set ::fill_rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set ::fill_rows [[$row getBBox] yMin] {}
    set ::row_orient([[$row getBBox] yMin]) [$row getOrient]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $::fill_rows $y]} {
      continue
    }
    dict lappend ::fill_rows $y [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y spans} $::fill_rows {
    dict set ::fill_rows $y [lsort -integer -index 0 $spans]
  }
}

# sites where an earlier route found a held wire on the pins of a new cell
set ::avoid_boxes {}
if {[file exists $avoid_file]} {
  set channel [open $avoid_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] == 4} {
      lappend ::avoid_boxes $line
    }
  }
  close $channel
}

proc avoided {x0 x1 y} {
  foreach box $::avoid_boxes {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y < $top && $y >= $bottom} {
      return 1
    }
  }
  return 0
}

# A new cell takes the free sites nearest to its target that fill cells hold now. Those fill cells
# are removed, no other cell moves, and the gaps left beside the cell are filled again after routing.
proc place_in_fill {inst target_x target_y} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 1e18
  dict for {y spans} $::fill_rows {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > $best_cost} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach span [concat $spans [list {-1 -1 {}}]] {
      lassign $span x0 x1 fill
      if {$run_end ne "" && $x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_end ne "" && $run_end - $run_start >= $width && ![avoided $run_start $run_end $y]} {
        set x [expr {$run_start + round(double($target_x - $run_start) / $site_width) * $site_width}]
        set x [expr {max($run_start, min($x, $run_end - $width))}]
        set cost [expr {abs($x - $target_x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq ""} {
    fail "no free sites for [$inst getName]"
  }
  lassign $best x y
  set kept {}
  foreach span [dict get $::fill_rows $y] {
    lassign $span x0 x1 fill
    if {$x0 < $x + $width && $x1 > $x} {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $span
    }
  }
  dict set ::fill_rows $y $kept
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  place_in_fill $inst $x $y
  lappend ::added $name
  return $inst
}

proc pin_center {inst_name pin} {
  set box [[[find_inst $inst_name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The router's patches are rectangles in a wire's encoding, each after a path that gives its layer
# and origin, and the path iterator passes over them. They are read from the encoding here.
proc wire_rects {wire} {
  set rects {}
  set path 0
  set point 4
  set point_y 5
  set rect 14
  set operand 11
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != $rect} {
      continue
    }
    set start [expr {$index - 3}]
    set codes [lmap offset {0 1 2 4 5 6} {
      expr {$start + $offset < $count ? [$wire getOpcode [expr {$start + $offset}]] & 0x1f : -1}
    }]
    if {$start < 0 || $codes ne [list $path $point $point_y $operand $operand $operand]} {
      fail "a patch of [[$wire getNet] getName] at word $index is not encoded as the route writes it"
    }
    set layer_id [$wire getData $start]
    if {![info exists ::layer_by_id($layer_id)]} {
      fail "no layer $layer_id for a patch of [[$wire getNet] getName]"
    }
    set x [$wire getData [expr {$start + 1}]]
    set y [$wire getData [expr {$start + 2}]]
    lassign [lmap offset {3 4 5 6} {$wire getData [expr {$start + $offset}]}] dx0 dy0 dx1 dy1
    lappend rects [list $::layer_by_id($layer_id) [expr {$x + min($dx0, $dx1)}] \
      [expr {$y + min($dy0, $dy1)}] [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
  }
  return $rects
}

proc index_layers {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    set ::layer_by_id([$layer getId]) $layer
  }
}

# the rectangles of a net on one layer, from its segments, vias and patches
proc net_rects {net layer} {
  set rects {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $layer} {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend rects [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      }
    }
  }
  foreach rect [wire_rects [$net getWire]] {
    if {[lindex $rect 0] eq $layer} {
      lappend rects [lrange $rect 1 end]
    }
  }
  return $rects
}

proc read_names {file} {
  set names [dict create]
  if {[file exists $file]} {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $channel
  }
  return $names
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

if {$phase eq "change"} {
  file delete $changed_db $routed_db $final_db $before_file $touched_file $added_file
  step load {
    load_timing $start_db
  }
  set block [ord::get_db_block]

  # Extraction puts every wire into its own order, which changes the encoding though not the shapes.
  # Each wire is copied before, and the nets that the change does not touch get their copy back.
  set saved_wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set saved_wires [$net getName] $copy
    }
  }
  step extract_before {
    extract $spef
  }
  set before [timing_summary before]
  set channel [open $before_file w]
  puts $channel $before
  close $channel

  set ::touched {}
  set ::added {}
  set ::removed_fill {}
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
  }
  step start_incremental {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    est::set_parasitics_src placement
  }
  index_fill

  # IDCODE version 2
  # Bit 28 of the capture value goes from 1 to 0 and bit 29 from 0 to 1. Synthesis
  # built each bit's next state as an AOI22 for a captured 1 or an OAI22 for a captured 0,
  # on the bit's own output and its neighbour's. The two gates of bits 28 and 29 trade
  # places in the logic: each takes the other's flop and inputs one bit along. No cell is added.
  set bit28 {u_tap/idcode_shift\[28\]$_SDFFE_PP1P_}
  set bit29 {u_tap/idcode_shift\[29\]$_SDFFE_PP0P_}
  set bit30 {u_tap/idcode_shift\[30\]$_SDFFE_PP0P_}
  set one_gate u_tap/_0892_
  set zero_gate u_tap/_0885_
  if {[[[find_inst $one_gate] getMaster] getName] ni {AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_R}
      || [[[find_inst $zero_gate] getMaster] getName] ni {OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_R}} {
    fail "the IDCODE gates are not the AOI22 and OAI22 of the change plan"
  }
  set q28 [pin_net $bit28 QN]
  set q29 [pin_net $bit29 QN]
  set q30 [pin_net $bit30 QN]
  set next28 [pin_net $bit28 D [[pin_net $one_gate Y] getName]]
  set next29 [pin_net $bit29 D [[pin_net $zero_gate Y] getName]]
  pin_net $one_gate A1 [$q29 getName]
  pin_net $one_gate B2 [$q28 getName]
  pin_net $zero_gate A1 [$q30 getName]
  pin_net $zero_gate B2 [$q29 getName]
  connect $bit28 D $next29
  connect $bit29 D $next28
  connect $one_gate A1 $q30
  connect $one_gate B2 $q29
  connect $zero_gate A1 $q29
  connect $zero_gate B2 $q28

  # STATUS bit 5, flag_any
  # prdata[5] loads on an APB response. Its next state without reset is the inverse of
  # the OA222 output that the reset NOR takes. A STATUS read with a flag set must now load 1,
  # so that output is ANDed with the OR of "no flag", "not a STATUS word" and "not an
  # aligned read in its response cycle". The last two exist as nets of the address decode.
  set prdata5_gate u_apb/_2996_
  set hold_value [pin_net $prdata5_gate B u_apb/_1297_]
  set not_read [find_net u_apb/_0988_]
  set status_word [pin_net u_apb/_3142_ Y u_apb/_1440_]
  set word_high [pin_net u_apb/_3142_ A u_apb/_1087_]
  set word_low [pin_net u_apb/_3142_ B u_apb/_1103_]
  if {[[[find_inst u_apb/_3142_] getMaster] getName] ni {NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L}} {
    fail "u_apb/_3142_ is not the STATUS word decode of the change plan"
  }
  set flag_outputs {}
  foreach bit {0 1 2 3 4} {
    lappend flag_outputs [pin_net "u_apb/flags\\\[$bit\\\]\$_SDFF_PP0_" QN]
  }

  set no_flag [odb::dbNet_create $block u_apb/eco1_no_flag]
  set not_status [odb::dbNet_create $block u_apb/eco1_not_status_read]
  set prdata5_hold [odb::dbNet_create $block u_apb/eco1_prdata5_hold]

  lassign [pin_center $prdata5_gate B] x y
  set flags_x 0
  set flags_y 0
  foreach bit {0 1 2 3 4} {
    lassign [pin_center "u_apb/flags\\\[$bit\\\]\$_SDFF_PP0_" QN] fx fy
    set flags_x [expr {$flags_x + $fx / 5}]
    set flags_y [expr {$flags_y + $fy / 5}]
  }
  new_cell AND5x1_ASAP7_75t_L u_apb/eco1_no_flag_and $flags_x $flags_y
  new_cell OR4x1_ASAP7_75t_L u_apb/eco1_not_status_or $x $y
  new_cell AND2x2_ASAP7_75t_L u_apb/eco1_prdata5_and $x $y
  foreach pin {A B C D E} net $flag_outputs {
    connect u_apb/eco1_no_flag_and $pin $net
  }
  connect u_apb/eco1_no_flag_and Y $no_flag
  connect u_apb/eco1_not_status_or A $not_read
  connect u_apb/eco1_not_status_or B $word_high
  connect u_apb/eco1_not_status_or C $word_low
  connect u_apb/eco1_not_status_or D $no_flag
  connect u_apb/eco1_not_status_or Y $not_status
  connect u_apb/eco1_prdata5_and A $hold_value
  connect u_apb/eco1_prdata5_and B $not_status
  connect u_apb/eco1_prdata5_and Y $prdata5_hold
  connect $prdata5_gate B $prdata5_hold
  global_connect
  puts "eco1: function changed with [llength $::added] cells added"

  # hold repair
  # Repair sees the BIST select free, as the flow does from placement on, so that both sides
  # of the wrappers' muxes are timed, and a second pass times scan_en with the shift mode's
  # earliest arrival.
  source [file join $::env(CONSTRAINTS_DIR) bist_select.tcl]
  unset_case_analysis $bist_select
  step repair_hold {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  }
  step repair_shift_hold {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis $select_low $bist_select

  # hold buffers go to free sites beside where repair put them
  # the new cells are listed first, since placing them destroys fill cells
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]] && [$inst getName] ni $::added} {
      lappend new_insts $inst
    }
  }
  # repair takes fill cells away where it places a buffer, so the fill index is built again
  set fill_before [llength $::removed_fill]
  dict for {name master} $names_before {
    if {[regexp {^(FILLER|DECAP)} $master] && [$block findInst $name] eq "NULL"
        && $name ni $::removed_fill} {
      lappend ::removed_fill $name
    }
  }
  puts "eco1: repair removed [expr {[llength $::removed_fill] - $fill_before}] fill cells"
  index_fill
  set buffers 0
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    place_in_fill $inst $x $y
    lappend ::added [$inst getName]
    incr buffers
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend ::touched [$net getName]
      }
    }
  }
  puts "eco1: $buffers hold buffers added"
  set fill_gone [dict create]
  foreach name $::removed_fill {
    dict set fill_gone $name 1
  }
  dict for {name master} $names_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $fill_gone $name]} {
        fail "repair removed $name"
      }
    } elseif {[[$inst getMaster] getName] ne $master} {
      fail "repair resized $name"
    }
  }
  global_connect
  check_placement -verbose

  # routing of the changed nets
  # The nets that the change touched lose their wires and are routed again globally. The route
  # session clears the guides of every other net.
  set touched_nets [lsort -unique $::touched]
  set nets {}
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  step global_route {
    destroy_wires $nets
    global_route -end_incremental
  }
  set restored 0
  dict for {name copy} $saved_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $touched_nets} {
      odb::dbWire_destroy $copy
    } else {
      $copy attach $net
      incr restored
    }
  }
  puts "eco1: $restored wires restored as they were before extraction"
  set channel [open $touched_file w]
  puts $channel [join $touched_nets \n]
  close $channel
  set channel [open $added_file w]
  puts $channel [join $::added \n]
  close $channel
  puts "eco1: [llength $::added] cells added, [llength $::removed_fill] fill cells removed"
  puts "eco1: [llength $nets] nets to route again"
  step write_changed {
    write_db $changed_db
  }
  exit 0
}

if {$phase eq "route"} {
  step load {
    read_db $changed_db
  }
  set block [ord::get_db_block]
  index_layers
  file delete $patch_file $patched_file
  set touched [read_names $touched_file]
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }

  # Every routed net that the change did not touch is held as a special net for the route, with its
  # shapes and patches copied into special wires, so that the router takes them as fixed shapes and
  # neither checks nor rips them up. Read back as its own routing, the 1.0 wiring gave the router 1.7 million
  # violations in its first pass and broke its connectivity check, and the router ignores the plain
  # wires of a special net (runs/eco1.rst). It also drops those plain wires when it writes its
  # result, so each held wire is copied first and attached to its net again afterwards.
  set held {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    foreach rect [wire_rects $wire] {
      odb::dbSBox_create $special_wire {*}$rect NONE
      incr held_shapes
    }
    lappend held [list $net $copy [$wire length] $special_wire]
    $net setSpecial
  }
  puts "eco1: [llength $held] routed nets held with $held_shapes shapes, [dict size $touched] nets to route"

  # The access points that the 1.0 route stored are cleared, since the router crashed writing new
  # ones over them on pins of held nets. It finds them again in its pin access step.
  set pin_access [dict create]
  foreach inst [$block getInsts] {
    dict set pin_access [[$inst getMaster] getName] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master_name indices} $pin_access {
    foreach index [dict keys $indices] {
      [find_master $master_name] clearPinAccess $index
    }
  }

  set drc_report [file join $work 7_2_route_drc.rpt]
  file delete $drc_report
  step detailed_route {
    detailed_route -output_drc $drc_report {*}$route_arguments
  }
  set changed_wires 0
  foreach entry $held {
    lassign $entry net copy size special_wire
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    $copy attach $net
    set wire [$net getWire]
    if {$wire ne $copy || [$wire length] != $size} {
      incr changed_wires
    }
  }
  if {$changed_wires > 0} {
    fail "$changed_wires held wires differ after the route"
  }
  if {![file readable $drc_report]} {
    fail "the router wrote no violation report"
  }
  set channel [open $drc_report]
  set report [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type:} $report]
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set parsed [regexp -all -inline $pattern $report]
  if {[llength $parsed] != 7 * $violations} {
    fail "[expr {$violations - [llength $parsed] / 7}] of $violations router violations not parsed"
  }
  puts "eco1: $violations router violations"

  set boxes [lmap {all type sources x0 y0 x1 y1} $parsed {list $x0 $y0 $x1 $y1}]

  # A held wire over the pin of a new cell leaves a short that the router cannot mend, since it may
  # not move the held wire. The run of fill sites that the cell took is then avoided, and the session
  # ends with status 3, so that make places and routes the change again. Any other violation fails.
  if {$violations > 0} {
    set channel [open $added_file]
    set added [split [string trim [read $channel]] \n]
    close $channel
    set units [$block getDbUnitsPerMicron]
    set blocked [dict create]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x [expr {round(($x0 + $x1) / 2.0 * $units)}]
      set y [expr {round(($y0 + $y1) / 2.0 * $units)}]
      set found ""
      foreach name $added {
        set cell [[find_inst $name] getBBox]
        if {$x >= [$cell xMin] && $x <= [$cell xMax] && $y >= [$cell yMin] && $y <= [$cell yMax]} {
          set found $name
          break
        }
      }
      if {$found eq ""} {
        fail "a violation at $x0 $y0 lies on no new cell, see $drc_report"
      }
      set box [[find_inst $found] getBBox]
      dict set blocked $found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channel [open $avoid_file a]
    dict for {name box} $blocked {
      puts $channel $box
    }
    close $channel
    puts "eco1: held wires on the pins of [dict keys $blocked], placed again elsewhere"
    exit 3
  }

  set unrouted {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
  }

  # the gaps beside the new cells
  step fill {
    filler_placement -prefix ECO1_FILL_ $fill_masters
    check_placement
    global_connect
  }
  step write_routed {
    write_db $routed_db
    write_def [file join $work 7_final.def]
    write_verilog [file join $work 7_final.v]
  }
  exit 0
}

# The route sees the held wiring only as the special shapes made for it. The check reads the routed
# wires back through DEF, as sign-off reads them, and runs the router's rule check around each net of
# the change, so that a violation between a new route and a held wire stops the stage here.
if {$phase eq "check"} {
  step load {
    read_db $routed_db
  }
  set block [ord::get_db_block]
  index_layers
  set units [$block getDbUnitsPerMicron]
  set touched [read_names $touched_file]

  # boxes around the nets of the change
  set margin [expr {2 * $units}]
  set boxes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set box {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq ""} {
          set box $corners
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
            [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
      }
    }
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
        [expr {$y1 + $margin}]]
    }
  }

  # Read from the database, the 1.0 wiring is misread by the router (see the route phase). Written
  # to DEF and read back as nets alone, it is read as sign-off reads it. This session writes no
  # database.
  step read_back {
    set full [file join $work 7_3_check.def]
    set nets_only [file join $work 7_3_check_nets.def]
    write_def $full
    set in [open $full]
    set out [open $nets_only w]
    set in_nets 0
    while {[gets $in line] >= 0} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      }
      if {$in_nets || [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
        puts $out $line
      }
      if {$in_nets && [string match "END NETS*" $line]} {
        set in_nets 0
      }
    }
    puts $out "END DESIGN"
    close $in
    close $out
    destroy_wires [$block getNets]
    read_def -floorplan_initialize $nets_only
    file delete $full $nets_only
  }

  set report [file join $work 7_3_check.rpt]
  set markers {}
  set index 0
  step check_drc {
    foreach box $boxes {
      set file [file join $work 7_3_check_$index.rpt]
      file delete $file
      drt::check_drc -box $box -output_file $file -marker_name eco1_check_$index
      if {![file readable $file]} {
        fail "the rule check wrote no report for box $index"
      }
      set channel [open $file]
      append markers [read $channel]
      close $channel
      file delete $file
      incr index
    }
  }
  set channel [open $report w]
  puts -nonewline $channel $markers
  close $channel

  # Markers within the 1.0 wiring, or on a net of the change alone, are counted and left to
  # sign-off's routing check, which reads its own rules.
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set count [regexp -all -line {^violation type:} $markers]
  set parsed [regexp -all -inline $pattern $markers]
  if {[llength $parsed] != 8 * $count} {
    fail "[expr {$count - [llength $parsed] / 8}] of $count markers not parsed, see $report"
  }
  # A corner of a new route that faces a held wire's corner across a gap under the corner spacing is
  # mended by a patch on the new route's own track, which carries it past the held corner into the
  # held wire's span. The corners then face edges, as they do where the router passes a line end.
  # The session ends with status 4, the patch session adds the patches, and the check runs again.
  # A violation of another kind, or one at a place patched already, fails the stage.
  set against_held [dict create]
  set patches [dict create]
  set patched [read_names $patched_file]
  set other 0
  foreach {all type sources x0 y0 x1 y1 layer_name} $parsed {
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set new [lmap name $nets {if {[dict exists $touched $name]} {set name} else continue}]
    set held [lmap name $nets {if {[dict exists $touched $name]} continue else {set name}}]
    if {[llength $new] == 0 || [llength $held] == 0} {
      incr other
      continue
    }
    set text "$type on $layer_name at $x0 $y0 um: [join $nets { and }]"
    dict set against_held $text 1
    if {$type ne "Corner Spacing" || [llength $new] != 1 || [llength $held] != 1} {
      fail "no patch mends $text"
    }

    # the gap and the two shapes beside it, in along-track and across-track coordinates
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set along [expr {[$layer getDirection] eq "HORIZONTAL" ? {0 1 2 3} : {1 0 3 2}}]
    set gap [lmap index $along {expr {round([lindex [list $x0 $y0 $x1 $y1] $index] * $units)}}]
    lassign $gap gap_low gap_bottom gap_high gap_top
    set sides {}
    foreach name [list [lindex $new 0] [lindex $held 0]] {
      set found {}
      foreach rect [net_rects [find_net $name] $layer] {
        lassign [lmap index $along {lindex $rect $index}] low bottom high top
        if {($bottom == $gap_top || $top == $gap_bottom) && ($low == $gap_high || $high == $gap_low)} {
          lappend found [list $low $bottom $high $top]
        }
      }
      if {[llength $found] != 1} {
        fail "[llength $found] shapes of $name border the gap of $text"
      }
      lappend sides [lindex $found 0]
    }
    lassign $sides route wire
    lassign $route route_low route_bottom route_high route_top
    lassign $wire wire_low wire_bottom wire_high wire_top
    set reach [expr {min([$layer getWidth], ($wire_high - $wire_low) / 2)}]
    if {$route_low == $gap_high} {
      set span [list [expr {$gap_low - $reach}] $route_bottom $route_low $route_top]
    } else {
      set span [list $route_high $route_bottom [expr {$gap_high + $reach}] $route_top]
    }
    set patch [lmap index $along {lindex $span $index}]
    set key [join [list [lindex $new 0] $layer_name {*}$patch]]
    if {[dict exists $patched $key]} {
      fail "the patch for $text was made and the violation stays"
    }
    dict set patches $key $text
  }
  puts "eco1: [llength $boxes] boxes checked, $count markers, [dict size $against_held] between new\
    routes and held wires, $other others, see $report"
  if {[dict size $against_held] == 0} {
    exit 0
  }
  set channel [open $patch_file w]
  dict for {key text} $patches {
    puts "eco1: patch [lrange $key 1 end] on [lindex $key 0] for $text"
    puts $channel $key
  }
  close $channel
  exit 4
}

if {$phase eq "patch"} {
  step load {
    read_db $routed_db
  }
  set block [ord::get_db_block]
  set patches [read_names $patch_file]
  if {[dict size $patches] == 0} {
    fail "no patches in $patch_file"
  }
  foreach key [dict keys $patches] {
    lassign $key name layer_name x0 y0 x1 y1
    set net [find_net $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || [$net getWire] eq "NULL"} {
      fail "cannot patch $name on $layer_name"
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
    puts "eco1: $name patched on $layer_name from $x0 $y0 to $x1 $y1"
  }
  set channel [open $patched_file a]
  puts $channel [join [dict keys $patches] \n]
  close $channel
  file delete $patch_file
  step write_routed {
    write_db $routed_db
    write_def [file join $work 7_final.def]
    write_verilog [file join $work 7_final.v]
  }
  exit 0
}

# timing after
step load {
  load_timing $routed_db
}
set block [ord::get_db_block]
set channel [open $before_file]
set before [read $channel]
close $channel
step extract_after {
  extract $spef
}
set after [timing_summary after]

# The stage fails when a slack ends negative or below its value before the change, or when slew
# and capacitance misses grow. Slacks are compared at the 0.1 ps that they are reported to. A hold
# slack left under the margin is reported.
set worse {}
set resolution 0.05
foreach scene {slow fast} {
  lassign [dict get $before $scene] setup_before setup_tns_before hold_before hold_tns_before
  lassign [dict get $after $scene] setup_after setup_tns_after hold_after hold_tns_after
  if {$setup_after < 0 || $setup_after < $setup_before - $resolution} {
    lappend worse "$scene setup"
  }
  if {$hold_after < 0 || $hold_after < $hold_before - $resolution} {
    lappend worse "$scene hold"
  }
  if {$hold_after < $hold_margin} {
    puts [format "eco1: %s hold %.1f ps is under the margin of %s ps, %.1f ps before" \
      $scene $hold_after $hold_margin $hold_before]
  }
}
lassign [dict get $before drv] slews_before caps_before
lassign [dict get $after drv] slews_after caps_after
if {$slews_after > $slews_before || $caps_after > $caps_before} {
  lappend worse "slew or capacitance"
}
if {[llength $worse] > 0} {
  fail "worse after the change: [join $worse {, }]"
}

# The routed database is the result as it stands, since extraction here reorders its wires.
file copy -force $routed_db $final_db
puts "eco1: $final_db written"
