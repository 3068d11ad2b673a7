set resets [get_ports {rst_n presetn trst_n}]

# the resets are asynchronous to every clock. each reaches only the first stage of its synchronizer and
# the asynchronous clears of the tap controller, so it is bounded from its pin and needs no hold check
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
