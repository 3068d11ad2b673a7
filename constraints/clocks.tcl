create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
create_clock -name tap_clk -period $tap_period [get_ports tck]

# setup uncertainty is 3% of each period
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks apb_clk]
set_clock_uncertainty -setup [expr {0.03 * $tap_period}] [get_clocks tap_clk]
set_clock_uncertainty -hold 8 [all_clocks]
