set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints clocks.tcl]]} {
    # the flow reads a copy of this file from its results folder, and names the folder of the parts
    set constraints $::env(CONSTRAINTS_DIR)
}

# the tester drives all three clocks from one source at 100 MHz, so they are related here and every
# lockup latch between domains is timed
set core_period 10000
set apb_period 10000
set tap_period 10000
source [file join $constraints clocks.tcl]
source [file join $constraints derates.tcl]

# shift runs in scan mode. scan_en stays free, so shift and capture paths are both timed
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints ports.tcl]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set tap_outside [at_mean_arrival tap_clk]

# scan, against the core clock since the three clocks share one source
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester to the same 4 ns
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_input_delay {*}$tap_outside -max 4000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs

# tdo and its enable launch on the falling edge of tck, as in the functional modes
set_output_delay {*}$tap_outside -clock_fall -max 4000 $tap_outputs
set_output_delay {*}$tap_outside -clock_fall -min 0 $tap_outputs

source [file join $constraints resets.tcl]

# capture pulses one clock at a time, so no pulse both launches and captures a path between domains. the
# hold check of such a path into a functional data pin is dropped, and the scan inputs behind each lockup
# latch stay timed
set clocks {core_clk apb_clk tap_clk}
foreach capture $clocks {
    set data_pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == D"]
    foreach launch $clocks {
        if {$launch ne $capture} {
            set_false_path -hold -from [get_clocks $launch] -to $data_pins
        }
    }
}
