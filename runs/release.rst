Release 2.0
===========

Release 2.0 is to be revision 3, and it has not been made. Its first release
run failed sign-off on setup in ``scan_capture``, and the fix has been shown
only on a development run.

First release run
-----------------

The run is ``make release`` in a fresh clone of commit ``e15c610`` with an
empty build folder and eight threads. It started at 11:35:58 and ended at
15:26:05, 3 h 50 min of wall time, and ``make`` returned 2 with one failed
step, ``signoff run bonobo_idx --release``. It rebuilt revision 3 from synthesis to
GDS with the ECO stage. Synthesis, floorplan and placement gave the same
databases as the development run of ``5cdc472``, byte for byte by the flow's
checksums, and the clock tree hook printed the same gate report as the
development tree of ``98a5018`` (runs/revision3.rst).

Sign-off under the release bars ended::

  PASS  clocks       44 of 44 items passed, 900 s
  FAIL  slack        77 of 78 items passed, 579 s
  FAIL  record       13 of 18 items passed, 0 s
  SIGNOFF FAIL bonobo_idx (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, levels, faults

  fail setup/scan_capture/SS: -0.11706 ns (at least 0), u_mbist/bist_active$_SDFFE_PP0P_/QN to u_score_buffer/u_bank[4].u_ram/observation[2]$_DFF_P_/D; 18 of 15222 endpoints miss, by 0.7188 ns in all

The 18 endpoints are observation flops of score banks 4, 5 and 2. The path
runs from the BIST select flop through its buffer tree, a bit of the input
select and three XNOR cells with 145 to 157 ps of slew into the observation
flop. The flow had never timed it. The ECO stage repairs ``scan_capture``
setup with ``scan_mode`` high, and with the kit's clock gate view OpenSTA
then passes no edge to the observation registers. In the development run the
same class read +11.7 ps with those registers clocked about 100 ps late, and
centring them on the register tree for the port skew limit took that time
away. ``record``
compares with the figures of revision 1 in ``runs/signoff.csv``.

Everything else passed. Port register skew of ``core_clk`` at SS is 27.6 ps
in func, 23.0 ps in bist and 27.9 ps in ``scan_capture`` against the 50 ps
limit, where the development run had 47.6, 52.4 and 110.3 ps. Hold at FF is
+10.4 ps in every mode, clock-pin slew at TT 25.0 ps, static IR drop 1.70%,
and the workload power 62.04 mW. The mutant draw caught 28 of 30 over all
modules and 19 of 20 in control logic, and coverage reached 99.51% of lines
and 98.86% of branches.

The project's checks gave ``tap_tdo`` 0.263 ns at SS and 0.143 ns at FF, 24
chains of 316 to 317 flops (0.32% spread) with 4 lockup latches, 24 of 24
chains through the scan shift simulation, scan shift at 11.48 mW (0.185 of
the workload), SLVT at 0.7% of cells, utilization 53.33% against its limit of
53.4%, and the reset check passing. Setup margin on flops and macro pins at
SS was +9.9 ps in func, +27.0 ps in bist, -117.1 ps in ``scan_capture`` and
+107.4 ps in ``scan_shift``. The path classes at SS were::

  path classes func SS: macro read data +215.6 ps to u_radix/u_hist[2].u_regfile/bist_error$_SDFF_PP0_/D
  path classes func SS: macro inputs +14.5 ps to u_score_buffer/u_bank[1].u_ram/u_macro/addr_in[6]
  path classes scan_capture SS: into observation flops -117.1 ps to u_score_buffer/u_bank[4].u_ram/observation[2]$_DFF_P_/D
  path classes scan_capture SS: from observation flops +121.2 ps to u_score_buffer/u_bank[4].u_ram/observation[4]$_DFF_P_/D

Every view and view check passed, among them the shift models with their
scan input arcs and the abstract compare with release 1.1 (``abstract
compare: PASS``, outline and 510 pins). Both fault scripts caught every
planted fault. The run wrote its view checksums, which are not recorded here,
since the fix below changes the layout.

The ATPG on the final netlist reached 96.61% test coverage and 94.31% fault
coverage over 466,426 pin faults, with 3,448 patterns and 11.11 ms of tester
time (runs/atpg.rst). The replay passed from zero and from a random start and
failed on the copy with a flipped unload bit. The fault injection ran all
160 sampled faults in 1,912 s. Each of the 95 DT and 25 DC faults failed a
compare, none of the 2 UT, 8 UB, 1 UR and 29 AU faults did, and the
self-check fault failed as it should.

The fix
-------

Commit ``54837bf`` makes the ECO stage read the sequential views without the
clock gate's arc condition, as sign-off does, so that its ``scan_mode`` pass
clocks the observation registers. A development run took the release run's
routed database (``5_3_routed.odb``, the same input that a release run of
``54837bf`` builds) through the ECO stage of ``54837bf``, the final stage and
sign-off. Its scan-capture setup pass started at -101.7 ps on 19 endpoints
and ended at 0.0 ps on global-route parasitics with 11 cells moved to SLVT.
Sign-off under the release bars, run from a second clone of ``54837bf`` on
that database, ended in SIGNOFF FAIL with 28 checks passed, on ``slack`` and
``record`` again::

  fail setup/scan_capture/SS: -0.04386 ns (at least 0), u_mbist/bist_ram_wbit$_DFF_P_/QN to u_score_buffer/u_bank[4].u_ram/observation[0]$_DFF_P_/D; 7 of 15222 endpoints miss, by 0.1723 ns in all

The reroute left the observation groups' paths 44 ps slower than repair had
estimated them. Their XOR groups gather macro pins from the whole of a
macro's pin edge, and on the worst path one XNOR output carries 17 fF at
187 ps of slew. Every other slack item passed, hold at FF stayed at +10.4 ps,
and port skew and power were as in the release run. Commit ``ace9ecd`` has
the ECO stage repair setup with ``scan_mode`` high to 50 ps. Its development
run on the same routed database resized 431 cells (414 of them to another
Vt, SLVT at 1.3%) and added 8 buffers in that pass, and left three endpoints
under the margin. Sign-off under the release bars ended in SIGNOFF FAIL with
28 checks passed, on ``slack`` and ``record``::

  fail setup/scan_capture/SS: -0.017101 ns (at least 0), u_mbist/bist_ram_wbit$_DFF_P_/QN to u_score_buffer/u_bank[4].u_ram/observation[0]$_DFF_P_/D; 3 of 15222 endpoints miss, by 0.02986 ns in all

The three are observation flops 0, 4 and 6 of score bank 4, the ones that
repair could not bring to its margin. Hold at FF rose to +12.4 ps in every
mode, and the workload power is 62.11 mW. The layout is not closed, so its
figures were not recorded.

CI
--

CI, ``.ci/run`` in a fresh clone of ``ace9ecd`` with an empty HOME, returned
0 after 653 s, from 15:33:42 to 15:44:35, while a development run shared the
machine. There was no ``../shared/lock`` beside that clone, so its lock check
was not applicable.

Release 1.2
===========

The release commit is ``d8ccdc1``. It adds the stuck-at ATPG of revision 2,
the STIL view and its replay on the final netlist to ``make signoff``, and
grows the bench, and it changes no input of a layout stage.

The release run took two steps in one clone. A fresh clone of commit
``e4ac976``, the last records of release 1.1, with an empty build folder and
eight threads, ran ``make final eco1`` from 21:36:21 to 23:33:45. It rebuilt
revision 1 from synthesis to GDS with the ECO stage and made revision 2 from
its final database, with one round of three blocked cells placed again and
the same four corner patches as in release 1.1. The clone then moved to ``d8ccdc1``, and ``make release`` ran
from 00:16:40 to 02:01:15 (1 h 45 min). By the content stamps it patched and
synthesized the revision 2 sources again, since the bench had changed,
rebuilt no layout, and ran sign-off with the release bars, the project's
checks, the views with their checks for both revisions, and the ATPG steps.
``make`` printed "every step passed" and returned 0. A run of
``make release`` in one piece from a fresh clone of ``d8ccdc1`` with an empty
build folder and eight threads ran beside it from 00:16:38 to 04:07:30
(3 h 51 min, sharing the machine with the first run and CI). It rebuilt both
revisions from synthesis, ended in SIGNOFF PASS under the release bars for
both (30 and 32 passed), printed "every step passed" and returned 0. Its 18
views of each revision and its STIL view have the same checksums as those
below, and its ATPG and replay printed the same figures, the fault injection
taking 1142 s.

Sign-off
--------

Revision 1 closed with ``SIGNOFF PASS bonobo_idx: 30 passed; not
applicable: frozen, antenna, levels, faults``, and revision 2 with::

  PASS  routing      6 of 6 items passed, 788 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 137 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bonobo_idx-eco1: 32 passed; not applicable: antenna, levels

``signoff/pending`` was empty. Every figure of both ``report.json`` files,
1,946 of revision 1 and 1,997 of revision 2, equals that of the release 1.1
run, apart from run times, folder names and the checksums of inputs that
changed (the bench, the macro models, the databases and netlists, which
carry dates). The project's checks printed the lines of release 1.1, among
them flop setup +32.3 ps in func, bist and scan_capture, scan_shift +151.8 ps
in revision 1 and +152.2 ps in revision 2, 24 of 24 chains in the shift
simulation and scan-shift power of 10.82 mW.

Views
-----

All 18 views of each revision have the SHA-256 listed for release 1.1 below,
and the two abstracts are equal. Revision 2 has one view more, the pattern set::

  fb300a5eae08290c5d4129af908fd1835994999ed337d1f00eb921db2da99c73  views/bonobo_idx.stil

ATPG
----

The ATPG steps on revision 2 printed::

  atpg model: 62830 cells, 440680 pin faults, 413812 in the capture model
  atpg: 40 gate functions agree between the engine and the fault simulator
  atpg: 330531 detected, 56257 unsatisfiable, 27024 unobservable, 0 open, 2714 patterns, 166 s
  atpg: 440680 faults, 295900 collapsed, DT 330531, DC 57126, UT 6828, UB 8491, UR 1329, AU 36371, ND 4
  atpg: test coverage 91.42%, fault coverage 87.97%, 2714 patterns
  stil write: tester time 8501.04 us at 100 MHz shift
  atpg: 194 s from the netlist to the STIL view
  pattern sim: 2715 patterns applied, 20345594 compares, 0 mismatches
  pattern sim: 2715 patterns applied, 20345594 compares, 0 mismatches, from a random start
  pattern sim: STIL pattern 1 mismatch, scan_out[0] expected 0, got 1, cycle 308 of load_unload segment 4
  pattern sim: 160 of 160 faults run in 1190 s, 120 failed a compare
  pattern sim: PASS, 2715 patterns applied, 20345594 compares, 0 mismatches, 160 faults

The ATPG and the replay added about 35 minutes to the run. The figures, the
classes and the fault injection are in runs/atpg.rst.

CI
--

``.ci/run`` in a fresh clone of the records commit ``385a0df``, with an empty
HOME, returned 0 after 686 s, while the one-piece release run shared the
machine. The grown bench passed 17 of 17 runs on both revisions, and coverage
and the default mutant draw passed.

Release 1.1
===========

The release run is ``make release`` in a fresh clone of commit ``fabdb51``
with an empty build folder and eight threads. It rebuilt revision 1 from
synthesis to GDS with the ECO stage, made revision 2 from its final database
with ``flow/eco1.tcl``, synthesized the patched RTL again, ran ``signoff run
--release`` on both configurations, the project's checks on both databases,
and the hand-off views with their checks for both. It started at 17:52:57
and ended at 20:48:32, and ``make`` printed "every step passed" and returned
0.

Sign-off
--------

Revision 1 closed with::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bonobo_idx: 30 passed; not applicable: frozen, antenna, levels, faults

Revision 2 closed with::

  PASS  frozen       6 of 6 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 232 s
  PASS  lvs          7 of 7 items passed, 309 s
  PASS  routing      6 of 6 items passed, 587 s
  PASS  rtl          7 of 7 items passed, 590 s
  PASS  drc          3 of 3 items passed, 590 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 121 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bonobo_idx-eco1: 32 passed; not applicable: antenna, levels

``signoff/pending`` was empty. The goals of revision 2 are the selection time,
the outline and the four ``[frozen]`` bounds (runs/eco1.rst). Its router
violations figure is 0, against 4 in the first release 1.1 run, and its wire
length is 398,063.2 um, 0.6 um less, since the patches replace a little of the
first run's routing. Its slack figures equal those of the first run.

Project checks
--------------

Both revisions printed the same lines for ``tap_tdo`` (0.260 ns at SS, 0.138
ns at FF), the scan report (24 chains of 307 to 308 flops, spread 0.32%),
the scan shift simulation (24 passed, 0 failed) and the reset check (1
passed, 0 failed). They differ in::

  revision 1: vt share: .../bonobo_idx/final.odb, 62791 cells, LVT 21100, RVT 41172, SLVT 519 (0.8%, limit 28%)
  revision 2: vt share: .../eco1/final.odb, 62818 cells, LVT 21103, RVT 41196, SLVT 519 (0.8%, limit 28%)
  revision 1: utilization: cells 6981.6 um2, macros 12172.2 um2, core 36869.2 um2, 51.95% (target 52%)
  revision 2: utilization: cells 7002.2 um2, macros 12172.2 um2, core 36869.2 um2, 52.01% (target 52%)
  revision 1: shift power: scan shift 10.82 mW, cells 4.96, macros 5.85 by Liberty
  revision 2: shift power: scan shift 10.82 mW, cells 4.97, macros 5.85 by Liberty
  revision 1: setup margin scan_shift SS: flops +151.8 ps at u_tap/tap_tdo_en$_DFF_N_/SE, ...
  revision 2: setup margin scan_shift SS: flops +152.2 ps at u_tap/tap_tdo_en$_DFF_N_/SE, ...

The flop setup margin of func, bist and scan_capture is +32.3 ps in both.
The utilization of revision 2 is that of the patched RTL synthesized again,
on the floorplan of revision 1, and every project check passed for both
revisions.

CI, ``.ci/run`` in a fresh clone of the records commit ``e8d6799`` (whose CI
steps are those of ``fabdb51``) with an empty HOME, returned 0 after 626 s.

Revision 1 repeats release 1.0
------------------------------

Up to its final database the run repeats release 1.0. Its sign-off report of
revision 1 gives the same value as that of the first release 1.1 run for 133
of its 134 figures; the other is the rtl check's simulation time. The ECO
stage of revision 1 printed the same counts as before (35 hold buffers and
one Vt swap), and the change of revision 2 the same as the first run (24 hold
buffers, 27 cells and 65 nets, three buffers placed again).

Stages
------

.. list-table:: Wall time of the release 1.1 run
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis, floorplan, placement
     - 18:04:47
     - 12 min
   * - scan stitching, clock tree
     - 18:10:01
     - 5 min
   * - global route
     - 18:20:05
     - 10 min
   * - detailed route with fill
     - 18:54:18
     - 34 min
   * - ECO of revision 1, three sessions
     - 19:29:53
     - 36 min
   * - final report and GDS of revision 1
     - 19:34:13
     - 4 min
   * - revision 2: change, route, change again, route, check, patch, check,
       report, GDS
     - 19:51:52
     - 18 min
   * - synthesis of the patched RTL
     - 19:53:45
     - 2 min
   * - ``signoff run --release`` on both configurations
     - 20:16:05
     - 22 min
   * - project checks, views and view checks of both revisions
     - 20:48:32
     - 32 min

View checksums
--------------

SHA-256 of each view of revision 1 (``build/bonobo_idx/views/``)::

  daee9ff2ddb1ae3be98b6ec549af550fa84f7b768ff16c1cf2cd025dbd108191  bonobo_idx.gds
  6021e6bbfd8e2040bd747f7ccc46f367f2357f57db2fca1fcbe99f2bf813057d  bonobo_idx.lef
  123ad6633b47d792c5d18c893cff74e96d5ff59e13f2b7dcc2bbffc9d65f55dc  bonobo_idx.pins
  a0d960d2143003bc39fc99e275f83151d4e4343a9c6e3c4743c931efe5e20cb2  bonobo_idx.scan
  e3b81d5fdb9693fae5ea87ee5851ee1226504e604ea480621343292e55838dc7  bonobo_idx.v
  a25b58d24b6e6a57addcaa480f9c90cf63ba280efc8e777080084af4329b7e81  bonobo_idx_FF.spef
  a25b58d24b6e6a57addcaa480f9c90cf63ba280efc8e777080084af4329b7e81  bonobo_idx_SS.spef
  a25b58d24b6e6a57addcaa480f9c90cf63ba280efc8e777080084af4329b7e81  bonobo_idx_TT.spef
  3c2740874ef07631d51cc06911e783f1c77db5037c429d66e258aa5a9d2775ba  bonobo_idx_bist.sdc
  9863746bb53a06b7702618324111955a24716f38a4acff28539638dfcde29fe7  bonobo_idx_func.sdc
  c463e110d5be8510b846db9f1510af32e464a2de87d981115e0ecb5c3e87d3a6  bonobo_idx_func_FF.lib
  d45f2739e549e3c5bfab57b4bb1eab2f2f2894f8dbaea82f2378383db5bc0dd9  bonobo_idx_func_SS.lib
  9128658eb4332bab671c659b5d0a8248e8ae9561cd95765efa258f5451b6b984  bonobo_idx_func_TT.lib
  f9488e78d657616df2fe139e29eb48b1b159a6998324bfef366032b528c903c5  bonobo_idx_lockup.txt
  3d433e79b6438c13fcea84352437f98664474d6fddc2f72e81845ea6fbd156a7  bonobo_idx_scan_capture.sdc
  b8bb6ff06a1bb95143079efd840f08215a31a92a5823fe90fdc06d6a65512ec8  bonobo_idx_scan_shift.sdc
  b9e9d2969f8965153bf4fd95b42d14369f23f29ba361b2a8e2fd7fd8564927c4  bonobo_idx_scan_shift_FF.lib
  6bbc99671dc9985f719cedf40b6ba74413bf50d50abad8ae519c4f605c4d049f  bonobo_idx_scan_shift_SS.lib

All 18 equal those of release 1.0 below. 14 are equal as written. The GDS and
the three SPEF files are now written with a fixed date by
``scripts/view_dates.py`` (the GDS library and structure dates and the SPEF
``*DATE`` line set to 1 January 2000); release 1.0's files with their dates
set the same way give the same checksums. The three SPEF files hold one
extraction and are equal.

SHA-256 of each view of revision 2 (``build/eco1/views/``)::

  b24bce29fa9c6a858f7932df4f7f0ce980a5ecd377c0041e7420ab635e5a2a37  bonobo_idx.gds
  6021e6bbfd8e2040bd747f7ccc46f367f2357f57db2fca1fcbe99f2bf813057d  bonobo_idx.lef
  123ad6633b47d792c5d18c893cff74e96d5ff59e13f2b7dcc2bbffc9d65f55dc  bonobo_idx.pins
  a0d960d2143003bc39fc99e275f83151d4e4343a9c6e3c4743c931efe5e20cb2  bonobo_idx.scan
  d9bc4b12c46060bbebce7e118270bda0ec090c1e554cfa028e04c86196753f58  bonobo_idx.v
  0f28ca8214a13236ef02634970c38bcf802ba963e9cdb177579c6d37e256bf84  bonobo_idx_FF.spef
  0f28ca8214a13236ef02634970c38bcf802ba963e9cdb177579c6d37e256bf84  bonobo_idx_SS.spef
  0f28ca8214a13236ef02634970c38bcf802ba963e9cdb177579c6d37e256bf84  bonobo_idx_TT.spef
  34b31e20eb3e83ae27a517bbb8d7506a7e107edc2dc98a2515c90d97138d8408  bonobo_idx_bist.sdc
  a2ab675f9522e84894625ce93254b77298c938abee0be6e0cb8ae46861c06a8e  bonobo_idx_func.sdc
  af64bbc5af7fc60226a61131997080fb16ddb51cedf8d82473071a06a5d62e42  bonobo_idx_func_FF.lib
  800669a7bb0d9af83210271b938f3df98c9dd1f5698c76953f52191b8ef1e798  bonobo_idx_func_SS.lib
  6935f7319ebb7c2265acdbacc581e8749a4f9d0fea63da0de32b27cbca837711  bonobo_idx_func_TT.lib
  f9488e78d657616df2fe139e29eb48b1b159a6998324bfef366032b528c903c5  bonobo_idx_lockup.txt
  d995170c53d73c74b40f9bc4509f2a1996e1651b0d81489959fca119428f035b  bonobo_idx_scan_capture.sdc
  132ea10f7343299860ac28866da13a7b19abc26457ffda423ee8a87ce6b77201  bonobo_idx_scan_shift.sdc
  84e5a104ae1fbcb61b0e38e1a0fe1b4af7d7b0be5c90e65aa06e63182106f8a4  bonobo_idx_scan_shift_FF.lib
  b960ea850ed9831bc7d92d88f8e3e04b57ce4b14b889d515199df731056885b8  bonobo_idx_scan_shift_SS.lib

The abstract, pin order, scan chain and lockup files of revision 2 equal those
of revision 1, and ``diff`` of the two abstracts in the run found no
difference. The netlist and the four SDC files of revision 2 equal those of
the first release 1.1 run, and the GDS, SPEF and Liberty files differ from
them by the four patches.

First release 1.1 run
---------------------

The first release 1.1 run, at commit ``8c525fb``, started at 13:07:46 and
ended at 16:08:16. Revision 1 ended in SIGNOFF PASS under the release bars,
with the same figures and views as above. Revision 2 passed 31 checks and
failed routing on four M2 corners closer than the LEF's corner spacing, each
between an ECO route and a held wire, which ``signoff/pending`` listed::

  FAIL  routing      5 of 6 items passed, 630 s
          fail rules/Corner_Spacing/M2: 4 in .../signoff/bonobo_idx-eco1/routing/violations.txt: net15548 and u_radix/_2448_ at 230.430 91.593 um, u_apb/_0296_ and u_apb/_1087_ at 86.677 51.471 um, u_apb/eco1_not_status_read and u_a...
  SIGNOFF FAIL bonobo_idx-eco1 (not signed off): 31 passed; failed: routing; not applicable: antenna, levels

Every other step of that run passed. runs/eco1.rst gives the cause and the
change to the route that the second run carries.

Release 1.0
===========

The release run is ``make release`` in a fresh clone of commit ``bead341``
with an empty build folder and eight threads. It rebuilt the block from
synthesis to GDS with the ECO stage, ran ``signoff run
signoff/bonobo_idx.toml --release``, every project check, and the hand-off
views with their checks and fault scripts. It started at 05:06:40 and ended
at 07:22:37, 2 h 15 min 56 s of wall time, and ``make`` returned 0.

Sign-off
--------

The tool closed with::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bonobo_idx: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars were applied (``"release": true`` in the report) and
``signoff/pending`` was empty. The goals are the selection time (8,548
cycles, at most 12,000) and the outline (38,583 um2, at most 38,600).

Project checks
--------------

::

  tap_tdo clock-to-pin SS 0.260 ns
  tap_tdo_en clock-to-pin SS 0.263 ns
  tap_tdo clock-to-pin FF 0.138 ns
  tap_tdo_en clock-to-pin FF 0.139 ns
  scan report: 24 chains of 307 to 308 flops, spread 0.32%, 7390 scan flops
  scan report: PASS
  scan shift: 24 passed, 0 failed
  shift power: scan shift 10.82 mW, cells 4.96, macros 5.85 by Liberty
  shift power: scan shift at 0.176 of the workload, cells alone at 0.206
  shift power: pass
  vt share: .../final.odb, 62791 cells, LVT 21100, RVT 41172, SLVT 519 (0.8%, limit 28%)
  vt share: PASS
  utilization: cells 6981.6 um2, macros 12172.2 um2, core 36869.2 um2, 51.95% (target 52%)
  utilization: PASS
  1 passed, 0 failed
  setup margin func SS: flops +32.3 ps at u_lane[1].u_score_lane/u_block_low/g_partial[1].row[4]$_DFF_P_/D, all endpoints +0.0 ps at scan_lockup_chain15_0/D, borrowed ps scan_lockup_chain15_0 673.6, ...
  setup margin bist SS: flops +32.3 ps at the same flop, borrowed ps scan_lockup_chain15_0 673.6, ...
  setup margin scan_capture SS: flops +32.3 ps at the same flop, borrowed ps scan_lockup_chain15_0 673.6, ...
  setup margin scan_shift SS: flops +151.8 ps at u_tap/tap_tdo_en$_DFF_N_/SE, all endpoints +0.0 ps at scan_lockup_chain15_0/D, borrowed ps scan_lockup_chain15_0 373.6, ...
  make signoff: every step passed

The line ``1 passed, 0 failed`` is the four-state reset check. The other three
lockup latches borrow nothing in any mode.

Views
-----

::

  views abstract: .../bonobo_idx.lef, 240.570 by 160.380 um, 510 pins on the database's layers and positions, VDD and VSS on M9, obstructions on M1 to M7
  views gds: .../bonobo_idx.gds, top cell bonobo_idx, 240.570 by 160.380 um as the die, 595 pin shapes and 510 labels at the database's positions, M1 to M7 under the abstract's obstructions
  views parasitics: .../bonobo_idx_SS.spef at SS on .../bonobo_idx.v, 63814 nets, every driver with a load annotated, 630 drivers without a load
  views constraints: .../bonobo_idx_scan_shift.sdc in scan_shift, apb_clk on pclk 10000 ps, core_clk on clk 10000 ps, tap_clk on tck 10000 ps, scan_mode 1, scan_en X
  views models: .../bonobo_idx_scan_shift_SS.lib, scan_shift at SS, 510 ports of the database, clocks clk pclk tck with their arcs, the setup and hold of every scan_in and scan_en, the clock-to-output of every scan_out on clk
  views faults: 6 caught, 0 passed a faulty view
  pin order view: PASS, every port on its planned edge and in its planned order, no overlaps
  scan chain view: 24 chains of 307 to 308 flops, 4 lockup latches, 7390 of 7390 scan flops on chains
  scan chain view: PASS, every chain traced, as listed, with a lockup latch at each change of clock or edge
  handoff faults: PASS, every bad input fails its check

The 630 drivers without a load are the clock tree's dummy loads. The three
SPEF files hold one extraction and are equal.

.. list-table:: Clock-to-output in the timing models, smallest load
   :header-rows: 1

   * - Model
     - Port
     - SS
     - TT
     - FF
   * - func
     - ``s_axis_tready``
     - 549.2 ps
     - 408.6 ps
     - 330.4 ps
   * - func
     - ``apb_pready``
     - 229.8 ps
     - 167.8 ps
     - 132.3 ps
   * - func
     - ``tap_tdo``
     - 221.2 ps
     - 157.5 ps
     - 122.0 ps
   * - scan_shift
     - ``scan_out[0]``
     - 529.9 ps
     -
     - 327.1 ps
   * - scan_shift
     - ``scan_out[23]``
     - 776.6 ps
     -
     - 463.7 ps

Stages
------

.. list-table:: Wall time of the release run
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis, floorplan, placement
     - 05:21:50
     - 15 min
   * - scan stitching, clock tree
     - 05:28:01
     - 6 min
   * - global route
     - 05:39:51
     - 12 min
   * - detailed route with fill
     - 06:16:20
     - 36 min
   * - ECO, three sessions
     - 06:51:42
     - 35 min
   * - final report and GDS
     - 06:56:19
     - 5 min
   * - ``signoff run --release``
     - 07:05:23
     - 9 min
   * - project checks, views and view checks
     - 07:22:37
     - 17 min

Up to the routed database the run repeats the clean rebuild at ``86b55f7``
(runs/rebuild.rst): the same netlist but for source paths, the same kept
placement iteration, scan chains and hold buffer counts, and 397,884 um of
wire with 0 router violations. Its ECO printed the same lines as the stage's
run on that rebuild (runs/eco.rst), raising FF hold from +0.6 to +8.1 ps in
the flow's extraction with 35 hold buffers and one Vt swap. At sign-off FF hold
rose from +1.1 ps in the rebuild to +5.4 ps.

View checksums
--------------

SHA-256 of each file in ``build/bonobo_idx/views/`` after the run::

  6e7208af422ad3e34eef1818c6e2a0ee8841d7934368d3009579a27aa27f0afb  bonobo_idx.gds
  6021e6bbfd8e2040bd747f7ccc46f367f2357f57db2fca1fcbe99f2bf813057d  bonobo_idx.lef
  123ad6633b47d792c5d18c893cff74e96d5ff59e13f2b7dcc2bbffc9d65f55dc  bonobo_idx.pins
  a0d960d2143003bc39fc99e275f83151d4e4343a9c6e3c4743c931efe5e20cb2  bonobo_idx.scan
  e3b81d5fdb9693fae5ea87ee5851ee1226504e604ea480621343292e55838dc7  bonobo_idx.v
  acdcfd4db186c3e3cfcb0c5abc7acab5b83edd700144650c77701baffa6bd3c7  bonobo_idx_FF.spef
  acdcfd4db186c3e3cfcb0c5abc7acab5b83edd700144650c77701baffa6bd3c7  bonobo_idx_SS.spef
  acdcfd4db186c3e3cfcb0c5abc7acab5b83edd700144650c77701baffa6bd3c7  bonobo_idx_TT.spef
  3c2740874ef07631d51cc06911e783f1c77db5037c429d66e258aa5a9d2775ba  bonobo_idx_bist.sdc
  9863746bb53a06b7702618324111955a24716f38a4acff28539638dfcde29fe7  bonobo_idx_func.sdc
  c463e110d5be8510b846db9f1510af32e464a2de87d981115e0ecb5c3e87d3a6  bonobo_idx_func_FF.lib
  d45f2739e549e3c5bfab57b4bb1eab2f2f2894f8dbaea82f2378383db5bc0dd9  bonobo_idx_func_SS.lib
  9128658eb4332bab671c659b5d0a8248e8ae9561cd95765efa258f5451b6b984  bonobo_idx_func_TT.lib
  f9488e78d657616df2fe139e29eb48b1b159a6998324bfef366032b528c903c5  bonobo_idx_lockup.txt
  3d433e79b6438c13fcea84352437f98664474d6fddc2f72e81845ea6fbd156a7  bonobo_idx_scan_capture.sdc
  b8bb6ff06a1bb95143079efd840f08215a31a92a5823fe90fdc06d6a65512ec8  bonobo_idx_scan_shift.sdc
  b9e9d2969f8965153bf4fd95b42d14369f23f29ba361b2a8e2fd7fd8564927c4  bonobo_idx_scan_shift_FF.lib
  6bbc99671dc9985f719cedf40b6ba74413bf50d50abad8ae519c4f605c4d049f  bonobo_idx_scan_shift_SS.lib
