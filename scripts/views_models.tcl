source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "views models: FAIL, $message"
  exit 1
}

set mode [setting MODE ""]
if {$mode ni {func scan_shift}} {
  fail "MODE must be func or scan_shift, not '$mode'"
}
set corner [setting CORNER ""]
if {$corner ni {SS TT FF}} {
  fail "CORNER must be SS, TT or FF, not '$corner'"
}
set views [setting VIEWS build/bonobo_idx/views]
set model [setting MODEL [file join $views bonobo_idx_${mode}_$corner.lib]]
if {![file readable $model]} {
  fail "no model at $model"
}

read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]

# a fresh timer reads the model back, as the top will read it
set listing [exec sta -no_init -no_splash << [string map [list @model [file normalize $model]] {
  if {[catch {
    read_liberty @model
    set cell [get_lib_cells */bonobo_idx]
    foreach port [get_lib_pins -of_objects $cell] {
      if {![$port is_bus]} {
        puts "port [get_name $port] [get_property $port is_clock]"
      }
    }
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] ne "NULL"} {
        foreach arc [$arcs timing_arcs] {
          puts "arc [[$arcs from] bus_name] [[$arcs to] name] [$arc from_edge_name] [string map {{ } _} [$arcs role]]"
        }
      }
    }
  } message]} {
    puts "error $message"
  }
  puts done
}] 2>@1]
if {[lindex [split [string trim $listing] \n] end] ne "done" || [regexp -line {^error (.*)$} $listing -> message]} {
  fail "a fresh sta does not read $model: [string range $listing 0 400]"
}

# ports and clocks
set ports {}
set clocks {}
foreach {-> name clock} [regexp -all -inline -line {^port (\S+) (\d)$} $listing] {
  lappend ports $name
  if {$clock} {
    lappend clocks $name
  }
}
set expected [lmap bterm [$block getBTerms] { $bterm getName }]
if {[lsort $ports] ne [lsort $expected]} {
  set missing [lmap name $expected { if {$name in $ports} continue; set name }]
  set extra [lmap name $ports { if {$name in $expected} continue; set name }]
  fail "$model has [llength $ports] ports, the database [llength $expected]; missing {$missing}, extra {$extra}"
}
if {[lsort $clocks] ne {clk pclk tck}} {
  fail "$model has the clocks {$clocks}, not clk, pclk and tck"
}

# arcs of each clock. tdo and its enable are the only outputs on the fall of tck
set timed {}
set related {}
foreach {-> from to edge role} [regexp -all -inline -line {^arc (\S+) (\S+) (\S+) (\S+)$} $listing] {
  dict set timed [list $from $edge $role] 1
  dict set timed [list $from $to $edge $role] 1
  dict lappend related [list $to $role] "$from $edge"
}
set arcs {
  clk rise {setup hold Reg_Clk_to_Q}
  pclk rise {setup hold Reg_Clk_to_Q}
  tck rise {setup hold}
  tck fall {Reg_Clk_to_Q}
}
foreach {clock edge roles} $arcs {
  foreach role $roles {
    if {![dict exists $timed [list $clock $edge $role]]} {
      fail "$model has no $role arc on the $edge of $clock"
    }
  }
}

# in shift, every scan port is timed, so that the top closes shift through them at 100 MHz. every chain ends
# in the clk domain, and a chain takes scan_in on the clock of its first flop
set scan_arcs 0
set scan_clocks {}
if {$mode eq "scan_shift"} {
  foreach port [lsort -dictionary [lsearch -all -inline -regexp $expected {^scan_(in|out)\[\d+\]$|^scan_en$}]] {
    if {[string match scan_out* $port]} {
      if {![dict exists $timed [list clk $port rise Reg_Clk_to_Q]]} {
        fail "$model has no clock-to-output arc of $port on the rise of clk"
      }
      incr scan_arcs
      continue
    }
    foreach role {setup hold} {
      if {![dict exists $related [list $port $role]]} {
        fail "$model has no $role arc of $port"
      }
      incr scan_arcs
    }
    set clocks [lsort -unique [dict get $related [list $port setup]]]
    if {$clocks ne [lsort -unique [dict get $related [list $port hold]]]} {
      fail "$model checks the setup of $port on {$clocks} and its hold on {[lsort -unique [dict get $related [list $port hold]]]}"
    }
    if {$port eq "scan_en" && "clk rise" ni $clocks} {
      fail "$model has no setup arc of scan_en on the rise of clk"
    }
    if {$clocks ne {{clk rise}}} {
      lappend scan_clocks "$port on [join $clocks {, }]"
    }
  }
  if {$scan_arcs != 74} {
    fail "$model has $scan_arcs scan arcs, and 24 chains with scan_en need 74"
  }
}

# clock to output, at the smallest load of a port's table
proc clock_to_output {model port clock type} {
  set text [read [set channel [open $model]]]
  close $channel
  set at [string first "pin(\"$port\")" $text]
  if {$at < 0} {
    fail "$model has no pin $port"
  }
  set next [string first "pin(" $text [expr {$at + 4}]]
  set text [string range $text $at [expr {$next < 0 ? "end" : $next - 1}]]
  set pattern [string map [list @clock $clock @type $type] \
    {related_pin : "@clock";\s*timing_type : @type;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)}]
  if {![regexp $pattern $text -> delay]} {
    fail "$model gives $port no $type delay from $clock"
  }
  return $delay
}

set outputs(func) {s_axis_tready clk rising_edge apb_pready pclk rising_edge tap_tdo tck falling_edge}
set outputs(scan_shift) {scan_out[0] clk rising_edge scan_out[23] clk rising_edge tap_tdo tck falling_edge}
foreach {port clock type} $outputs($mode) {
  puts [format "views models: %s %s clock-to-output %s %.1f ps" $mode $corner $port [clock_to_output $model $port $clock $type]]
}

# the fast and typical views are held against the slow one
if {$corner ne "SS"} {
  set slow [setting SLOW [file join $views bonobo_idx_${mode}_SS.lib]]
  if {![file readable $slow]} {
    fail "no slow view $slow to compare the $corner view with"
  }
  foreach {port clock type} $outputs($mode) {
    set this [clock_to_output $model $port $clock $type]
    set reference [clock_to_output $slow $port $clock $type]
    if {$this >= $reference} {
      fail "$port clock-to-output is $this ps at $corner and $reference ps at SS"
    }
  }
}

set shift [expr {$scan_arcs ? ", the setup and hold of every scan_in and scan_en, the clock-to-output of every scan_out on clk" : ""}]
if {[llength $scan_clocks]} {
  puts "views models: scan inputs [join $scan_clocks {; }], the others on clk rise"
}
puts "views models: $model, $mode at $corner, [llength $ports] ports of the database, clocks clk pclk tck with their arcs$shift"
