set core [get_clocks core_clk]
set apb [get_clocks apb_clk]
set tap [get_clocks tap_clk]

# the three clocks are asynchronous. every crossing ends on a synchronizer or on held data that a
# synchronized flag qualifies, so each is bounded to one core period and needs no hold check
set_max_delay 1000 -ignore_clock_latency -from $core -to [list $apb $tap]
set_max_delay 1000 -ignore_clock_latency -from $apb -to [list $core $tap]
set_max_delay 1000 -ignore_clock_latency -from $tap -to [list $core $apb]
set_false_path -hold -from $core -to [list $apb $tap]
set_false_path -hold -from $apb -to [list $core $tap]
set_false_path -hold -from $tap -to [list $core $apb]
