# the engine's mux-select register, by the cell that synthesis names after it, flat or hierarchical
set bist_register [get_cells -quiet {u_mbist.bist_active$* u_mbist/bist_active$* u_mbist/bist_active_reg*}]
if {[llength $bist_register] != 1} {
    error "bist_select.tcl: expected one register u_mbist bist_active, found [llength $bist_register]"
}
set bist_select [get_pins -of_objects $bist_register -filter "direction == output"]
if {[llength $bist_select] != 1} {
    error "bist_select.tcl: expected one output pin on [get_full_name $bist_register], found [llength $bist_select]"
}

# the ASAP7 flops drive QN, which carries the select inverted
set select_low 0
set select_high 1
if {[get_property $bist_select lib_pin_name] eq "QN"} {
    set select_low 1
    set select_high 0
}
