First sign-off of the routed layout
===================================

``make signoff`` ran ``signoff run signoff/bonobo_idx.toml`` on
``build/bonobo_idx/final.odb`` and ``final.gds`` of commit ``b71dbb5``.
Placement, structure, equivalence, the bench, macros, crossings, LVS,
parasitics, corners, gate simulation, power, routing, exceptions, clocks and
the SDC checks pass. The functional mode meets setup and hold at every
corner, and the clocks check passes its clock-pin slew and port skew items.
The project's own checks of the same database pass, as ``final.rst`` lists.

The layout comes from the placed database of 19:06, which predates the
threshold-byte fix of ``781a1f3``. Sign-off's equivalence check compared it
with the ``synth.v`` of that RTL. ``make final`` from the current RTL
rebuilds synthesis and placement first, about 80 minutes to GDS on eight
threads at this run's stage times.

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - electrical
     - ``slew/func/SS: 2835 pins over; worst u_radix/u_hist[0].u_regfile/_164_/A 3.943 ns (at most 0.32)``
     - ``bist_active`` drives 197 wrapper mux pins from one INVx1, and each
       bank's own select net (``u_bank[4].u_ram/_020_``) 139 more. The
       functional SDC holds the BIST select by case analysis, so
       ``repair_design`` leaves those nets alone at placement and at global
       route, as it did ``scan_en`` before it was freed.
   * - slack
     - ``setup/bist/SS: -0.32818 ns``, ``setup/scan_capture/SS: -1.7305 ns``
     - The same unbuffered select nets. The flow repairs the functional mode
       only, so BIST and capture paths through them are not repaired.
   * - slack
     - ``hold/scan_shift/SS: -0.3316 ns, u_tap/request$_DFFE_PN0P_/QN to u_tap/u_request_sync/stage1$_DFF_P_/D; 117 of 21856 endpoints miss``
     - In shift mode the three clocks share one source, so the crossings into
       the synchronizers are hold-timed. ``core_clk`` arrives about 400 ps
       after ``tap_clk`` at SS. The hold pass with ``scan_en`` free keeps the
       functional clock groups and never sees these paths.
   * - drc
     - ``rule/M6.W.2: 276 of 'Max. vertical width of M6 : 640nm' at (202.45, 96.71)``
     - Not yet traced. The first markers lie east of the score banks.
   * - constrained
     - ``input_delay/func: 24 inputs have no set_input_delay: scan_in[0]``
     - The functional, BIST and capture SDCs leave ``scan_in`` and
       ``scan_out`` without delays.
   * - ir
     - ``drop/VSS: 3.4346 % (at most 2.4), 24 mV at u_radix/u_hist[2].u_regfile/u_macro``
     - The VSS grid near the register files, from the floorplan's grid.
   * - coverage
     - ``score window: token 0 not served within 8 pclk cycles of the write while idle``
     - A bench run of the RTL, ``+test=edges``, and not the layout. The
       bench counted the window's 8-cycle bound from the SCORE_INDEX write,
       while the fetch waits for the slice to fall idle. Counted from the
       first STATUS read that shows idle, bench and coverage pass.

A trial hold repair of the clock-tree database under the shift constraints
(all three clocks related) found 689 hold misses, worst -353.8 ps at
``u_tap/u_request_sync/stage1``. ``repair_timing -hold`` undid its buffers
and ended at -217.5 ps with two buffers::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That trial was not taken into the flow. Each synchronizer's first stage
needs about 400 ps of delay at SS, which points to delay cells on the few
crossing nets or to balancing ``tap_clk`` and ``apb_clk`` against
``core_clk`` in shift mode, rather than to more hold buffers.
