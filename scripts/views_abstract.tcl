source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "views abstract: FAIL, $message"
  exit 1
}

read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]
set die [$block getDieArea]

set abstract [setting LEF build/bonobo_idx/views/bonobo_idx.lef]
if {![file readable $abstract]} {
  fail "no abstract at $abstract"
}
read_lef $abstract
set master [[ord::get_db] findMaster bonobo_idx]
if {$master eq "NULL"} {
  fail "$abstract holds no macro bonobo_idx"
}

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "$abstract is [dbu_to_um [$master getWidth]] by [dbu_to_um [$master getHeight]] um, the die [dbu_to_um [$die dx]] by [dbu_to_um [$die dy]] um"
}

# pins, each on the database's layer and position
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "$abstract has [llength [$master getMTerms]] pins, the database [llength [$block getBTerms]]"
}
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$abstract has no pin $name"
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $drawn]} {
    fail "pin $name of $abstract has no shape"
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    foreach shape $drawn {
      if {[lindex $shape 0] ne "M9"} {
        fail "supply pin $name of $abstract has a shape on [lindex $shape 0]"
      }
    }
  }
  if {[lsort $drawn] ne [lsort $placed]} {
    fail "pin $name is [lsort $drawn] in $abstract and [lsort $placed] in the database"
  }
}
if {$supplies != 2} {
  fail "$abstract has $supplies supply pins, not VDD and VSS"
}

# obstructions over every signal layer, inside the outline
foreach layer $::signal_layers {
  set found 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    incr found
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die dx] || [$box yMax] > [$die dy]} {
      fail "an obstruction of $abstract on $layer reaches outside the outline"
    }
  }
  if {!$found} {
    fail "$abstract has no obstruction on $layer"
  }
}

puts [format "views abstract: %s, %.3f by %.3f um, %d pins on the database's layers and positions, VDD and VSS on M9, obstructions on %s to %s" \
  $abstract [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]] [llength [$master getMTerms]] \
  [lindex $::signal_layers 0] [lindex $::signal_layers end]]
