Final layout
============

``make final`` runs density fill, the final report and the GDS merge on the
routed database, then copies ``6_final.odb`` and ``6_final.gds`` to
``build/bonobo_idx/final.odb`` and ``final.gds``. The report extracts one
SPEF and reads it again for each corner in ``flow/final_timing.tcl``. The
stage took about 4 minutes, the final report 3 min 44 s of it and the GDS
merge 10 seconds. The
fakeregfile and fakeram masters have no GDS and are left empty, as
``GDS_ALLOW_EMPTY`` allows::

  [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

Timing
------

.. list-table:: Slack by stage
   :header-rows: 1

   * - Stage
     - SS setup, core_clk flops
     - SS hold
     - FF hold
   * - Placement, ideal clocks
     - +9.4 ps
     -
     -
   * - Clock tree
     - met
     - +27.7 ps
     - +14.8 ps
   * - Global route
     - +0.46 ps
     - +30.7 ps
     - +14.9 ps
   * - Final, extracted
     - +30.1 ps
     - +27.1 ps
     - +4.2 ps

Setup TNS and hold TNS are 0 at both corners. The flow's overall setup WNS
reads 0.0 ps at every stage because the lockup latch
``scan_lockup_chain15_0`` borrows time. Setup gained about 30 ps from global
route to extraction. The worst FF hold endpoints are ``SI`` pins of
``u_compactor/m_axis_tdata``, and the worst SS setup path still ends in the
block sums of ``u_lane[0]``.

Clocks
------

``flow/clock_report.tcl`` reads the final SPEF with one corner's Liberty.

.. list-table:: Clock latency and clock-pin slew, extracted
   :header-rows: 1

   * - Clock and pins
     - TT latency
     - SS latency
     - FF latency
     - Worst slew at TT
   * - core_clk, 6,857 registers
     - 357 to 398 ps
     - 478 to 529 ps
     - 290 to 327 ps
     - 28.8 ps
   * - core_clk, 12 macros
     - 268 to 409 ps
     - 362 to 532 ps
     - 218 to 338 ps
     - 49.7 ps
   * - apb_clk, 371 registers
     - 103 to 111 ps
     - 141 to 151 ps
     - 81 to 89 ps
     - 20.8 ps
   * - tap_clk, 175 registers
     - 73 to 82 ps
     - 101 to 111 ps
     - 57 to 66 ps
     - 18.6 ps

Every clock pin is under the 60 ps limit at TT. The register skew of
``core_clk`` is 42 ps at TT, 51 ps at SS and 37 ps at FF.

Project checks
--------------

.. list-table:: Checks of final.odb
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_report.tcl``
     - PASS, 24 chains of 307 to 308 flops, 4 lockup latches
   * - ``scripts/scan_shift_sim.sh``
     - 24 passed, 0 failed, in 85 s
   * - ``scripts/vt_share.tcl``
     - PASS, SLVT 373 of 61,918 cells (0.6%)
   * - ``scripts/utilization.tcl``
     - PASS, 51.97% at the floorplan
   * - Router violations
     - 0
