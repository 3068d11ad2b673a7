source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [dbu_to_um [$core xMin]]
set core_ux [dbu_to_um [$core xMax]]
set core_uy [dbu_to_um [$core yMax]]

# place_macro moves a macro to the nearest track of its pins, so every request
# sits half an M4 pitch low and the macro never crosses the north core edge
set m4_pitch [dbu_to_um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set north_y [expr {$core_uy - $m4_pitch / 2}]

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
set score_height [dbu_to_um [$score_master getHeight]]
set score_y [expr {$north_y - $score_height}]
set x $core_lx
foreach {west east} $score {
  place_macro -macro_name [$west getName] -location [list $x $score_y] -orientation MY
  set x [expr {$x + $score_width + $::score_channel}]
  place_macro -macro_name [$east getName] -location [list $x $score_y] -orientation R0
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
set bank_height [dbu_to_um [$bank_master getHeight]]
set east_x [expr {$core_ux - $bank_width}]
set west_x [expr {$east_x - $::bank_channel - $bank_width}]
foreach {upper lower} $bank x [list $west_x $east_x] {
  place_macro -macro_name [$upper getName] -location [list $x [expr {$north_y - $bank_height}]] \
    -orientation R0
  set lower_y [expr {[dbu_to_um [[$upper getBBox] yMin]] - $m4_pitch - $bank_height}]
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation R0
}

set gap [expr {$west_x - $score_ux}]
if {$gap < 2 * $::macro_halo} {
  error [format "score buffer and banks overlap: %.2f um between them" $gap]
}
puts [format "macros: score buffer ends at %.2f um, banks start at %.2f um" $score_ux $west_x]
