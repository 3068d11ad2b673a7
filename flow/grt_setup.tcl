# The platform's adjustment of 0.25 on every layer stays. The clock tree
# keeps M4 to M7 as the platform sets it.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# repair margin
# Routed slews came out up to 4% over the limit on nets that the estimate
# passed, so repair here aims 15% below it.
set ::env(SLEW_MARGIN) 15

# bist select
source [file join [file dirname [info script]] free_bist_select.tcl]
