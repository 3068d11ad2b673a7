ECO stage
=========

``flow/eco.tcl`` repairs the routed block in place of a new run of the
flow. It reads the SS and FF Liberty of every Vt with the macros' views as the
scenes slow and fast, the routed database and ``constraints/func.sdc`` with
the clock tree built and propagated clocks. It extracts the layout with
OpenRCX and the platform's rules, as the flow's final report does, and reads
the SPEF once for each scene. It then repairs max slew and capacitance,
setup at SS and hold at both corners with a hold margin of 10 ps (``ECO_HOLD_MARGIN``
sets another). Setup
repair sizes first and buffers only where sizing falls short, with pin
swapping, gate cloning and buffer removal left out. The BIST select is freed
for repair and scan_en is freed for one more hold pass with the shift
mode's earliest arrival, as after the clock tree. The cells that the flow
bars stay barred, and the SLVT share is held to 28%.

Flat top-level timing reads hold inside a block 4 to 6 ps worse than the
block alone, and on this layout the flow's own extraction read FF hold 1.5 ps
better than sign-off's (+9.4 against +7.9 ps). The hold margin of 10 ps
covers both.

When repair changes a cell, the fillers go, the new and resized cells are
legalized with every other cell locked, the nets on their pins lose their
wires, global routing finishes incrementally and the detailed router runs
with the flow's settings. Fill, supply connection and a second extraction
follow. The stage fails when a step cannot run, when the router leaves a
violation, or when a check ends below both its target and its value before.
A database with nothing to repair is copied unchanged.

Run on the layout of commit a63e9e3
-----------------------------------

The stage ran with four threads on a copy of that sign-off's routed
database (``5_route.odb`` with filler, and its ``5_route.sdc``)::

  ROUTED_DB=5_route.odb ECO_DB=5_4_eco.odb FLOW_SDC=constraints/func.sdc \
    REPORTS=reports DONT_USE_CELLS='<the Makefile's DONT_USE>' \
    RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
    openroad -no_init -no_splash -threads 4 -exit -log 5_4_eco.log flow/eco.tcl

It printed before repair::

  eco before slow: setup wns 0.0 ps, tns 0.0 ps, hold wns 30.4 ps, tns 0.0 ps
  eco before fast: setup wns 0.0 ps, tns 0.0 ps, hold wns 7.6 ps, tns 0.0 ps
  eco before: 0 max slew and 0 max capacitance violations

Setup WNS reads 0 ps at the lockup latch after the falling-edge TDO flops,
which borrows its slack. Sign-off read the worst flop endpoint at +17.5 ps
and hold at +30.7 ps at SS and +7.9 ps at FF.

Design repair found nothing and setup repair found no violation. Hold
repair found one endpoint under the margin and added one buffer, and the
shift hold pass found none::

  [INFO RSZ-0046] Found 1 endpoints with hold violations.
      0 | 0 | 0 | 0 | +0.0% |  7.602 | 0.000 | u_score_buffer/read_select[1]$_DFF_P_/SI
  final | 0 | 1 | 0 | +0.0% | 10.681 | 0.000 | u_stream/g_entry[1].beat[288]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 0 cells sized, 1 cells added, 0 cells removed
  eco: SLVT 636 of 62402 cells (1.0%), before 636 of 62401

The buffer was legalized 0.4 um from where repair put it, and two nets lost
their wires.

.. list-table:: Step times, four threads
   :header-rows: 1

   * - Step
     - Time
   * - Liberty, database and SDC
     - 27.5 s
   * - Extraction and SPEF for both scenes
     - 58.9 s
   * - Incremental global route set up
     - 3.6 s
   * - Design repair
     - 22.7 s
   * - Setup repair
     - 9.1 s
   * - Hold repair, functional
     - 3.7 s
   * - Hold repair, scan shift
     - 21.0 s
   * - Legalization
     - 1.5 s

Detailed route did not finish
-----------------------------

The detailed router did not treat the existing wiring as routed. Track
assignment took every guide of the design (259,909 vertical and 184,081
horizontal wires), and the first pass counted its markers against the
existing wires::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:01:55, memory = 12197.51 (MB).
      Completing 30% with 628715 violations.
      elapsed time = 00:05:48, memory = 27324.77 (MB).

The run was stopped there at 27 GB, before the first pass ended, so there is
no routed result, no after figures and no after table. The stage as written
would have failed on the router's violations and left no database. A route
that first destroys every signal wire and keeps the guides is the next
attempt. It is a full detailed route of the block (43 minutes and 24 GB on
eight threads in the flow).

Nothing to repair
-----------------

The route never finished, so the stage could not be run again on its own
output. The same database with ``ECO_HOLD_MARGIN=5`` is a block with nothing
to repair, since its worst hold is +7.6 ps. That run took 2 minutes 41
seconds with a peak of 2.8 GB, and the database it wrote is byte for byte the
routed one::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-0033] No hold violations found.
  eco: 0 cells sized, 0 cells added, 0 cells removed
  eco: nothing to repair, .../5_4_eco_again.odb is the routed database unchanged

A run with a missing database stopped at once with
``eco: FAIL, cannot read .../missing.odb`` and exit status 1.
