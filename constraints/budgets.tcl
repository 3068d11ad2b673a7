source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set tap_outside [at_mean_arrival tap_clk]

# key stream
set key_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 450 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# index stream
set index_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 400 $index_outputs
set_output_delay {*}$core_outside -min 0 $index_outputs
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# tap
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_input_delay {*}$tap_outside -max 10000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs

# tdo and its enable launch on the falling edge of tck, as IEEE 1149.1 requires. counted from the next
# rising edge, where the tester samples, a 10 ns budget would leave no time, so it counts from the fall
set_output_delay {*}$tap_outside -clock_fall -max 10000 $tap_outputs
set_output_delay {*}$tap_outside -clock_fall -min 0 $tap_outputs

# scan
# the scan ports carry test data only while shifting, which scan_shift times against the tester's 4 ns.
# here they take a quarter of a core period on the core clock. a chain that starts in the apb or tap domain
# is then a crossing from the core clock, which the bound of one period in crossings.tcl must still cover
set_input_delay {*}$core_outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
