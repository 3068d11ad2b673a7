source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "views gds: FAIL, $message"
  exit 1
}

read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]
set die [$block getDieArea]

set gds [setting GDS build/bonobo_idx/views/bonobo_idx.gds]
set abstract [setting LEF build/bonobo_idx/views/bonobo_idx.lef]
foreach file [list $gds $abstract] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# the database's outline and pins, from the die's corner, for the stream reader. the stream tags each pin
# shape with the name of the pin's net
set table [file join [setting WORK /tmp] views_gds_pins.[pid].txt]
set channel [open $table w]
puts $channel "units [$block getDbUnitsPerMicron]"
puts $channel "design [$block getName]"
puts $channel "die 0 0 [$die dx] [$die dy]"
puts $channel "layers $::signal_layers"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$bterm getName] [[$bterm getNet] getName] [[$box getTechLayer] getName]\
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}]\
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]"
    }
  }
}
close $channel

# KLayout reads the stream, with the kit's layer map that the flow streams with
set python [setting PYTHON_EXE python3]
set technology [file join $::platform_dir KLayout asap7.lyt]
set code [catch {exec $python [file join [file dirname [info script]] views_gds.py] $gds $table $abstract $technology 2>@1} output]
file delete $table
puts $output
if {[regexp {views gds: FAIL} $output]} {
  exit 1
}
if {$code || ![regexp {^views gds: } [lindex [split $output \n] end]]} {
  fail "the stream check stopped without a result"
}
