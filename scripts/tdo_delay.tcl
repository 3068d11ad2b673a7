source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "tdo delay: FAIL, $message"
  exit 1
}

set corner [setting CORNER ""]
if {$corner ni {SS FF TT}} {
  fail "CORNER must be SS, FF or TT, not '$corner'"
}

suppress_message STA 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]

# sign-off unescapes the tree builder's slashes before it extracts, so its spef names them so
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

set spef [setting SPEF build/signoff/bonobo_idx/parasitics/$corner.spef]
if {![file readable $spef]} {
  fail "no parasitics at $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# functional constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc [setting SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

# the figure counts from the fall of tck at the block's pin. the driving cell's delay in front of the
# pin is left out, and its slew kept
foreach port {tap_tdo tap_tdo_en} {
  sta::redirect_string_begin
  report_checks -fall_from [get_clocks tap_clk] -to [get_ports $port] -path_delay max \
    -format full_clock_expanded -digits 4
  set report [sta::redirect_string_end]
  if {![regexp -line {^\s*\S+\s+(\S+)\s+v tck \(in\)$} $report -> edge]
      || ![regexp -line {^\s*(\S+)\s+data arrival time$} $report -> arrival]
      || ![string is double -strict $edge] || ![string is double -strict $arrival]} {
    fail "cannot read the path from the fall of tck to $port at $corner"
  }
  set delay [expr {($arrival - $edge) / 1000.0}]
  if {$delay <= 0 || $delay >= 10} {
    fail "$port clock-to-pin at $corner reads $delay ns"
  }
  puts [format "%s clock-to-pin %s %.3f ns" $port $corner $delay]
}
