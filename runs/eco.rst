ECO stage
=========

``make eco`` runs ``flow/eco.tcl`` on the routed database
``5_3_routed.odb`` and writes the ``5_route.odb`` that the final stage reads.
It runs as three sessions, each from a database on disk.

The repair session reads the SS and FF Liberty of every Vt with the macros'
views as the scenes slow and fast, the routed database and
``constraints/func.sdc`` with the clock tree built. It extracts the layout
with OpenRCX and the platform's rules, as the flow's final report does,
reads the SPEF for each scene and reports setup and hold. It then repairs max
slew and capacitance with a fifth of margin, setup at SS, and hold at both
corners to a margin of 13 ps, with the BIST select freed. A pass with
``scan_mode`` high repairs setup to 50 ps and hold with ``scan_mode`` and
``scan_en`` free, and a last hold pass times ``scan_en``, as after the clock
tree. Setup repair tries Vt and size first, with
pin swapping, gate cloning and buffer removal left out. The barred cells stay
barred and the SLVT share is held to 28%. If nothing changed, the routed
database is copied unchanged and the later sessions do nothing.

Flat top-level timing reads hold inside a block 4 to 6 ps worse than the
block alone, so the block keeps a margin of 10 ps where its own extraction
allows, and repair aims 3 ps above it for the reroute.

When repair changes a cell, the fillers go, the new and resized cells are
legalized with every other cell locked, and the nets on their pins are routed
again globally. The route session then starts the detailed router with the
flow's settings from the guides, with every signal wire removed, and fills
again. Given the kept wires, this router rerouted the whole block over them
(628,715 violations at 30% of its first pass on the layout of ``a63e9e3``).
A single session for the whole stage already held 25 GB when its router
started, and the router alone peaks near 26 GB. The
report session extracts again and reports. The stage fails when a step
cannot run, when the router leaves a violation, when a slack ends negative or
a negative total grows, or when slew and capacitance misses grow. A slack
left under its margin is reported.

The report session also times setup at SS with ``scan_mode`` high and the
BIST select free. When that slack is under 5 ps after the first round, it
writes ``5_4_eco_again.txt`` instead of ``5_route.odb``, and ``make eco`` runs
a second round, all three sessions again, from the first round's routed
database, whose repair then starts from extracted parasitics. The second
round's result is taken whatever that slack, and sign-off judges it.

Run on the clean rebuild
------------------------

The stage ran with eight threads on a copy of the routed database of the
clean rebuild at commit ``86b55f7`` (runs/rebuild.rst), whose sign-off read
FF hold at +1.1 ps::

  for phase in repair route report; do
    ECO_PHASE=$phase ROUTED_DB=5_3_routed.odb ECO_DB=5_route.odb \
      FLOW_SDC=constraints/func.sdc REPORTS=reports DONT_USE_CELLS='<DONT_USE>' \
      RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
      openroad -no_init -no_splash -threads 8 -exit -log 5_4_eco_$phase.log flow/eco.tcl
  done

The repair session printed::

  eco before slow: setup wns 0.0 ps, tns 0.0 ps, hold wns 6.6 ps, tns 0.0 ps
  eco before fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 0.6 ps, tns 0.0 ps
  eco before: 0 max slew and 0 max capacitance violations
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  [INFO RSZ-0046] Found 37 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 35 hold buffers.
  eco: 1 cells sized, 37 cells added, 0 cells removed
  eco: SLVT 519 of 62791 cells (0.8%), before 518 of 62754
  eco: 78 nets on changed cells routed again globally
  eco: wires of 63814 signal nets removed, their guides kept

Setup WNS reads 0 ps at the lockup latch after the falling-edge TDO flops,
which borrows its slack. Setup repair found a 5 ps miss at a score SRAM's data
pin under the estimate that repair uses and swapped one cell's Vt. The route
and report sessions printed::

  eco: 0 router violations
  eco after slow: setup wns 0.0 ps, tns 0.0 ps, hold wns 31.1 ps, tns 0.0 ps
  eco after fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 8.1 ps, tns 0.0 ps
  eco after: 0 max slew and 0 max capacitance violations
  eco: fast hold 8.1 ps is under the margin of 10 ps, 0.6 ps before

.. list-table:: Before and after, the flow's extraction
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup WNS at SS
     - 0.0 ps
     - 0.0 ps
   * - Hold WNS at SS
     - +6.6 ps
     - +31.1 ps
   * - Hold WNS at FF
     - +0.6 ps
     - +8.1 ps
   * - Slew and capacitance misses
     - 0
     - 0
   * - Router violations
     - 0
     - 0

The full reroute moved the hold endpoints after repair by about 2 ps, which
left FF hold under the margin but 7.5 ps better than before.

.. list-table:: Session times and memory, eight threads
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
   * - repair
     - 2 min 27 s
     - 2.9 GB
   * - route
     - 41 min 14 s
     - 25.9 GB
   * - report
     - 1 min 49 s
     -

A database with nothing to repair
---------------------------------

The repair session ran again on the stage's own output with a margin of 5 ps,
which its worst hold of +8.1 ps meets. It printed ``No setup violations
found`` and ``No hold violations found`` twice, then::

  eco: 0 cells sized, 0 cells added, 0 cells removed
  eco: nothing to repair, .../again/5_route.odb is the routed database unchanged
  eco: nothing was repaired, so the route session has nothing to do
  eco: nothing was repaired, so the report session has nothing to do

The written database equals its input byte for byte (``cmp``).

The stage failed as it should on a missing database (``eco: FAIL, cannot read
/tmp/missing.odb``) and on an unknown session name, with exit code 1. Its
router-violation check has not been seen failing on a real database. The
worse-after check failed the first round of ``7a2116f`` below, with
``eco: FAIL, worse after the ECO: slow setup``.

The second-round check ran once, as a report session on the routed database
of a development run of ``af7de6a`` given as the first round's result, with
the worse-after check left out in a copy of the script outside the
repository. It printed::

  eco after round 1: scan-capture setup wns -101.7 ps at slow
  eco: round 1 left scan-capture setup under 5 ps, another round follows

and wrote ``5_4_eco_again.txt`` with exit code 0. No run has yet taken a
second round.

Observation clock delay
-----------------------

The mended RTL's routed database (implementation run of ``210e476``) missed
scan-capture setup at SS by 79.2 ps on bank 4's observation registers, and
the first round, repaired to 50 ps, left -27.6 ps after its reroute. Those
paths start at ``bist_ram_wbit``, whose clock leaves the tree at a leaf of
the fifth level, while a wrapper's observation gate hangs on the third, so
the capture clock is the earlier one. ``7a2116f`` puts up to four BUFx12
behind the clock gate of each wrapper that misses the 50 ps margin on
extracted parasitics, one at a time, ahead of repair. One buffer gained about
21 ps at SS.

``make signoff`` at ``7a2116f``, over the build folder of that implementation
run, reran the ECO stage alone. Its first round gave banks 1, 4 and 5 four
buffers, banks 0 two and banks 2 and 6 one, and repaired the rest::

  eco after slow: setup wns -4.4 ps, tns -4.4 ps, hold wns 35.4 ps, tns 0.0 ps
  eco after fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 11.2 ps, tns 0.0 ps
  eco: FAIL, worse after the ECO: slow setup

The functional miss was the clock-gating check of bank 1's write gate, from
``write_pending`` through an AND3x1 with a 269 ps slew, which functional
repair at a margin of 0 had left just above zero. With ``scan_mode`` high,
bank 4 now met by 39.5 ps, but ``observation[2]`` of bank 5 missed by
39.3 ps. Its path had gained four hold buffers, one of them 157.7 ps on a
long wire. On the routed database's parasitics, bank 5's observation inputs
had 25.4 ps of FF hold before the delay and -30.5 ps after four buffers, so
hold repair had put its buffers on the long capture paths that share those
inputs.

``fe29bf9`` adds a buffer only while the group's observation inputs keep
15 ps of FF hold above the 13 ps margin, about one BUFx12 at FF, repairs
functional setup to 10 ps and keeps that much in the hold passes, and lets a
round that leaves functional timing worse ask for a second round, as a short
scan-capture setup already did.

``make signoff`` at ``fe29bf9``, over the same build folder from 09:30:08,
reran the ECO stage. Its first round delayed bank 4 and bank 1 by three
buffers, bank 0 by two and banks 2 and 6 by one, and left bank 5 with none,
since its inputs' FF hold was 25.4 ps. Scan-capture setup before repair was
then -17.9 ps at bank 4 and -11.8 ps at bank 5. Repair sized 112 cells and
added 435, and the reroute ended with 0 violations after 75 min::

  eco after slow: setup wns 0.0 ps, tns 0.0 ps, hold wns 35.8 ps, tns 0.0 ps
  eco after fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 11.5 ps, tns 0.0 ps
  eco after round 1: scan-capture setup wns 0.0 ps at slow
  eco after round 1: hold wns 4.9 ps at fast with scan_mode high and scan_en free
  eco: round 1 left scan-capture setup 0.0 ps, another round follows

The 0.0 ps is the borrowing lockup latch ``scan_lockup_chain15_0``, whose
setup slack is 0 by definition, so the floor check asks for the second round
whenever the flops meet it. On the flops, the first round's database read
+5.0 ps at ``observation[0]`` of bank 4 with the stage's own extraction, so
the second round had work to do in any case. The check was left as it is,
since changing it changes the stage's result. The second round gave bank 4
one more buffer (+24.8 ps, FF hold 20.7 ps) and repaired from extracted
parasitics.

The second round sized 20 cells and added 55, and its reroute ended with 0
violations::

  eco after slow: setup wns 0.0 ps, tns 0.0 ps, hold wns 34.9 ps, tns 0.0 ps
  eco after fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 10.7 ps, tns 0.0 ps
  eco after round 2: scan-capture setup wns 0.0 ps at slow
  eco after round 2: hold wns 11.9 ps at fast with scan_mode high and scan_en free

Sign-off then read scan-capture setup on the observation registers at
+37.4 ps at SS and passed every slack item, and failed only port skew in
``scan_capture``, where bank 0's observation registers came 0.9 ps over the
50 ps limit (runs/rtl_mends.rst). ``flow/observe_vt.tcl`` (``fe415e9``), a
stage of its own between the ECO stage and the final stage, swaps the
observation clock delay buffers to their SLVT twin, which has the same
outline and pins, so no wire changes. It swapped 11 buffers on this layout.
