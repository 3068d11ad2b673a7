source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "path classes: FAIL, $message"
  exit 1
}

proc picoseconds {seconds} {
  if {![string is double -strict $seconds]} {
    fail "cannot read '$seconds' as a time"
  }
  return [expr {$seconds * 1e12}]
}

set sdc [setting SDC ""]
if {![file readable $sdc]} {
  fail "no constraints at '$sdc'"
}
set mode [file rootname [file tail $sdc]]
set start [clock seconds]

# kit views at the slow corner
# the kit's clock gate puts a condition on its falling-only arc, which then disables the default arc of a
# gate held open. sign-off reads the sequential views without that condition, and so does this session
set work [setting WORK build/bonobo_idx/path_classes]
file mkdir $work
suppress_message STA 1212
foreach lib [liberty_files SS] {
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

# layout
read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]

# sign-off unescapes the tree builder's slashes before it extracts, so its spef names them so
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# parasitics
set spef [setting SPEF build/signoff/bonobo_idx/parasitics/SS.spef]
if {![file readable $spef]} {
  fail "no parasitics at $spef"
}
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# every driver with a load must be annotated. the tree's dummy loads drive nothing and are skipped
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set terminal [$block findITerm $name]
  if {$terminal eq "NULL"} {
    # the tree builder's buffers named after nets keep their brackets escaped in the database
    set terminal [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $name]
  }
  if {$terminal eq "NULL"} {
    incr unannotated
    continue
  }
  set net [$terminal getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unannotated
  }
}
if {$unannotated} {
  fail "$unannotated drivers without parasitics from $spef"
}

# constraints of one mode, with the analysis settings of sign-off's timing
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# once the port budgets have asked for clock arrivals, the timer misses a later load until the parasitics
# are read again. they are read a second time, as sign-off reads them
read_parasitics $spef

# worst setup slack of one class of paths, or none where the class is empty
proc worst {label args} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts [format "path classes %s SS: %s none" $::mode $label]
    return
  }
  set path [lindex $paths 0]
  set slack [$path slack]
  if {![string is double -strict $slack]} {
    fail "cannot read the slack of $label in $::mode"
  }
  puts [format "path classes %s SS: %s %+.1f ps to %s" $::mode $label \
    [picoseconds $slack] [get_full_name [$path pin]]]
}

# macro pins and observation flops
set read_pins {}
set input_pins {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach terminal [$instance getITerms] {
    set name [[$terminal getMTerm] getName]
    if {[$terminal getNet] eq "NULL" || $name in {clk rclk wclk}} {
      continue
    }
    set pin [get_pins -quiet "[$instance getName]/$name"]
    if {[$terminal isOutputSignal]} {
      lappend read_pins {*}$pin
    } else {
      lappend input_pins {*}$pin
    }
  }
}
set observe_flops {}
foreach cell [get_cells -quiet *observation*] {
  if {[string match *DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
    lappend observe_flops $cell
  }
}
if {![llength $read_pins] || ![llength $input_pins]} {
  fail "no macro pins found"
}

worst "macro read data" -through $read_pins
worst "macro inputs" -through $input_pins
if {[llength $observe_flops]} {
  worst "into observation flops" -to $observe_flops
  worst "from observation flops" -from $observe_flops
} else {
  puts [format "path classes %s SS: no observation flops" $mode]
}
