if {[catch {

# sign-off power corner
set file [open $env(LIBRARIES)]
foreach library [split [string trim [read $file]] \n] {
    read_liberty $library
}
close $file

read_db $env(DATABASE)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(SPEF)] 1]
read_spef $env(SPEF)
sta::set_path_divider /

# Only the ports' drivers and loads are taken from the constraints, as in the
# sign-off run, so that every clock toggles at the rate the simulation shows.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(SIGNOFF)/power/ports.sdc

# activity of every net from the simulation
set file [open $env(ACTIVITY)]
while {[gets $file line] >= 0} {
    lassign $line name density duty
    set activity($name) [list $density $duty]
}
close $file
foreach net [get_nets -hierarchical *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$activity($name)
    }
}
foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
    }
}

# annotated pins
set pins 0
set unannotated [open $env(WORK)/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $unannotated [get_full_name $pin]
        }
    }
}
close $unannotated

# power of each instance
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}
set table [open $env(WORK)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells 0.0
set macros 0.0
set used {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    if {$cell in $blocks} {
        set macros [expr {$macros + [lindex $power 3]}]
        lappend used $cell
    } else {
        set cells [expr {$cells + [lindex $power 3]}]
    }
}
close $table

puts "PINS $pins"
puts "MACROS [lsort -unique $used]"
puts "POWER $cells $macros"

} message]} {
    puts "Error: $message"
    exit 1
}
