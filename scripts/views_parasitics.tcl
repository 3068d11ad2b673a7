source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "views parasitics: FAIL, $message"
  exit 1
}

set corner [setting CORNER ""]
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
}
set netlist [setting NETLIST build/bonobo_idx/views/bonobo_idx.v]
set spef [setting SPEF build/bonobo_idx/views/bonobo_idx_$corner.spef]
foreach file [list $netlist $spef] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# kit views and netlist
suppress_msg 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design bonobo_idx

# every name of the spef must be found in the netlist
sta::redirect_string_begin
set code [catch {read_spef $spef} message]
set log [sta::redirect_string_end]
if {$code} {
  fail "read_spef stops on $spef: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings reading $spef, first: [lindex $warnings 0]"
}

# every driver with a load must be annotated. the tree's dummy loads drive nothing and are skipped
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated {}
set idle 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "cannot find the unannotated driver $name"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  } else {
    incr idle
  }
}
if {$idle != $count - [llength $unannotated]} {
  fail "report_parasitic_annotation lists $count unannotated drivers, of which [expr {$idle + [llength $unannotated]}] were read"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers with a load have no parasitics in $spef, first [lindex $unannotated 0]"
}

puts "views parasitics: $spef at $corner on $netlist, [exec grep -c {^\*D_NET} $spef] nets, every driver with a load annotated, $idle drivers without a load"
