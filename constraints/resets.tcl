set resets [get_ports {rst_n presetn trst_n}]

# the resets are asynchronous to every clock. rst_n and presetn enter two-flop synchronizers and trst_n
# clears the tap controller directly, so each is bounded from its pin and its hold check is dropped
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
