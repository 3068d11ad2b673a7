source [file join [file dirname [info script]] setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

# VIEW layout writes the netlist and the abstract, sdc one mode's constraints, model one mode's timing
# model at one corner
set view [setting VIEW ""]
if {$view ni {layout sdc model}} {
  fail "VIEW must be layout, sdc or model, not '$view'"
}
set mode [setting MODE func]
if {$mode ni {func bist scan_capture scan_shift}} {
  fail "MODE must be func, bist, scan_capture or scan_shift, not '$mode'"
}
set corner [setting CORNER SS]
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
}
set views [setting VIEWS build/bonobo_idx/views]
file mkdir $views
set start [clock seconds]

# kit views
# the kit's clock gate puts a condition on its falling-only arc, which then disables the default arc of a
# gate held open, and the shift model lost the arcs of chains that start on an observation register.
# sign-off reads the sequential views without that condition, and so do the models
if {$view ne "layout"} {
  set work [file join [file dirname $views] view_liberty]
  file mkdir $work
  suppress_message STA 1212
  foreach lib [liberty_files $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib [file join $work [file tail $lib]]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
    }
    read_liberty $lib
  }
}

# layout
read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]

# the tree builder escapes the slash in names that it takes from a kept module's nets, and sign-off
# unescapes them before it extracts. they are unescaped here too, so that the netlist, the constraints and
# the models use the spef's names
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# netlist and abstract
if {$view eq "layout"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist [file join $views bonobo_idx.v]
  write_verilog -remove_cells $physical $netlist

  set abstract [file join $views bonobo_idx.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  puts "views: $netlist and $abstract in [expr {[clock seconds] - $start}] s"
  exit 0
}

# parasitics
set spef [setting SPEF build/signoff/bonobo_idx/parasitics/$corner.spef]
if {![file readable $spef]} {
  fail "no parasitics at $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# the port budgets refer to the mean clock arrival, so the constraints are read on the built tree
set ::clock_tree_built 1

# constraints of a mode, flattened as sign-off's timer holds them at this corner
if {$view eq "sdc"} {
  read_sdc [file join $::flow_dir .. constraints $mode.sdc]
  set_propagated_clock [all_clocks]
  set constraints [file join $views bonobo_idx_$mode.sdc]
  write_sdc -no_timestamp $constraints
  puts "views: $constraints at $corner in [expr {[clock seconds] - $start}] s"
  exit 0
}

# timing model
set models {func views.sdc scan_shift views_scan_shift.sdc}
if {![dict exists $models $mode]} {
  fail "no timing model is written in $mode"
}
read_sdc [setting SDC [file join $::flow_dir .. constraints [dict get $models $mode]]]
set_propagated_clock [all_clocks]

# a driving cell on the clock ports would be counted into every arc of the model
set held [file join $views .bonobo_idx_${mode}_$corner.sdc]
write_sdc -no_timestamp $held
set channel [open $held]
set text [read $channel]
close $channel
file delete $held
if {[regexp -line {^set_driving_cell.*$} $text line]} {
  fail "the model's constraints hold '$line'"
}

set model [file join $views bonobo_idx_${mode}_$corner.lib]
write_timing_model -library_name bonobo_idx_${mode}_$corner -cell_name bonobo_idx $model
puts "views: $model, [file size $model] bytes, in [expr {[clock seconds] - $start}] s"
