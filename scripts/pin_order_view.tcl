source [file join [file dirname [info script]] .. flow setup.tcl]

set ::failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "pin order view: FAIL, $message"
  }
}

if {![info exists ::env(PINS)] || $::env(PINS) eq ""} {
  puts "pin order view: FAIL, PINS names no file"
  exit 1
}
set pins_file $::env(PINS)

# The file is written from the database when DATABASE is given. Without it
# an existing file is checked as it stands.
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_lx [$die xMin]
  set die_ly [$die yMin]
  set die_hx [$die xMax]
  set die_hy [$die yMax]

  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      fail "port $name has no pin shape in the database"
      continue
    }
    if {!$supply && [llength $boxes] > 1} {
      fail "port $name has [llength $boxes] pin shapes"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $die_lx}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 - $die_ly}]
      # supply straps are reached from above, not from an edge
      if {$supply} {
        set edge top
        set along $x
      } elseif {[$box yMin] == $die_ly} {
        set edge south
        set along $x
      } elseif {[$box xMin] == $die_lx} {
        set edge west
        set along $y
      } elseif {[$box yMax] == $die_hy} {
        set edge north
        set along $x
      } elseif {[$box xMax] == $die_hx} {
        set edge east
        set along $y
      } else {
        set edge none
        set along $x
      }
      lappend rows [list $name $edge $along $layer $x $y [$box getDX] [$box getDY]]
    }
  }

  # order along each edge, and per supply net along the top
  set ranked {}
  set counts [dict create]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row name edge
    set key [expr {$edge eq "top" ? "top $name" : $edge}]
    dict incr counts $key
    lappend ranked [linsert $row 2 [expr {[dict get $counts $key] - 1}]]
  }
  set edge_rank [dict create south 0 west 1 north 2 east 3 top 4 none 5]
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -index 0 [lmap row $ranked {
    lassign $row name edge
    list "[dict get $edge_rank $edge] [expr {$edge eq "top" ? $name : ""}]" {*}$row
  }]]

  set units [$block getDbUnitsPerMicron]
  file mkdir [file dirname $pins_file]
  set out [open $pins_file w]
  puts $out "# bonobo_idx pin order, written by scripts/pin_order_view.tcl from [file tail $::env(DATABASE)]"
  puts $out "# south and north pins count from west to east, west and east pins from south to north"
  puts $out "# VDD and VSS are block pins on the M9 straps, reached from above (edge top), counted from west to east per net"
  puts $out "# positions are pin centres and sizes are pin widths and heights, in um from the die origin"
  puts $out [format "die %.3f %.3f" [expr {($die_hx - $die_lx) / double($units)}] \
    [expr {($die_hy - $die_ly) / double($units)}]]
  puts $out "port edge order layer x y width height"
  foreach row $ranked {
    lassign $row rank name edge order along layer x y width height
    puts $out [format "%s %s %d %s %.3f %.3f %.3f %.3f" $name $edge $order $layer \
      [expr {$x / $units}] [expr {$y / $units}] [expr {$width / double($units)}] \
      [expr {$height / double($units)}]]
  }
  close $out
  puts "pin order view: [llength $ranked] pin shapes of [llength [$block getBTerms]] ports written to $pins_file"
}

# file as written
if {![file readable $pins_file]} {
  puts "pin order view: FAIL, no pin order file $pins_file"
  exit 1
}
set in [open $pins_file]
set lines [split [read $in] \n]
close $in

set die_width ""
set header 0
set pins {}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^die (\S+) (\S+)$} $line -> die_width die_height]} {
    continue
  }
  if {$line eq "port edge order layer x y width height"} {
    set header 1
    continue
  }
  set line [regexp -all -inline {\S+} $line]
  if {!$header || [llength $line] != 8 || ![string is integer [lindex $line 2]] ||
      ![string is double [lindex $line 4]] || ![string is double [lindex $line 5]] ||
      ![string is double [lindex $line 6]] || ![string is double [lindex $line 7]]} {
    fail "line $number of $pins_file is not a pin row: $line"
    continue
  }
  lappend pins $line
}
if {$die_width eq "" || ![string is double $die_width] || ![string is double $die_height]} {
  fail "$pins_file gives no die size"
  set die_width 0
  set die_height 0
}
if {[llength $pins] == 0} {
  fail "$pins_file holds no pins"
}

# each pin on the edge that it names, and its order along that edge
# Coordinates are compared in nm, to which the database rounds.
proc nm {value} {
  return [expr {round($value * 1000)}]
}
set by_edge [dict create]
foreach pin $pins {
  lassign $pin name edge order layer x y width height
  set lx [nm [expr {$x - $width / 2}]]
  set ly [nm [expr {$y - $height / 2}]]
  set hx [nm [expr {$x + $width / 2}]]
  set hy [nm [expr {$y + $height / 2}]]
  switch -- $edge {
    south { set touches [expr {$ly == 0}]; set along $x }
    west  { set touches [expr {$lx == 0}]; set along $y }
    north { set touches [expr {$hy == [nm $die_height]}]; set along $x }
    east  { set touches [expr {$hx == [nm $die_width]}]; set along $y }
    top   { set touches [expr {$layer eq "M9"}]; set along $x }
    default {
      fail "$name is on edge $edge, not on the die boundary"
      continue
    }
  }
  if {!$touches} {
    fail "$name is given the $edge edge, but its pin at ($x, $y) on $layer is not there"
  }
  if {$lx < 0 || $ly < 0 || $hx > [nm $die_width] || $hy > [nm $die_height]} {
    fail "$name at ($x, $y) reaches outside the die"
  }
  set key [expr {$edge eq "top" ? "top $name" : $edge}]
  dict lappend by_edge $key [list $name $order $along]
}
dict for {key entries} $by_edge {
  set expected 0
  set by_order [lsort -integer -index 1 $entries]
  foreach entry $by_order {
    if {[lindex $entry 1] != $expected} {
      fail "the $key order has [lindex $entry 1] where $expected is due, at [lindex $entry 0]"
      break
    }
    incr expected
  }
  set previous ""
  foreach entry $by_order {
    if {$previous ne "" && [lindex $entry 2] <= [lindex $previous 2]} {
      fail "on the $key edge [lindex $entry 0] (order [lindex $entry 1]) does not lie beyond [lindex $previous 0] (order [lindex $previous 1])"
    }
    set previous $entry
  }
}

# planned sequence per edge
set planned [dict create]
foreach group [read_pin_order] {
  lassign $group edge start end names
  foreach name [expand_pins $names] {
    dict lappend planned $edge $name
  }
}
set signal_ports {}
dict for {edge names} $planned {
  set written {}
  if {[dict exists $by_edge $edge]} {
    set written [lmap entry [lsort -integer -index 1 [dict get $by_edge $edge]] {lindex $entry 0}]
  }
  set mismatches 0
  set count [expr {max([llength $names], [llength $written])}]
  for {set i 0} {$i < $count} {incr i} {
    set want [lindex $names $i]
    set have [lindex $written $i]
    if {$want ne $have} {
      incr mismatches
      if {$mismatches <= 3} {
        fail "$edge edge place $i holds [expr {$have eq "" ? "no pin" : $have}], the plan has [expr {$want eq "" ? "no pin" : $want}]"
      }
    }
  }
  if {$mismatches > 3} {
    fail "$edge edge differs from the plan at $mismatches places in all"
  }
  puts [format "pin order view: %-5s edge %3d pins written, %3d planned, %d out of place" \
    $edge [llength $written] [llength $names] $mismatches]
  lappend signal_ports {*}$names
}
dict for {key entries} $by_edge {
  if {[lindex $key 0] ne "top" && ![dict exists $planned $key]} {
    fail "[llength $entries] pins on the $key edge, which the plan does not use"
  }
}
set supply_count 0
foreach pin $pins {
  lassign $pin name edge
  if {$edge eq "top"} {
    incr supply_count
    if {$name in $signal_ports} {
      fail "$name is a planned signal port but is written as a supply strap"
    }
  }
}

# overlaps, between any two shapes on one layer
set shapes [dict create]
foreach pin $pins {
  lassign $pin name edge order layer x y width height
  dict lappend shapes $layer [list [nm [expr {$x - $width / 2}]] [nm [expr {$y - $height / 2}]] \
    [nm [expr {$x + $width / 2}]] [nm [expr {$y + $height / 2}]] $name]
}
set overlaps 0
dict for {layer boxes} $shapes {
  set boxes [lsort -integer -index 0 $boxes]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] lx ly hx hy name
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other_lx other_ly other_hx other_hy other
      if {$other_lx > $hx} {
        break
      }
      if {$other_ly <= $hy && $other_hy >= $ly && $other ne $name} {
        incr overlaps
        fail "$name and $other overlap on $layer"
      }
    }
  }
}
puts "pin order view: [llength $pins] pin shapes, $supply_count of them supply straps, $overlaps overlaps"

if {$::failures > 0} {
  puts "pin order view: $::failures failures in $pins_file"
  exit 1
}
puts "pin order view: PASS, every port on its planned edge and in its planned order, no overlaps"
