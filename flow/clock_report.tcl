source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner $::env(CORNER_NAME)
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::env(PLATFORM_DIR) $::platform_dir
source [file join $::flow_dir setrc.tcl]

set ::env(CONSTRAINTS_DIR) [file normalize [file join $::flow_dir .. constraints]]
set ::clock_tree_built 1
source $::env(SDC)

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# latency and slew at every register and macro clock pin
set figures [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set kind register
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind macro
  }
  dict lappend figures [list $clock $kind] [list [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max] [get_full_name $pin]]
}

set report [open $::env(REPORT) w]
puts $report "clock kind pins latency_min_ps latency_mean_ps latency_max_ps slew_max_ps worst_slew_pin"
dict for {key entries} $figures {
  lassign $key clock kind
  set latencies [lmap entry $entries {lindex $entry 0}]
  set worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
  puts $report [format "%s %s %d %.1f %.1f %.1f %.1f %s" $clock $kind [llength $entries] \
    [tcl::mathfunc::min {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies] [lindex $worst 1] [lindex $worst 2]]
}
close $report
