set ::flow_dir [file dirname [file normalize [info script]]]

# outline and utilization
# The core keeps the 578 rows that were sized at RTL freeze for 52% utilization, so that the abstract
# stays the one that the cluster's row of slices is laid out with. Revision 3 adds its memory test
# logic on that outline, and utilization is held to the 53.33% that its synthesis at commit 5cdc472
# measured there, rounded up.
set ::core_rows         578
set ::die_aspect_ratio  1.5
set ::core_margin       2.16
set ::utilization_limit 0.534

# macros
set ::score_macro   fakeram_256x128
set ::score_pattern {u_bank\D*(\d+)}
set ::score_channel 14.0
set ::bank_macro    fakeregfile_64x64
set ::bank_pattern  {u_hist\D*(\d+)}
set ::bank_channel  8.0
set ::macro_halo    2.0
set ::row_min_width 6.0

# layers
set ::south_pin_layer M5
set ::west_pin_layer  M4
set ::signal_layers   {M1 M2 M3 M4 M5 M6 M7}
set ::power_layers    {M8 M9}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# standard-cell and macro area of a block, in um2
proc instance_areas {block} {
  set units [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# instances of one master, ordered by the index that the pattern takes from the path
proc macros_by_index {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macro [$inst getName] does not match $pattern"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# pin order, as groups of {edge start end names}
proc pin_group {edge start end names} {
  lappend ::pin_groups [list $edge $start $end $names]
}

proc read_pin_order {} {
  set ::pin_groups {}
  source [file join $::flow_dir pin_order.tcl]
  return $::pin_groups
}

# a range name[a:b] stands for its bits from a to b in that order
proc expand_pins {names} {
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  return $pins
}

# kit views for the project's own scripts
set ::platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set ::vt_tags {L R SL}

proc platform_lefs {} {
  set lef [file join $::platform_dir lef]
  set files [list [file join $lef asap7_tech_1x_201209.lef]]
  foreach tag $::vt_tags {
    lappend files [file join $lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro [list $::score_macro $::bank_macro] {
    lappend files [file join $lef $macro.lef]
  }
  return $files
}

# Liberty of one corner (SS or FF), every Vt and both macros
proc liberty_files {corner} {
  set lib [file join $::platform_dir lib NLDM]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files [file join $lib asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  foreach macro [list $::score_macro $::bank_macro] {
    lappend files [file join $lib $macro.lib]
  }
  return $files
}
