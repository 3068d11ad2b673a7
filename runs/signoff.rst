Sign-off of the routed layout
=============================

``make signoff`` at commit ``e84eaed`` ran ``signoff run
signoff/bonobo_idx.toml`` on the layout that ``make final`` built from the RTL
and flow of commit ``a63e9e3``, and then the project's own checks. The later
commits change only documents, run records and the empty pending list. The
run ended::

  SIGNOFF PASS bonobo_idx: 30 passed; not applicable: frozen, antenna, levels, faults

and every own check passed, so ``make`` returned 0. ``runs/signoff.csv``
holds the figures of the same layout, written by ``signoff run --record``
about twenty minutes earlier, and the record check of this run compared against it.

Results
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Measured
   * - Setup, func, bist and scan_capture at SS
     - +17.5 ps, worst at ``u_lane[1]`` block sum row registers
   * - Setup, scan_shift at SS
     - +141.5 ps, at ``u_tap/tap_tdo``
   * - Hold, every mode
     - +30.7 ps at SS, +7.9 ps at FF
   * - Clock-pin slew at TT
     - 22.6 ps (limit 60 ps)
   * - Port register skew, core_clk at SS
     - 27.3 ps (limit 50 ps)
   * - Static IR drop at the workload power
     - VSS 1.72%, VDD 0.87% (limit 2.4%)
   * - Workload power
     - 61.42 mW, of which 37.33 mW in the macros
   * - DRC
     - 0 violations beyond the classes stock blocks show
   * - Router violations, LVS, equivalence, rtl match, gate simulation
     - 0, pass, pass, pass, 24 of 24
   * - Bench, coverage, mutants
     - 17 of 17, 99.56% lines and 96.74% branches, 100% and 100%
   * - Selection time, 8,192 tokens and k = 2,048
     - 8,548 cycles

The setup item of sign-off itself reads 0 ns in each mode. That path ends at
the lockup latch ``scan_lockup_chain15_0`` after the falling-edge TDO flops,
which borrows its slack. The figures above are the worst flop endpoints in
the reports.

.. list-table:: Own checks in the same ``make signoff``
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/tdo_delay.tcl``
     - ``tap_tdo`` 0.251 ns at SS and 0.132 ns at FF from the fall of ``tck``
   * - ``scripts/scan_report.tcl``
     - 24 chains of 307 to 308 flops, spread 0.32%, 4 lockup latches
   * - ``scripts/scan_shift_sim.sh``
     - 24 passed, 0 failed
   * - ``scripts/shift_power.sh``
     - shift 10.82 mW against the workload's 61.42 mW (0.176)
   * - ``scripts/vt_share.tcl``
     - SLVT 636 of 62,401 cells (1.0%)
   * - ``scripts/utilization.tcl``
     - 51.95% against 52%
   * - ``scripts/reset_xcheck.sh``
     - 1 passed, 0 failed

The SDC sets no slew limit on clock paths, so the project's own clock-slew
measurement is not required, and none was run. Sign-off's clocks check reads
the clock-pin slew at TT.

Hand-off views
--------------

``make views`` then wrote the views of the same layout from sign-off's
parasitics, one corner a session, and its checks passed: the abstract has 510
pins on the database's layers and positions with the supplies on M9, and each
Liberty model reads back with the block's ports and clocks.

.. list-table:: Clock-to-output in the timing models, smallest load
   :header-rows: 1

   * - Port
     - SS
     - TT
     - FF
   * - ``s_axis_tready``
     - 567.2 ps
     - 420.1 ps
     - 337.8 ps
   * - ``apb_pready``
     - 292.5 ps
     - 212.9 ps
     - 167.1 ps
   * - ``tap_tdo``
     - 211.5 ps
     - 150.2 ps
     - 116.0 ps

Path to the pass
----------------

The first routed layout (commit ``b71dbb5``) failed on unbuffered BIST select
nets, scan-shift hold into the TAP and APB synchronizers, M6.W.2 in the grid's
via stacks, the scan ports' missing delays and the VSS drop. The flow then
freed the BIST select for repair, dropped shift hold between domains into
functional data pins, gave the scan ports delays and rebuilt the grid
(``power_grid.rst``). The second layout (commit ``6d74978``) passed DRC and IR
but left 20 scan ports unbuffered, 60 ps of shift setup into the TDO flops'
scan enable, 49 ps of shift hold on ``scan_en`` and two slews 4% over. The
rtl check also matched 101 registers badly, since synthesis had merged the
block sums' partial rows into two memory words.

.. list-table:: The three layouts
   :header-rows: 1

   * - Layout
     - Failing checks
   * - first, ``b71dbb5``
     - electrical, slack, drc, constrained, ir
   * - second, ``6d74978``
     - electrical, slack, sdc, rtl
   * - third, ``a63e9e3``
     - none

For the third layout the scan step buffers the 49 scan ports and feeds the
two falling-edge TDO flops' scan enable from a buffer beside them. The hold
pass times ``scan_en``, global-route repair aims 15% below the slew limit and
the scan ports take 250 ps outside shift. The RTL keeps each partial row as a
register of its own (commit ``74cacbb``).

Not checked
-----------

Sign-off's DRC ran on 85 of the die's 425 windows, as it draws them. The rtl
check rests 8 of 24,332 compare points (bits of ``u_apb.bist_addr_copy``) on
20,000 random cycles rather than a proof. The macros' timing and power come
from typical views and the stated ``power.macro_mw``.
