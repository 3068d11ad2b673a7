# The platform's adjustment of 0.25 on every layer stays. The clock tree
# keeps M4 to M7 as the platform sets it.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# bist select
source [file join [file dirname [info script]] free_bist_select.tcl]
