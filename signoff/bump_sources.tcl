# bump array, with the pad under each bump taken as 16 um square
set pitch 50.0
set offset 25.0
set footprint 16.0
set layer_name M9

read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($units)}]
set die_bottom [expr {[$die yMin] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]

# straps of each rail on the top layer, in um
foreach rail {VDD VSS} {
    set straps($rail) {}
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "bump_sources.tcl: the database has no net $rail"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend straps($rail) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
        }
    }
}

# the rails alternate on one array, with VDD on the bump nearest the die's lower left corner. each bump
# feeds its own rail's straps wherever they pass under its footprint, at points one strap width apart
set half [expr {$footprint / 2.0}]
foreach rail {VDD VSS} { set points($rail) {} }
for {set column 0} {$die_left + $offset + $column * $pitch < $die_right} {incr column} {
    for {set row 0} {$die_bottom + $offset + $row * $pitch < $die_top} {incr row} {
        set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$die_left + $offset + $column * $pitch}]
        set y [expr {$die_bottom + $offset + $row * $pitch}]
        foreach strap $straps($rail) {
            lassign $strap left bottom right top
            set left [expr {max($left, $x - $half)}]
            set right [expr {min($right, $x + $half)}]
            set bottom [expr {max($bottom, $y - $half)}]
            set top [expr {min($top, $y + $half)}]
            if {$left >= $right || $bottom >= $top} continue
            lassign $strap strap_left strap_bottom strap_right strap_top
            if {$strap_top - $strap_bottom >= $strap_right - $strap_left} {
                set width [expr {$strap_right - $strap_left}]
                set centre [expr {($left + $right) / 2.0}]
                for {set along [expr {$bottom + $width / 2.0}]} {$along <= $top - $width / 2.0 + 1e-6} {set along [expr {$along + $width}]} {
                    lappend points($rail) [list $centre $along]
                }
            } else {
                set width [expr {$strap_top - $strap_bottom}]
                set centre [expr {($bottom + $top) / 2.0}]
                for {set along [expr {$left + $width / 2.0}]} {$along <= $right - $width / 2.0 + 1e-6} {set along [expr {$along + $width}]} {
                    lappend points($rail) [list $along $centre]
                }
            }
        }
    }
}

set file [open $::env(SOURCES_TOML) w]
puts $file "# written by signoff/bump_sources.tcl from the M9 straps of the layout"
puts $file "\[power\]"
foreach rail {VDD VSS} {
    if {![llength $points($rail)]} {
        error "bump_sources.tcl: no $layer_name strap of $rail passes under its bumps"
    }
    puts $file "sources.$rail = \["
    foreach point $points($rail) {
        puts $file [format {    ["%s", %.3f, %.3f],} $layer_name {*}$point]
    }
    puts $file "\]"
}
close $file
