Revision 2 ECO
==============

Revision 2 of the slice adds STATUS bit 5, ``flag_any``, which is high while
any FLAGS bit is set, and raises the IDCODE version field from 1 to 2
(32'h2B1D_0A5B). It is made as an ECO on the final database of release 1.0
(commit ``bead341``), not by a new build. The frozen RTL, bench and flow
scripts are unchanged, so that ``make`` still rebuilds the 1.0 database. The
RTL and bench change is ``eco/revision2.patch``, which ``make eco1_sources``
applies to a copy under ``build/eco1/src``. The layout change is
``flow/eco1.tcl``, run by ``make eco1``, and its sign-off configuration is
``signoff/bonobo_idx_eco1.toml``.

The change
----------

The patch changes two lines of RTL. ``status_word`` in ``rtl/apb_regs.v``
takes ``|flags`` as bit 5, and ``IDCODE_VALUE`` in ``rtl/tap_ctrl.v`` becomes
32'h2B1D_0A5B. No flop, port, macro, clock or pin is added. The bench of
revision 2 checks the new bit in ``+test=framing`` (set by each of the five
flags alone, kept by writes of 0 and by writes to other registers, cleared
with its flag, held until the last flag is cleared) and in ``+test=resets``
(0 after an APB reset), and reads the new IDCODE through the TAP.

Netlist edit
------------

The edit finds every cell and net by name in the 1.0 netlist and checks the
cell type and the connection that the plan expects before it changes a pin.

IDCODE. Synthesis built the capture of each IDCODE bit into the next-state
gate of its register, an AOI22 for a captured 1 and an OAI22 for a captured 0,
on the register's own output and its neighbour's. Bit 28 goes from 1 to 0 and
bit 29 from 0 to 1, so the two gates trade registers. ``u_tap/_0892_`` (AOI22)
now drives the D pin of ``idcode_shift[29]`` from the outputs of bits 30 and
29, and ``u_tap/_0885_`` (OAI22) drives bit 28 from the outputs of bits 29
and 28. No cell is added, and five nets change.

STATUS bit 5. ``apb_prdata[5]`` loads on the cycle that answers an APB
access. Its D pin is the NOR of the reset and ``u_apb/_1297_``, the inverse of
the register's next state. A STATUS read with a flag set must now load 1, so
``u_apb/_1297_`` is ANDed with the OR of three existing conditions and one new
one: not an aligned read in its answer cycle (``u_apb/_0988_``), the two
halves of the STATUS word decode (``u_apb/_1087_`` and ``u_apb/_1103_``, whose
NOR ``u_apb/_1440_`` is the decode of word 2, checked by enumerating its cone
over the ten word-address bits), and no flag set. The last is an AND5 of the
five FLAGS registers' inverted outputs. Three cells are added:

.. list-table:: Cells of the change
   :header-rows: 1

   * - Cell
     - Type
     - Inputs
     - Drives
   * - ``u_apb/eco1_no_flag_and``
     - AND5x1
     - QN of ``flags[0]`` to ``flags[4]``
     - ``u_apb/eco1_no_flag``
   * - ``u_apb/eco1_not_status_or``
     - OR4x1
     - ``_0988_``, ``_1087_``, ``_1103_``, ``eco1_no_flag``
     - ``u_apb/eco1_not_status_read``
   * - ``u_apb/eco1_prdata5_and``
     - AND2x2
     - ``_1297_``, ``eco1_not_status_read``
     - B of ``u_apb/_2996_``

The proof that the edit matches the patched RTL is sign-off's ``equiv``
check, which compares the final netlist with the patched RTL synthesized
again by the 1.0 synthesis settings (``build/eco1/synth.v``), and its ``rtl``
check against the patched sources.

Change plan
-----------

The targets of the ``[frozen]`` figures were set from the plan before the
signed-off run:

.. list-table:: Plan
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``, ``cells_removed``
     - 0
     - no cell moves, and only fill cells, which the check leaves out, give
       up the sites that new cells take
   * - ``cells_added``
     - 27
     - 3 cells of the change and 24 hold buffers
   * - ``nets_rerouted``
     - 65
     - 5 nets of the IDCODE edit, 12 on the three new cells (3 new nets, the 5
       flag outputs and 4 existing inputs and loads), and 2 on each of the 24
       hold buffers

The first bound on ``cells_added`` was 81, with two fill cells beside each
new cell. The check leaves fill cells out, so it was set to 27 before the
release run.

The hold buffers come from the flow's view of the 1.0 layout at FF with the
BIST select free, in which 38 endpoints were under the 12 ps margin and
repair needed 24 buffers. At release 1.0 sign-off read FF hold at +5.4 ps in
the bist mode, at the write enable of a histogram bank.

Placement
---------

The 1.0 layout has no empty site, since fill and decap cells fill every gap.
Each new cell takes the nearest run of sites that fill cells alone hold,
closest to its target (its load for the STATUS cells, the mean of the five
flag registers for the AND5, and the place that repair gave each buffer). The
fill cells in those sites are removed, no other cell moves, and the gaps left
beside the new cells are filled again after routing. ``check_placement``
passes.

Routing
-------

The route changes only the nets that the edit touched. Thirteen tries were
run, each read from its log:

1. The 1.0 ECO stage (runs/eco.rst) kept every wire and every guide. The
   router gave every net a track assignment and reported 628,715 violations
   at 30% of its first pass.

2. The first revision 2 route kept every wire and cleared the guides of all
   but the 65 touched nets. Track assignment then had 259 vertical and 183
   horizontal wires to place, but the first pass still reported 628,092
   violations at 30% and 1,668,338 at its end, with markers 18 by 36 nm at
   the ends of untouched wires. The router printed 162 lines
   ``Error2: bp.y() >= ep.y()`` for zero-length segments and
   ``checkConnectivity break`` on 8,267 nets, and stopped with signal 11
   after 16 minutes at 29 GB. The router reads the wires that it finds in the
   database as its own initial routing and checks them as such, and the 1.0
   wiring read back that way breaks its checks.

3. The untouched nets were marked special for the route. The router finished
   with 0 violations in 1.5 minutes and then stopped with signal 11 in
   ``drt::io::Writer::updateDbAccessPoints`` (``odb::dbITerm::setAccessPoint``)
   while it wrote access points over those stored by the 1.0 route. With the
   stored access points cleared it finished, but it ignores the plain wires
   of a special net, so its routes crossed them (39 shorts in sign-off's
   ``lvs``), and it dropped those wires when it wrote its result.

4. Each held net got its shapes copied into special wires, so that the
   router saw every held shape as fixed, and a copy of its wire, attached to
   the net again after the route. Three shorts stayed to the end, each where
   a held M2 wire crossed a pin of a hold buffer placed in former fill sites.
   Releasing those three held nets and routing them again from their 1.0
   guides gave 0 router violations, but sign-off's ``drc`` then found two
   corners of M3 closer than 20 nm (rule M3.S.6) at the via stacks of one
   released net, ``u_radix/_0927_``, beside held wires.

5. The script keeps 4 and, in place of releasing a net, places the blocked
   cells again. When the router leaves a short between a held wire and a new
   cell, the route records the cell's sites, and ``make`` runs the change and
   the route again with those sites avoided. The first route left the three
   shorts at ``hold15559``, ``hold15564`` and ``u_radix/hold15569``, and the
   second, with those three buffers elsewhere, ended with 0 violations in
   2.6 minutes. No held net was routed again, and sign-off's ``frozen``,
   ``lvs`` and ``drc`` checks passed. Sign-off's ``routing`` check still found
   four M2 corners closer than the LEF's corner spacing of 20 nm, each
   between a new route and a held wire (``net15548`` and ``u_radix/_2448_``,
   ``u_apb/_1087_`` and ``u_apb/_0296_``, ``u_apb/eco1_not_status_read`` and
   ``u_apb/net7816``, ``u_radix/_0901_`` and ``u_radix/_2434_``). The router
   keeps corner spacing between its own routes but not to special shapes.

Release 1.1 was first run with try 5 (``8c525fb``), and four more tries ran
outside the flow while that run went on, each on the database that try 5
changed. None closed the four corners:

6. Every wire was taken through a DEF round trip and read back, as sign-off's
   routing check reads them, and the held nets were left as plain routed nets
   that the router checks but, in its first three passes, does not rip up.
   The mass of violations of try 2 did not return (145 after the first pass),
   so the DEF round trip cures the wiring that the router could not read back.
   But each of the first three passes covered the whole die in about 13
   minutes at 25 GB, and 81 metal spacing violations on M1 and M2 stayed
   through the fifth pass, when the run was stopped. Where they lay was not
   read.

7. A check session after the route read the wires back through DEF and ran
   the router's rule check (``drt::check_drc``) in a box 2 um around every
   routed net of the change. It found the four corners of sign-off's list and
   released the four held nets. Each route after that, blind again to the
   special shapes around it, made a new corner with another held net: the
   checks released 4, then 1 (``u_apb/_1910_``), 1 (``u_apb/_1909_``), 1
   (the clock net ``clknet_leaf_16_pclk``) and 2 nets, and the run was stopped
   without converging.

8. The nets to route took a non-default rule with the corner spacing as
   their spacing. With 20 nm on M2 and M3 and 40 nm on M4 to M7 the router
   stayed at 81 violations, and with 20 nm on M2 and M3 alone at 76, most of
   them metal spacing and shorts on M3 beside held wires at pins.

9. The check of 7 kept, and in each route after a check the held nets within
   1 um of the guides of the nets to route (1,037 of them) were left as plain
   routed nets read back through DEF. The router kept 33 violations on them
   from its first pass on (eolKeepOut on M3 and M4, end of line on M3, metal
   spacing on M1, M2 and M4) that its later passes did not mend, which the
   1.0 wiring of those nets seems to carry as the router reads it, and the
   run was stopped.

After that run, four more tries started from the database that the release
run changed (``7_1_changed.odb``) and its route, each judged by the check
session of 7, which found the same four corners on the routed database of
the release run:

10. Each gap that the check found became a routing obstruction for the next
    route. The route was clean, but the next check found two of the routes
    on the held wire's other side, with the same corner. With obstructions on
    both sides, two routes had no way to their pins: the router ended with
    shorts against the obstructions, once with the gaps as found and once
    with them one track wider. An obstruction also bars a route that passes
    the held corner, which is where 1.0 had these routes.

11. The held wires' own shapes were read again. The router writes its patches
    (short rectangles that extend the metal of a via or a wire end) into a
    wire's encoding as rectangles, and the path iterator that made the special
    shapes passes over them: 99,838 patches on 42,680 held nets were missing
    from what the route saw. The corner of ``u_radix/_0901_`` faced such a
    patch of ``u_radix/_2434_``. With the patches copied as special shapes too,
    that corner was gone, but three stayed, each between a via of a new route
    and a held via at neighbouring pins, and a new one came on M3
    (``u_apb/_0330_`` and ``u_apb/net8286``).

12. The held nets of those four markers were left as plain routed nets, read
    back through DEF. The router then routed ``u_apb/net8286`` again, which
    a layout revision may not do, and kept a violation between it and a held
    net far from the change (eolKeepOut on M4) that sign-off does not report.

13. The flow now mends each such corner on the new route itself. For a
    corner-spacing marker between one new and one held net, the check finds
    the new route's shape and the held shape on either side of the gap and
    adds a patch on the new route's own track, across the gap and into the
    held shape's span (by the layer's width, or half the held shape's length
    if that is less). The corners then face edges, as they did where 1.0
    passed the same pins. A patch session writes the patches, and the check
    runs again. On the release run's database the four patches (on
    ``net15548``, ``u_apb/_1087_``, ``u_apb/_0330_`` and
    ``u_apb/eco1_not_status_read``, each 17 or 18 nm long) left no marker
    between a new and a held net. ``make eco1`` at ``fabdb51`` on the revision
    1 database of the first release 1.1 run, followed by ``signoff run`` of
    revision 2 (not under the release bars), ended in SIGNOFF PASS with 32
    passed, routing among them.

The flow keeps 5 with the patches of 11 and the check and patch of 13. The
check fails the stage on any other kind of violation between a new and a held
net, and on a corner that it has patched once already. It also lists, without
acting on them, 18 markers that involve no held net or no new net, in 1.0
wiring inside its boxes (eolKeepOut and metal spacing on
``u_radix/_1389_``, ``u_apb/_1034_`` and
``u_lane[0].u_score_lane/u_block_high/_0969_``), which sign-off's routing
check does not report. The router's rule check is not sign-off's, so the
check stands in front of sign-off and does not replace it.
``scripts/eco1_check_short.sh``, which runs outside ``make signoff``, shows
the check failing on a short. It copies the routed database
(``7_2_routed.odb``) and the net and patch lists that the check reads into a
scratch folder and runs the check session there, on four threads and with
the settings that ``make eco1`` gives it. A second copy then gets a wrong-way
M3 segment of a new net across the held wire on the next track, and the check
runs again. On the routed database of the release 1.1 run (runs/release.rst)
the unchanged copy ended with status 0 in 210 s. The segment went from the
new net ``net15543`` across ``u_radix/_3344_``, and the check of that copy
ended with status 1 in 212 s with::

  eco1: FAIL, no patch mends Short on M3 at 208.2600 84.7630 um: u_radix/_3344_ and net15543

The segment also drew Rect Only markers on ``net15543`` alone, which involve
no held net. On the routed database of the first release 1.1 run, whose four
corners were not patched, the script stopped after the unchanged copy, whose
check ended with status 4.

Extraction also reorders every wire's encoding, which sign-off's ``frozen``
check counted as 42,712 rerouted nets on an earlier database. The change
session therefore copies every wire before it extracts and gives the nets
that it does not touch their copies back, and the report session only
reports.

Results
-------

``make eco1`` in the release 1.1 run (runs/release.rst) printed, in its
change session::

  eco1 before fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 8.1 ps, tns 0.0 ps
  eco1: function changed with 3 cells added
  [INFO RSZ-0046] Found 38 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 24 hold buffers.
  eco1: 24 hold buffers added
  eco1: 63776 wires restored as they were before extraction
  eco1: 27 cells added, 50 fill cells removed
  eco1: 65 nets to route again

in its route sessions::

  eco1: 63776 routed nets held with 1192703 shapes, 65 nets to route
  eco1: 3 router violations
  eco1: held wires on the pins of u_radix/hold15564 hold15569 hold15559, placed again elsewhere
  eco1: 63776 routed nets held with 1192703 shapes, 65 nets to route
  eco1: 0 router violations

in its check and patch sessions::

  eco1: 65 boxes checked, 44 markers, 4 between new routes and held wires, 18 others, see .../7_3_check.rpt
  eco1: net15548 patched on M2 from 230428 91566 to 230445 91584
  eco1: u_apb/_1087_ patched on M2 from 86661 51444 to 86678 51462
  eco1: u_apb/_0330_ patched on M3 from 86328 50059 to 86346 50076
  eco1: u_apb/eco1_not_status_read patched on M2 from 60957 52452 to 60974 52470
  eco1: 65 boxes checked, 18 markers, 0 between new routes and held wires, 18 others, see .../7_3_check.rpt

and in its report session::

  eco1 after slow: setup wns 0.0 ps, tns 0.0 ps, hold wns 31.1 ps, tns 0.0 ps
  eco1 after fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 12.0 ps, tns 0.0 ps
  eco1 after: 0 max slew and 0 max capacitance violations

Sign-off of revision 2 closed with::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS bonobo_idx-eco1: 32 passed; not applicable: antenna, levels

.. list-table:: Frozen figures against their bounds
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - ``cells_added``
     - 27
     - at most 27
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 65
     - at most 65

The kept items are ports, pins, pin order, outline, placement and clock tree.
The abstract LEF of revision 2 is byte for byte that of revision 1
(``diff`` in ``make signoff``).

.. list-table:: Sign-off slack, revision 1 and revision 2 (ps)
   :header-rows: 1

   * - Mode
     - Hold SS
     - Hold FF
     - Hold TT
     - Flop setup SS
   * - func
     - +33.7, +33.7
     - +8.1, +12.0
     - +20.0, +20.6
     - +32.3, +32.3
   * - bist
     - +33.7, +33.7
     - +5.4, +12.0
     - +20.7, +20.6
     - +32.3, +32.3
   * - scan_capture
     - +33.7, +33.7
     - +11.4, +12.0
     - +20.0, +20.6
     - +32.3, +32.3
   * - scan_shift
     - +33.7, +33.7
     - +11.4, +12.0
     - +20.0, +20.6
     - +151.8, +152.2

Sign-off's worst setup slack is 0 in every mode and corner in both revisions,
at the lockup latch after the falling-edge TDO flops, which borrows; the flop
setup column is ``scripts/setup_margin.tcl``. Hold at FF rose to +12.0 ps in
every mode, and no SS or FF slack fell below its revision 1 figure. The bist
mode's hold at TT fell by 0.1 ps. On a database of an earlier try the
scan_shift flop margin read +151.7 ps, 0.1 ps under revision 1; the released
database reads +152.2 ps.

Review draws of mutants
-----------------------

The default mutant draw of revision 2 catches 30 of 30 and 20 of 20. Draws
with ``--seed`` 1 to 6, run by hand on the patched copy, missed the 85% bar
over all modules in seeds 1, 3 and 5 before the bench of revision 2 gained
the checks described in the testbench document. Seeds 1 and 5 then passed (26
of 30), and seed 3 caught 24 of 30. None of the draws put a mutant in the new
logic, so ten hand-made mutants of ``|flags`` (each flag dropped, stuck at 0
and 1, AND, XOR and inverted OR in its place) were run on the bench, and all
ten were caught.

The six survivors of seed 3 lie in logic that release 1.0 already had::

  signoff run signoff/bonobo_idx_eco1.toml --only mutants --seed 3 -j 4 --out /var/cache/bonobo_idx/mutants_h/eco1_seed3
  FAIL  mutants      1 of 2 items passed, 317 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Two checks were added to the bench of both revisions, so the revision 2 patch
changed only in the line numbers of its bench hunks. ``+test=bist`` ends with
four runs, each followed by a core reset, and BIST_RESULT captured about 37,
31, 25 and 13 ns after ``rst_n`` falls must read zeros. This catches mutants 3
and 22, which set done flags in the engine after a reset. Under
``+stuck_every`` each odd-numbered macro gets a second cell stuck at 1 above
the first, and the first failing address must still be the lower one, which
catches mutant 21. By a reading of the RTL that no proof has checked, mutants
7, 16 and 24 change nothing that a port shows, and they stay listed
survivors. The mutants record gives each survivor's change and
the reading behind it.

Each draw below ran with its own ``--out`` folder, after ``make
eco1_sources``::

  signoff run signoff/bonobo_idx_eco1.toml --only mutants [--seed N] -j 4 --out /var/cache/bonobo_idx/mutants_h/eco1_default (eco1_seedN_after)

.. list-table:: Review draws of revision 2 with the grown bench
   :header-rows: 1

   * - Draw
     - All modules (bar 26)
     - Control logic (bar 14)
   * - default
     - 30 of 30
     - 20 of 20
   * - seed 1
     - 26 of 30
     - 17 of 20
   * - seed 2
     - 28 of 30
     - 15 of 20
   * - seed 3
     - 27 of 30, 24 before
     - 15 of 20, 14 before
   * - seed 4
     - 28 of 30
     - 16 of 20
   * - seed 5
     - 27 of 30
     - 19 of 20
   * - seed 6
     - 27 of 30
     - 17 of 20

Every draw passes both bars. The same draws on revision 1, with
``signoff/bonobo_idx.toml``, pass except seed 1, which catches 25 of 30. Its
survivor 29, a Pause-IR branch of the TAP, is caught on revision 2 by a check
that only the revision 2 patch adds. The mutants record gives the draws of both
revisions by module.

What stays open
---------------

- Three survivors of seed 3 (mutants 7, 16 and 24) stay listed. A reading
  of the RTL, not a proof, finds that they change nothing that a port shows. Seed 1 of revision 1 catches 25 of 30, under
  the bar of 26, because its bench lacks the Pause-IR check of revision 2.
- The check session uses the router's rule check, not sign-off's. It acts
  only on corner spacing between one new and one held shape that border a
  gap, and fails on any other violation between a new and a held net. It has
  run on the databases of tries 10 to 13, where it found the corners that
  sign-off found. On the routed database of the first release 1.1 run, with
  its four patches listed as made but not written, it failed as it should
  ("the patch ... was made and the violation stays"). Its failure on a
  violation of another kind has been seen once, on a short that
  ``scripts/eco1_check_short.sh`` drew into a copy of the routed database of
  the release 1.1 run ("no patch mends Short on M3"). No other kind, such as
  metal spacing or end of line between a new and a held wire, has been drawn.
- The loop of change and route has been seen with one round of three blocked
  cells, and the loop of check and patch with one round of four patches.
