set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# loads
set_load 5 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr tap_tdo tap_tdo_en scan_out[*]}]
