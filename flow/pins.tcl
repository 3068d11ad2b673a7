source [file join [file dirname [info script]] setup.tcl]

# nearest routing track of a layer, in the direction across its wires
proc snap_to_track {layer_name value} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set position [expr {$origin + round(([um_to_dbu $value] - $origin) / double($step)) * $step}]
  return [dbu_to_um $position]
}

read_pin_order

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [dbu_to_um [$die xMin]]
set die_ly [dbu_to_um [$die yMin]]
set die_width [dbu_to_um [$die dx]]

# west pins stay below the score buffer row
set score_height [dbu_to_um [[[ord::get_db] findMaster $::score_macro] getHeight]]
set west_top [expr {[dbu_to_um [[$block getCoreArea] yMax]] - $score_height - $::macro_halo}]
set west_length [expr {$west_top - $die_ly}]

set pin_width 0.024
set pin_length 0.192
set placed [dict create]
foreach group $::pin_groups {
  lassign $group edge start end names
  set pins [expand_pins $names]
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    set pin [lindex $pins $i]
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which is not a port"
    }
    if {[dict exists $placed $pin]} {
      error "pin order names $pin twice"
    }
    set share [expr {$start + ($end - $start) * ($i + 0.5) / $count}]
    if {$edge eq "south"} {
      set x [snap_to_track $::south_pin_layer [expr {$die_lx + $share * $die_width}]]
      place_pin -pin_name $pin -layer $::south_pin_layer \
        -location [list $x [expr {$die_ly + $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    } elseif {$edge eq "west"} {
      set y [snap_to_track $::west_pin_layer [expr {$die_ly + $share * $west_length}]]
      place_pin -pin_name $pin -layer $::west_pin_layer \
        -location [list [expr {$die_lx + $pin_length / 2}] $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    } else {
      error "pin order uses edge $edge"
    }
    dict set placed $pin $edge
  }
}

foreach bterm [$block getBTerms] {
  set sig_type [$bterm getSigType]
  if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

puts "pins: [dict size $placed] ports placed from the pin order"
