set scripts [file dirname [file normalize [info script]]]
source [file join $scripts .. flow setup.tcl]

# utilization at the floorplan, which also links the synthesized netlist
source [file join $scripts utilization.tcl]
set netlist [ord::get_db_block]

set ::failures [dict create]
# each kind of failure is printed five times at most, and then counted
proc fail {kind message} {
  dict incr ::failures $kind
  if {[dict get $::failures $kind] <= 5} {
    puts "check targets: FAIL, $message"
  }
}

set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(DATABASE)
set block [[$placed getChip] getBlock]
set tech [$placed getTech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::die_aspect_ratio) > 0.001} {
  fail outline [format "die is %.4f:1, not %.1f:1 with the long edge south" $aspect $::die_aspect_ratio]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[$core dy] != $::core_rows * $row_height} {
  fail outline "core is [um [$core dy]] um tall, not $::core_rows rows"
}

# macros
set m4_pitch [[$tech findLayer M4] getPitch]
set score {}
set bank {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::score_macro && [regexp $::score_pattern [$inst getName] -> index]} {
    lappend score [list $index $inst]
  } elseif {$master_name eq $::bank_macro && [regexp $::bank_pattern [$inst getName] -> index]} {
    lappend bank [list $index $inst]
  }
}
set score [lmap entry [lsort -integer -index 0 $score] {lindex $entry 1}]
set bank [lmap entry [lsort -integer -index 0 $bank] {lindex $entry 1}]
if {[llength $score] != 8 || [llength $bank] != 4} {
  fail macros "expected 8 score macros and 4 banks, found [llength $score] and [llength $bank]"
}

# score buffer pairs face a channel of the set width, flush north, west to east
set previous_x [$core xMin]
foreach {west east} $score {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail orientation "[$west getName] and [$east getName] are [$west getOrient] and [$east getOrient], not MY and R0"
  }
  set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {abs($channel - $::score_channel) > 0.01} {
    fail channel "channel of [$west getName] is $channel um"
  }
  foreach box [list $west_box $east_box] {
    if {[$core yMax] - [$box yMax] > $m4_pitch} {
      fail north "score macro at [um [$box xMin]] um is not flush with the north core edge"
    }
  }
  if {[$west_box xMin] < $previous_x} {
    fail order "pair of [$west getName] is not east of the pair before it"
  }
  set previous_x [$east_box xMax]
}

# banks in the north-east corner, pins facing west
set bank_right 0
set bank_top 0
foreach inst $bank {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail orientation "[$inst getName] is [$inst getOrient], not R0"
  }
  set bank_right [expr {max($bank_right, [$box xMax])}]
  set bank_top [expr {max($bank_top, [$box yMax])}]
}
if {[$core xMax] - $bank_right > $m4_pitch || [$core yMax] - $bank_top > $m4_pitch} {
  fail banks "the banks are not in the north-east corner of the core"
}

# keep-outs: soft blockages over the score channels, no row or cell within a macro's
# halo, and no row narrower than the minimum
foreach {west east} $score {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1
        && [$box yMin] <= [[$west getBBox] yMin] && [$box yMax] >= [[$west getBBox] yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail channel "no soft blockage covers the channel of [$west getName]"
  }
}
set halo [expr {round($::macro_halo * $units)}]
set keepouts {}
foreach inst [concat $score $bank] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc inside_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [inside_keepout $box $keepouts]
  if {$macro ne ""} {
    fail halo "row [$row getName] enters the halo of $macro"
  }
  if {[um [$box dx]] < $::row_min_width} {
    fail sliver "row [$row getName] is a sliver of [um [$box dx]] um"
  }
}
if {![info exists ::env(PLACEMENT)] || $::env(PLACEMENT) ne "global"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside_keepout [$inst getBBox] $keepouts] ne ""} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail halo "$intruders cells lie within a macro halo"
  }
}

# pin sides and order
set score_height [[[lindex $score 0] getMaster] getHeight]
set west_top [expr {[$core yMax] - $score_height}]
foreach group [read_pin_order] {
  lassign $group edge start end names
  set previous -1
  foreach pin [expand_pins $names] {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      fail pins "$pin is not a placed port"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$edge eq "south"} {
      set on_edge [expr {[$box yMin] == [$die yMin] && $layer eq $::south_pin_layer}]
      set position [$box xMin]
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin] && $layer eq $::west_pin_layer
                         && [$box yMax] < $west_top}]
      set position [$box yMin]
    }
    if {!$on_edge} {
      fail pins "$pin is not on the $edge edge on its layer"
    }
    if {$position <= $previous} {
      fail pins "$pin is out of order on the $edge edge"
    }
    set previous $position
  }
}

# layers: signals up to M7, M8 and M9 for the supplies alone
set config [open [file join $::flow_dir config.mk]]
set settings [read $config]
close $config
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp "export $variable *= *$layer\\M" $settings]} {
    fail layers "the flow does not set $variable to $layer"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {!$supply && $layer ni $::signal_layers} {
        fail layers "signal net [$net getName] has a special wire on $layer"
      }
    }
  }
}
foreach layer $::power_layers {
  set found [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          dict set found [$net getName] 1
        }
      }
    }
  }
  if {[lsort [dict keys $found]] ne {VDD VSS}} {
    fail layers "$layer carries [lsort [dict keys $found]], not VDD and VSS alone"
  }
}

# scan flops
# Every flop of the netlist that the flow kept is a scan flop, but the TAP's
# asynchronous ones, and the flow adds no plain flop.
set scan 0
set removed 0
foreach inst [$netlist getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL]QN|ASRHQN)} $master_name]} {
    continue
  }
  set placed_inst [$block findInst [$inst getName]]
  if {$placed_inst eq "NULL"} {
    incr removed
    continue
  }
  set placed_master [[$placed_inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    if {$placed_master ne $master_name} {
      fail scan "[$inst getName] became $placed_master"
    }
  } elseif {[regexp {^SDF[HL]x} $placed_master]} {
    incr scan
  } else {
    fail scan "[$inst getName] is $placed_master, not a scan flop"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] && [$netlist findInst [$inst getName]] eq "NULL"} {
    fail scan "[$inst getName] is a plain flop that the netlist does not have"
  }
}
puts "check targets: $scan scan flops, $removed netlist flops removed as dead logic"
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getMTerm] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    fail scan "SE of [$inst getName] is not driven from scan_en"
    break
  }
}

if {[dict size $::failures] > 0} {
  puts "check targets: [join [lmap {kind count} $::failures {list $kind $count}] {, }] failures"
  exit 1
}
puts "check targets: PASS"
