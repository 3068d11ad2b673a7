# south edge, west to east, as shares of the die width
# The key stream runs in dimension order, so element i of the key (bits 4i+3:4i)
# lies above the four lane products that read it.
pin_group south 0.020 0.600 {s_axis_tdata[0:255]}
pin_group south 0.600 0.665 {s_axis_tuser[0:32] s_axis_tvalid s_axis_tlast s_axis_tready}
pin_group south 0.770 0.960 {m_axis_tdata[0:63] m_axis_tkeep[0:7] m_axis_tvalid m_axis_tlast m_axis_tready}

# west edge, south to north, as shares of the edge below the score buffer
# Each chain starts and ends at the west edge, so its two ports sit together.
pin_group west 0.040 0.270 {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
  scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
  scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8]
  scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
  scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14]
  scan_in[15] scan_out[15] scan_in[16] scan_out[16] scan_in[17] scan_out[17]
  scan_in[18] scan_out[18] scan_in[19] scan_out[19] scan_in[20] scan_out[20]
  scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]
}
pin_group west 0.270 0.310 {scan_en scan_mode}
pin_group west 0.420 0.460 {clk rst_n}
pin_group west 0.540 0.860 {
  pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[0:11]
  apb_pwdata[0:31] apb_prdata[0:31] apb_pready apb_pslverr
}
pin_group west 0.880 0.960 {tck trst_n tap_tms tap_tdi tap_tdo tap_tdo_en}
