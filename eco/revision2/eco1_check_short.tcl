proc fail {message} {
  puts "eco1 check short: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set database [setting DATABASE ""]
set touched_file [setting TOUCHED ""]
set result_file [setting RESULT ""]
set layer_name [setting LAYER M3]
foreach file [list $database $touched_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  fail "no layer $layer_name"
}
set width [$layer getWidth]
set pitch [$layer getPitch]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

set touched [dict create]
set channel [open $touched_file]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# every shape on the layer, as along-track and across-track coordinates
proc layer_shapes {net} {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $::layer} {
          lappend shapes [list segment {*}[oriented [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        continue
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::layer} {
          lappend shapes [list via {*}[oriented \
            [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]]
        }
      }
    }
  }
  return $shapes
}

proc oriented {x0 y0 x1 y1} {
  if {$::vertical} {
    return [list $y0 $x0 $y1 $x1]
  }
  return [list $x0 $y0 $x1 $y1]
}

# segments of new nets, and held segments by track
set new_segments {}
set held_by_track [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set new [dict exists $touched [$net getName]]
  foreach shape [layer_shapes $net] {
    lassign $shape kind low bottom high top
    if {$kind ne "segment" || $top - $bottom != $width} {
      continue
    }
    set track [expr {($bottom + $top) / 2}]
    if {$new} {
      lappend new_segments [list [$net getName] $track $low $high]
    } else {
      dict lappend held_by_track $track [list [$net getName] $low $high]
    }
  }
}

# new and held segments side by side on neighbouring tracks
set candidates {}
foreach segment [lsort -index 0 $new_segments] {
  lassign $segment new_name track low high
  foreach neighbour [list [expr {$track - $pitch}] [expr {$track + $pitch}]] {
    if {![dict exists $held_by_track $neighbour]} {
      continue
    }
    foreach held [dict get $held_by_track $neighbour] {
      lassign $held held_name held_low held_high
      set overlap_low [expr {max($low, $held_low)}]
      set overlap_high [expr {min($high, $held_high)}]
      if {$overlap_high - $overlap_low >= 10 * $width} {
        lappend candidates [list $new_name $track $held_name $neighbour \
          [expr {($overlap_low + $overlap_high) / 2}]]
      }
    }
  }
}
if {[llength $candidates] == 0} {
  fail "no held wire on $layer_name runs beside a new one"
}

# The stub is a wrong-way segment of the new net from its own track to the held one's. The first
# candidate whose stub touches no third net is drawn, so that the short is the only new fault.
set chosen ""
foreach candidate [lrange $candidates 0 19] {
  lassign $candidate new_name track held_name neighbour along
  set stub [list [expr {$along - $width / 2}] [expr {min($track, $neighbour) - $width / 2}] \
    [expr {$along + $width / 2}] [expr {max($track, $neighbour) + $width / 2}]]
  lassign $stub stub_low stub_bottom stub_high stub_top
  set clear 1
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getName] in [list $new_name $held_name]} {
      continue
    }
    foreach shape [layer_shapes $net] {
      lassign $shape kind low bottom high top
      if {$low <= $stub_high && $high >= $stub_low && $bottom <= $stub_top && $top >= $stub_bottom} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      break
    }
  }
  if {$clear} {
    set chosen $candidate
    break
  }
}
if {$chosen eq ""} {
  fail "every stub of the first 20 candidates touches a third net"
}

lassign $chosen new_name track held_name neighbour along
if {$vertical} {
  set from [list $track $along]
  set to [list $neighbour $along]
} else {
  set from [list $along $track]
  set to [list $along $neighbour]
}
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet $new_name] getWire]
$encoder newPath $layer ROUTED
$encoder addPoint {*}$from
$encoder addPoint {*}$to
$encoder end
puts "eco1 check short: $new_name on $layer_name from $from to $to, across $held_name"

write_db $database
set channel [open $result_file w]
puts $channel $new_name
puts $channel $held_name
close $channel
