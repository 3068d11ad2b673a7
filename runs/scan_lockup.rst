Lockup latches of the final layout
==================================

``scripts/scan_chain_view.tcl`` traced the 24 chains from each ``scan_out``
port back to its ``scan_in`` port in the final database of the release run
(commit ``bead341``, release.rst), with the clocks of
``constraints/scan_shift.sdc``. Every chain matched the stitcher's list
position by position, and every scan flop was on a chain. The chains hold 308
flops each, except chains 22 and 23 with 307. The run printed::

  scan chain view: 24 chains of 307 to 308 flops, 4 lockup latches, 7390 of 7390 scan flops on chains
  scan chain view: PASS, every chain traced, as listed, with a lockup latch at each change of clock or edge

Four lockup latches (``DLLx1``, open while the launching clock is low) sit
where a chain changes clock or edge, all on chains 15 and 16. Each is placed
by its launching flop, 1.1 to 1.4 um away between cell centres. Positions count the
scan flops from 0 at ``scan_in``, and the latch lies between the two
positions given. Instance names are as the database holds them.

.. list-table:: Lockup latches
   :header-rows: 1
   :widths: 22 6 8 30 30

   * - Latch
     - Chain
     - Between
     - Launching flop
     - Capturing flop
   * - ``scan_lockup_chain15_0``
     - 15
     - 1 and 2
     - ``u_tap/tap_tdo_en$_DFF_N_``, ``tap_clk`` fall
     - ``u_tap/idcode_shift\[11\]$_SDFFE_PP1P_``, ``tap_clk`` rise
   * - ``scan_lockup_chain15_1``
     - 15
     - 163 and 164
     - ``u_tap/instruction_shift\[3\]$_SDFFE_PP0P_``, ``tap_clk`` rise
     - ``u_apb_reset_sync/sync_first$_DFF_P_``, ``apb_clk`` rise
   * - ``scan_lockup_chain15_2``
     - 15
     - 306 and 307
     - ``u_apb/apb_pready$_SDFF_PP0_``, ``apb_clk`` rise
     - ``u_mbist/bist_fail_addr\[23\]$_SDFFE_PP0P_``, ``core_clk`` rise
   * - ``scan_lockup_chain16_0``
     - 16
     - 225 and 226
     - ``u_apb/bist_addr_copy\[1\]$_DFFE_PP_``, ``apb_clk`` rise
     - ``u_apb/window_result\[19\]$_DFFE_PP_``, ``core_clk`` rise

Chain 15 begins with the two TDO flops on the falling edge of ``tck``, so it
delivers its first bit after 307 shift cycles. Every scan flop inverts, so
chains 22 and 23, with an odd count, deliver the complement of what was
shifted in, and the other chains deliver it unchanged. These latencies and
polarities are the ones that ``scripts/scan_shift_sim.sh`` drives and checks,
and its run on the same database in the release run passed all 24 chains.
