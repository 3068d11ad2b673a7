Clock tree
==========

The clock tree stage reads the placed database after scan stitching. The
stitch put 7,390 scan flops into 24 chains of 307 to 308 flops with four
lockup latches, and detailed placement moved the latches at most 19.8 um.
``make cts`` then builds one tree for each of ``core_clk``, ``apb_clk`` and
``tap_clk`` from BUFx12 buffers, estimated on M5, and repairs setup and hold
at SS and FF with a 15 ps hold margin. A second hold pass with ``scan_en``
free found no shift path left to mend. Both runs took about 6 minutes on
eight threads.

First tree
----------

The tree builder put the 20 clock gates and macro pins of ``core_clk`` on
a macro tree of their own and skipped each macro clock pin behind its gate::

  [INFO CTS-0011]  Clock net "clk" for macros has 20 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 4569 sinks.
  [WARNING CTS-0041] Net "u_score_buffer\/u_bank[5].u_ram\/macro_clk" has 1 sinks. Skipping...
  [INFO RSZ-0032] Inserted 5839 hold buffers.

Setup and hold were met at both corners, but ``flow/clock_report.tcl`` at TT
showed 306 ps of slew on ``u_score_buffer/u_bank[5].u_ram/u_macro/clk``,
against the 60 ps limit. Each score bank's ICGx1 sits near its enable logic,
about 70 um from the macro's clock pin on the west edge, and drives that
wire alone.

Fix
---

After the tree, ``flow/cts_repair.tcl`` puts a BUFx12 4 um west of every
macro clock pin that a clock gate drives directly, before timing repair.
The register files' pins already had a small tree and keep it.

.. list-table:: Clock figures at TT, placement parasitics
   :header-rows: 1

   * - Pins
     - First tree
     - With macro buffers
   * - core_clk registers, latency
     - 382 to 432 ps, mean 403 ps
     - 382 to 432 ps, mean 403 ps
   * - core_clk macros, latency
     - 359 to 392 ps
     - 289 to 386 ps
   * - Worst clock-pin slew, registers
     - 29.8 ps
     - 29.8 ps
   * - Worst clock-pin slew, macros
     - 306.0 ps
     - 40.7 ps
   * - apb_clk registers, latency
     - 117 to 127 ps
     - 117 to 127 ps
   * - tap_clk registers, latency
     - 85 to 91 ps
     - 85 to 91 ps

The macros now take their clock 17 to 114 ps ahead of the registers' mean.
Timing repair absorbed that, so the macro pins stay on the gates' own
branches instead of moving onto the register tree.

.. list-table:: Slack after the tree, placement parasitics
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - 0.0 ps
     - +27.7 ps
   * - FF
     - 0.0 ps
     - +14.8 ps

The setup WNS of 0.0 ps at both corners is the lockup latch
``scan_lockup_chain15_0``, which borrows time from ``tap_clk``. The worst
flop endpoint of ``core_clk`` is positive.
