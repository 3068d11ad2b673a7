Sign-off of the routed layout
=============================

The release run, ``make release`` in a fresh clone of commit ``bead341``
(release.rst), rebuilt the block from synthesis to GDS with the ECO stage and
ran ``signoff run signoff/bonobo_idx.toml --release``, the project's checks
and the hand-off views. Sign-off ended::

  SIGNOFF PASS bonobo_idx: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check and view check passed, so ``make`` returned 0.
``runs/signoff.csv`` was then written from the same build by ``signoff run
--record``.

Results
-------

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Item
     - Measured
   * - Setup, flop and macro endpoints at SS
     - +32.3 ps in func, bist and scan_capture, +151.8 ps in scan_shift
   * - Hold, every mode
     - +33.7 ps at SS, +5.4 ps at FF (bist), +8.1 ps at FF in func
   * - Clock-pin slew at TT
     - 22.6 ps (limit 60 ps)
   * - Port register skew, core_clk at SS
     - 31.7 ps (limit 50 ps)
   * - Static IR drop at the workload power
     - VSS 1.72%, VDD 0.87% (limit 2.4%)
   * - Workload power
     - 61.46 mW, of which 37.33 mW in the macros
   * - Outline
     - 38,583 um2 (goal at most 38,600)
   * - DRC
     - 0 violations beyond the classes stock blocks show
   * - Router violations, LVS, equivalence, rtl match, gate simulation
     - 0, pass, pass, pass, 24 of 24
   * - Bench, coverage, mutants
     - 17 of 17, 99.56% lines and 96.74% branches, 100% and 100%
   * - Selection time, 8,192 tokens and k = 2,048
     - 8,548 cycles

Setup margin by mode
--------------------

Sign-off's own setup item reads 0 ns in every mode. That path ends at the
lockup latch ``scan_lockup_chain15_0`` after the falling-edge TDO flops,
which borrows the time it needs from the next phase of ``tck``. The project's
``scripts/setup_margin.tcl`` loads each mode as sign-off does, one mode a
session at SS, and separates edge-triggered endpoints from latches.

.. list-table:: Worst setup slack at SS, release run
   :header-rows: 1

   * - Mode
     - Flops and macro pins
     - Worst endpoint
     - Borrowed at ``scan_lockup_chain15_0``
   * - func
     - +32.3 ps
     - ``u_lane[1]`` block sum partial row register
     - 673.6 ps
   * - bist
     - +32.3 ps
     - the same register
     - 673.6 ps
   * - scan_capture
     - +32.3 ps
     - the same register
     - 673.6 ps
   * - scan_shift
     - +151.8 ps
     - scan enable of ``u_tap/tap_tdo_en``
     - 373.6 ps

The other three lockup latches borrow nothing. The latch is open while
``tck`` is low and its data comes from a flop on the falling edge, so a
borrow of up to half a ``tck`` period is its normal operation.

Earlier layouts
---------------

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

The third layout passed at commit ``e84eaed`` but was built in two steps.
The clean rebuild found that it did not repeat, and why (``rebuild.rst``). The
rebuild read FF hold at +1.1 ps, which the ECO stage raised to +5.4 ps in the
release run.

Not checked
-----------

Sign-off's DRC ran on 85 of the die's 425 windows, as it draws them. The rtl
check rests 8 of 24,332 compare points (bits of ``u_apb.bist_addr_copy``) on
20,000 random cycles rather than a proof. The macros' timing and power come
from typical views and the stated ``power.macro_mw``.
