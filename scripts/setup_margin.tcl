source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "setup margin: FAIL, $message"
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
set work [setting WORK build/bonobo_idx/setup_margin]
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

# worst path to each endpoint
set flops {}
foreach instance [all_registers -edge_triggered] {
  dict set flops $instance 1
}
set latches {}
foreach instance [all_registers -level_sensitive] {
  dict set latches $instance 1
}
set ends [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} {
  fail "$mode has no constrained setup endpoint"
}

set worst_flop {}
set worst_all {}
set borrowing {}
foreach end $ends {
  set slack [$end slack]
  set pin [$end pin]
  if {![string is double -strict $slack]} {
    fail "cannot read the slack at [get_full_name $pin] in $mode"
  }
  if {$worst_all eq "" || $slack < [lindex $worst_all 0]} {
    set worst_all [list $slack $pin]
  }
  if {[$pin is_top_level_port]} {
    continue
  }
  set instance [$pin instance]
  if {[$end is_latch_check] || [dict exists $latches $instance]} {
    dict lappend borrowing $instance $pin
  } elseif {[dict exists $flops $instance] || [[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    if {$worst_flop eq "" || $slack < [lindex $worst_flop 0]} {
      set worst_flop [list $slack $pin]
    }
  }
}
if {$worst_flop eq ""} {
  fail "$mode has no setup endpoint on a flop or macro"
}

# time borrowed at each latch, from the timer's own latch report
set borrowed {}
set named {}
foreach instance [dict keys $latches] {
  dict set named [get_full_name $instance] $instance
}
foreach name [lsort [dict keys $named]] {
  set instance [dict get $named $name]
  if {![dict exists $borrowing $instance]} {
    fail "latch $name has no setup endpoint in $mode"
  }
  set most ""
  foreach pin [dict get $borrowing $instance] {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format full -digits 3
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*actual time borrow\s+(-?[0-9.]+)$} $report -> time]
        || ![string is double -strict $time]} {
      fail "cannot read the time borrowed at [get_full_name $pin] in $mode"
    }
    if {$most eq "" || $time > $most} {
      set most $time
    }
  }
  lappend borrowed [format "%s %.1f" $name [picoseconds [sta::time_ui_sta $most]]]
}

puts [format "setup margin %s SS: flops %+.1f ps at %s, all endpoints %+.1f ps at %s, borrowed ps %s, %d s" \
  $mode [picoseconds [lindex $worst_flop 0]] [get_full_name [lindex $worst_flop 1]] \
  [picoseconds [lindex $worst_all 0]] [get_full_name [lindex $worst_all 1]] \
  [join $borrowed {, }] [expr {[clock seconds] - $start}]]
