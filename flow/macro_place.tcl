source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]

# Each macro sits as high under its top edge as keeps its M4 pins on the M4
# tracks, which place_macro would otherwise reach by moving it up, past the edge.
proc place_under {inst x top orientation} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set y [expr {[um_to_dbu $top] - [$master getHeight]}]
  set y [expr {$origin - $pin_center + int(floor(($y + $pin_center - $origin) / double($step))) * $step}]
  place_macro -macro_name [$inst getName] -location [list $x [dbu_to_um $y]] \
    -orientation $orientation -exact
}

# score buffer
# Banks 2k and 2k+1 form a pair whose pin edges face a channel between them.
# The macros carry their pins on the west edge, so the west one of a pair is
# mirrored (MY). Pairs run west to east, flush with the north core edge, and
# the backs of neighbouring pairs abut.
set score [macros_by_index $::score_macro $::score_pattern]
if {[llength $score] != 8} {
  error "expected 8 $::score_macro, found [llength $score]"
}
set score_master [[lindex $score 0] getMaster]
set score_width [dbu_to_um [$score_master getWidth]]
set x $core_lx
foreach {west east} $score {
  place_under $west $x $core_uy MY
  set x [expr {$x + $score_width + $::score_channel}]
  place_under $east $x $core_uy R0
  set x [expr {$x + $score_width}]
}
set score_ux $x

# Global placement spread the wrappers' muxes along the whole channels, where
# the macro pins need the tracks. Soft blockages keep that logic at the channel
# mouths and still let repair buffers in.
foreach {west east} $score {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -soft -region [list [dbu_to_um [$west_box xMax]] [dbu_to_um [$west_box yMin]] \
    [dbu_to_um [$east_box xMin]] [dbu_to_um [$west_box yMax]]]
}

# histogram banks
# Two columns flush with the north-east corner, every bank in R0 with its pins
# facing west. The east column's pins face a channel behind the west column,
# and the west column's pins face the radix logic.
set bank [macros_by_index $::bank_macro $::bank_pattern]
if {[llength $bank] != 4} {
  error "expected 4 $::bank_macro, found [llength $bank]"
}
set bank_master [[lindex $bank 0] getMaster]
set bank_width [dbu_to_um [$bank_master getWidth]]
set east_x [expr {$core_ux - $bank_width}]
set west_x [expr {$east_x - $::bank_channel - $bank_width}]
foreach {upper lower} $bank x [list $west_x $east_x] {
  place_under $upper $x $core_uy R0
  place_under $lower $x [dbu_to_um [[$upper getBBox] yMin]] R0
}

set gap [expr {$west_x - $score_ux}]
if {$gap < 2 * $::macro_halo} {
  error [format "score buffer and banks overlap: %.2f um between them" $gap]
}
puts [format "macros: score buffer ends at %.2f um, banks start at %.2f um" $score_ux $west_x]
