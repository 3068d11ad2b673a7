source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "views constraints: FAIL, $message"
  exit 1
}

# clocks and scan controls of each mode, periods in ps
set modes {
  func         {clocks {core_clk clk 1000 apb_clk pclk 10000 tap_clk tck 20000} scan_mode 0 scan_en 0}
  bist         {clocks {core_clk clk 1000 apb_clk pclk 10000 tap_clk tck 20000} scan_mode 0 scan_en 0}
  scan_capture {clocks {core_clk clk 1000 apb_clk pclk 10000 tap_clk tck 20000} scan_mode 1 scan_en 0}
  scan_shift   {clocks {core_clk clk 10000 apb_clk pclk 10000 tap_clk tck 10000} scan_mode 1 scan_en X}
}
set mode [setting MODE ""]
if {![dict exists $modes $mode]} {
  fail "MODE must be one of [dict keys $modes], not '$mode'"
}
set netlist [setting NETLIST build/bonobo_idx/views/bonobo_idx.v]
set constraints [setting SDC build/bonobo_idx/views/bonobo_idx_$mode.sdc]
foreach file [list $netlist $constraints] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# kit views and netlist
suppress_msg 1212
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_verilog $netlist
link_design bonobo_idx

# the flattened constraints must read without a warning, or an object that they name is missing
sta::redirect_string_begin
set code [catch {read_sdc $constraints} message]
set log [sta::redirect_string_end]
if {$code} {
  fail "read_sdc stops on $constraints: $message"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings reading $constraints, first: [lindex $warnings 0]"
}

# clocks
set expected [dict get $modes $mode clocks]
set found {}
foreach clock [all_clocks] {
  set sources [lmap port [get_property $clock sources] { get_full_name $port }]
  lappend found [get_name $clock] [join $sources] [expr {round([get_property $clock period])}]
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] of $constraints is not propagated"
  }
}
set found [concat {*}[lsort -index 0 [lmap {name source period} $found { list $name $source $period }]]]
set wanted [concat {*}[lsort -index 0 [lmap {name source period} $expected { list $name $source $period }]]]
if {$found ne $wanted} {
  fail "$constraints has the clocks {$found}, not {$wanted} (name, port, period in ps)"
}

# scan controls
set controls {}
foreach port {scan_mode scan_en} {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne [dict get $modes $mode $port]} {
    fail "$port is $value in $constraints, not [dict get $modes $mode $port]"
  }
  lappend controls "$port $value"
}

set clocks [lmap {name source period} $found { format "%s on %s %d ps" $name $source $period }]
puts "views constraints: $constraints in $mode, [join $clocks {, }], [join $controls {, }]"
