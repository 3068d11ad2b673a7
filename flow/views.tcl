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

set corner [setting CORNER ""]
if {$corner ni {SS FF TT}} {
  fail "CORNER must be SS, FF or TT, not '$corner'"
}
set views [setting VIEWS build/bonobo_idx/views]
file mkdir $views
set start [clock seconds]

# kit views
suppress_message STA 1212
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# layout
read_db [setting DATABASE build/bonobo_idx/final.odb]
set block [ord::get_db_block]

# the tree builder escapes the slash in names that it takes from a kept module's nets, and sign-off
# unescapes them before it extracts. they are unescaped here too, or its spef misses those nets
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# parasitics
set spef [setting SPEF build/signoff/bonobo_idx/parasitics/$corner.spef]
if {![file readable $spef]} {
  fail "no parasitics at $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# every driver with a load must be annotated. the tree's dummy loads drive nothing and are skipped
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set terminal [$block findITerm $name]
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $name]
  }
  if {$terminal eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$terminal getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics from $spef, first [lindex $unannotated 0]"
}

# constraints
set ::clock_tree_built 1
read_sdc [setting SDC constraints/views.sdc]
set_propagated_clock [all_clocks]

# timing model
set model [file join $views bonobo_idx_$corner.lib]
write_timing_model -library_name bonobo_idx_$corner -cell_name bonobo_idx $model

# the netlist, the constraints and the abstract do not depend on the corner, so only the slow session
# writes them. the netlist keeps the unescaped names, as the spef has them
if {$corner eq "SS"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views bonobo_idx.v]
  write_sdc -no_timestamp [file join $views bonobo_idx.sdc]

  set abstract [file join $views bonobo_idx.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  read_lef $abstract
  set master [[ord::get_db] findMaster bonobo_idx]
  if {$master eq "NULL"} {
    fail "$abstract holds no macro bonobo_idx"
  }
  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "$abstract is [dbu_to_um [$master getWidth]] by [dbu_to_um [$master getHeight]] um, the die [dbu_to_um [$die dx]] by [dbu_to_um [$die dy]] um"
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fail "$abstract has [llength [$master getMTerms]] pins, the database [llength [$block getBTerms]]"
  }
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
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach shape $drawn {
        if {[lindex $shape 0] ne "M9"} {
          fail "supply pin $name of $abstract has a shape on [lindex $shape 0]"
        }
      }
      continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    if {[lsort $drawn] ne [lsort $placed]} {
      fail "pin $name is [lsort $drawn] in $abstract and [lsort $placed] in the database"
    }
  }
  puts "views: $abstract, [llength [$master getMTerms]] pins on the database's layers and positions, supplies on M9"
}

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
          puts "arc [[$arcs from] bus_name] [$arc from_edge_name] [string map {{ } _} [$arcs role]]"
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
# tdo and its enable are the only outputs on the fall of tck
set arcs {
  clk rise {setup hold Reg_Clk_to_Q}
  pclk rise {setup hold Reg_Clk_to_Q}
  tck rise {setup hold}
  tck fall {Reg_Clk_to_Q}
}
foreach {clock edge roles} $arcs {
  foreach role $roles {
    if {![regexp -line "^arc $clock $edge $role\$" $listing]} {
      fail "$model has no $role arc on the $edge of $clock"
    }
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

set outputs {s_axis_tready clk rising_edge apb_pready pclk rising_edge tap_tdo tck falling_edge}
foreach {port clock type} $outputs {
  puts [format "views: %s clock-to-output %s %.1f ps" $corner $port [clock_to_output $model $port $clock $type]]
}

# the fast and typical views are held against the slow one, which must come first
if {$corner ne "SS"} {
  set slow [file join $views bonobo_idx_SS.lib]
  if {![file readable $slow]} {
    fail "no slow view $slow to compare the $corner view with"
  }
  foreach {port clock type} $outputs {
    set this [clock_to_output $model $port $clock $type]
    set reference [clock_to_output $slow $port $clock $type]
    if {$this >= $reference} {
      fail "$port clock-to-output is $this ps at $corner and $reference ps at SS"
    }
  }
}

puts "views: $model, [file size $model] bytes, in [expr {[clock seconds] - $start}] s"
