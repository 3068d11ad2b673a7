Stuck-at ATPG
=============

Revision 3
----------

Revision 3 observes the macro inputs and gives the read data a scan-loaded
source, so the ATPG steps of release 1.2 run on its final netlist with the
changes of commit ``b9f7a8f``. Every flop is observed apart from the TAP's
two falling-edge flops, the model proves or clears every point that its
three-valued pass marks unknown and fails on any flop that can capture one,
a fault that the solver proves untestable in a wrapper's test logic, compare
or input cone is classed AU with its cone, and the step fails under the
specification's 95%. The steps and their output are those of the release 1.2
section below, in ``build/bonobo_idx``.

The figures below come from the final netlist of the development run of
commit ``5cdc472`` after its second ECO stage (runs/revision3.rst), whose
views were written from its ``final.odb`` by ``flow/views.tcl`` and
``scripts/scan_chain_view.tcl`` and read by ``make atpg`` at commit
``0d03b91``. ::

  atpg model: 65642 cells, 464066 pin faults, 436236 in the capture model
  atpg model: the three-valued pass marks 0 observed points unknown
  atpg: compaction kept 3320 of 6878 patterns, 219 s
  atpg: 464066 faults, 320779 collapsed, DT 378237, DC 58957, UT 4606, UB 5175, UR 1372, AU 15715, ND 4
  atpg: test coverage 96.53%, fault coverage 94.21%, 3320 patterns
  stil write: 3321 patterns, the chain test and 3320 ATPG patterns (3046 on clk, 262 on pclk, 12 on tck)
  stil write: tester time 10696.80 us at 100 MHz shift
  atpg: 255 s from the netlist to the STIL view

The first final netlist of that run, before the second ECO stage added hold
buffers, gave 96.52% and 94.20% over 463,234 faults with 3,313 patterns, and
the stitched placement 96.41%.

.. list-table:: Test coverage by unit against revision 2
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Revision 2, release 1.2 netlist
     - Revision 3
   * - ``u_score_buffer``
     - 29.33%
     - 79.95%
   * - ``u_radix``
     - 78.27%
     - 93.52%
   * - ``u_mbist``
     - 99.53%
     - 100.00%
   * - ``u_tap``
     - 94.15%
     - 94.14%
   * - every other unit
     - 99.5% to 100%
     - 99.62% to 100%
   * - all
     - 91.42%
     - 96.53%

The revision 2 column is the release 1.2 netlist run again with the scripts
of ``b9f7a8f``, which gave 91.42% as release 1.2 did. The score buffer's
and the radix search's figures include their macros' pins, which no scan
pattern reaches.

Inside the wrappers the observation registers reach 100% and their XOR groups
99.6% to 100%. The macro input cones reach 81% to 97%, the BIST compares 74%
(score) and 84% (bank), and the read multiplexers 63% and 69%, since the
macro side of each multiplexer is not controllable.

.. list-table:: Where coverage is still lost
   :header-rows: 1
   :widths: 70 30

   * - Cause
     - Faults
   * - macro pins and macro clocks (AU)
     - 6,488
   * - macro read data before the read multiplexer (AU)
     - 5,444
   * - seen only at macro inputs, on buffers that placement and repair put
       between a tap and its macro pin (AU)
     - 1,682
   * - no test exists in the read multiplexers, the BIST compares, the input
       cones or the XOR groups, a limit of the test logic (AU)
     - 1,894
   * - the TAP's non-scan flops and other non-scan flops (AU)
     - 207
   * - lockup latches held open (ND)
     - 4

No UR fault lies in a wrapper. The 1,372 faults proven redundant are in the
head sum (477), the two score lanes (326 and 328), the compactor (110), APB
(65), the radix search's own logic (27), the sequencer (20), the BIST engine
(17) and the two reset synchronizers (1 each), the cones that release 1.2
also found.

The pattern set grows from 2,715 patterns and 8.50 ms to 3,321 patterns and
10.70 ms at 100 MHz shift, with loads of 318 tester cycles for chains of 316
or 317 flops.

``make atpg`` replayed the pattern set on that final netlist from the STIL
view::

  pattern sim: 3321 patterns applied, 25611417 compares, 0 mismatches
  pattern sim: 1059717 tester cycles in 243.2 s, 4357 cycles per second
  pattern sim: 3321 patterns applied, 25611417 compares, 0 mismatches, from a random start
  pattern sim: STIL pattern 1 mismatch, scan_out[0] expected 0, got 1, cycle 317 of load_unload segment 4

The last line is the replay seen failing on a copy with one unload bit
flipped. Its fault injection had not ended when this record was written,
and the first release run's ran to its end (below). An earlier
netlist of the development runs, the stitched placement of commit ``af0fc09``
with the wrapper logic flat, went through the whole replay with the scripts
of ``b9f7a8f``: 3,471 patterns and 26,768,217 compares from zero and from a
random start without a mismatch, 120 of 120 sampled detected faults failing a
compare and none of 40 undetectable ones, in 4,138 s at four threads.

First release run
~~~~~~~~~~~~~~~~~

The first release run of revision 3 (``make release`` in a fresh clone of
``e15c610``, runs/release.rst) ran the same steps on its own final netlist,
which its clock tree and ECO stage made differ from the development run's::

  atpg model: 66232 cells, 466426 pin faults, 438832 in the capture model
  atpg model: the three-valued pass marks 0 observed points unknown
  atpg: compaction kept 3448 of 7269 patterns, 221 s
  atpg: 466426 faults, 320625 collapsed, DT 378925, DC 60945, UT 4606, UB 5159, UR 1372, AU 15415, ND 4
  atpg: test coverage 96.61%, fault coverage 94.31%, 3448 patterns
  stil write: 3449 patterns, the chain test and 3448 ATPG patterns (3172 on clk, 263 on pclk, 13 on tck)
  stil write: tester time 11108.96 us at 100 MHz shift
  atpg: 258 s from the netlist to the STIL view
  pattern sim: 3449 patterns applied, 26598551 compares, 0 mismatches
  pattern sim: 3449 patterns applied, 26598551 compares, 0 mismatches, from a random start
  pattern sim: 3449 patterns applied, 26598551 compares, 1 mismatches
  pattern sim: 160 of 160 faults run in 1912 s, 120 failed a compare
  pattern sim: PASS, 3449 patterns applied, 26598551 compares, 0 mismatches, 160 faults

The third replay line is the copy with a flipped unload bit. In the fault
injection each of the 95 DT and 25 DC faults of the sample failed a compare,
and none of the 2 UT, 8 UB, 1 UR and 29 AU faults did. This is the first
fault injection on a revision 3 netlist that ran to its end.

.. list-table:: Test coverage by unit, first release run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Faults
     - Test coverage
     - Fault coverage
   * - ``u_score_buffer``
     - 63,514
     - 80.25%
     - 76.59%
   * - ``u_radix``
     - 50,672
     - 93.63%
     - 92.09%
   * - ``u_tap``
     - 6,400
     - 94.14%
     - 49.48%
   * - top level
     - 35,676
     - 99.78%
     - 92.56%
   * - every other unit
     - 310,164
     - 100.00%
     - 88.89% to 99.93%
   * - all
     - 466,426
     - 96.61%
     - 94.31%

The UR faults are the same 1,372 in the same cones as in the development
run, none in a wrapper. The AU faults fall into the same causes: 6,164 at
macro pins and clocks, 5,440 on macro read data before the X-bounding, 1,710
seen only at macro inputs, 1,894 where no test exists in the read
multiplexers, the BIST compares, the input cones or the XOR groups, and 207
at non-scan flops. The ECO stages run after it, on the same routed database,
resized up to 421 cells, and their netlists were not taken through the ATPG.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

- The coverage bar on revision 2: ``atpg report: FAIL, stuck-at test coverage
  91.42% is below the specification's 95%``, and on the first revision 3
  netlist with the flat wrappers at 94.25%.
- The unknown check, on a copy of the revision 2 netlist with one scan-mode
  gate pin moved: ``atpg: FAIL, 1 of the observed points can capture an
  unknown: u_score_buffer/u_bank[0].u_ram/bist_error$_SDFF_PP0_``.
- The sample size, on a copy with a 150-line fault list: ``atpg report: FAIL,
  the sample needs 120 detected and 40 undetectable faults, the list has 114
  and 36``.

The unknown that release 1.2 reported at the score banks' ``bist_error``
flops was a pessimism of the model's three-valued pass, as the
specification's X-bounding section explains. Observing those flops in
revision 2 adds 200 detected faults and removes 32 chain-test detections, and
leaves its coverage at 91.42%.

Revision 2, release 1.2
-----------------------

Release 1.2 measures the stuck-at coverage of revision 2 on its final netlist,
hands the patterns over as a STIL view, and replays them on that netlist with
and without faults. The layout is that of release 1.1 and does not change.
``make signoff`` and ``make release`` run the steps below after the hand-off
views of revision 2, and ``make atpg`` runs them alone on views that exist.

.. list-table:: Steps
   :header-rows: 1
   :widths: 26 34 40

   * - Step
     - Script
     - Output in ``build/eco1``
   * - Engine build
     - ``scripts/atpg_install.sh``
     - ``build/tools/bonobo-atpg``
   * - Test model
     - ``scripts/atpg_model.py``
     - ``atpg/model.txt``, ``atpg/fault_list.txt``
   * - Patterns and fault status
     - ``bonobo-atpg`` (``tools/atpg``)
     - ``atpg/engine_patterns.txt``, ``atpg/engine_faults.txt``
   * - Classes, coverage, pattern file
     - ``scripts/atpg_report.py``
     - ``atpg/atpg_report.txt``, ``atpg/fault_classes.txt``,
       ``atpg/patterns.txt``, ``atpg/fault_sample.txt``
   * - STIL view
     - ``scripts/stil_write.py``
     - ``views/bonobo_idx.stil``
   * - Replay and fault injection
     - ``scripts/pattern_sim.sh``
     - ``pattern_sim/``

The figures below come from the release 1.2 run (runs/release.rst) unless a
paragraph names another run.

The engine
~~~~~~~~~~

The engine is quaigh 0.0.6 from crates.io, pinned with its dependencies by
``tools/atpg/Cargo.lock``. For every fault that random patterns leave, it
builds the miter of the good and the faulty network (``equiv::difference``)
and solves it with Kissat (``equiv::prove``), which gives a test or proves
that none exists.

quaigh 0.0.6 needs rustsat-kissat 0.1, whose build script clones Kissat 3.1.1
from GitHub, and this machine has no route there. ``scripts/atpg_install.sh``
therefore fetches rustsat-kissat 0.1.6 and 0.7.5 from crates.io, builds a copy
of 0.1.6 whose build script compiles the Kissat 4.0.4 sources that 0.7.5
ships, and points the build at that copy through ``[patch.crates-io]``. The C
functions that 0.1.6 calls exist unchanged in 4.0.4.

quaigh's own ``atpg`` command was read in its source but not run on the
block. It keeps one byte per fault for every pattern and adds 64 patterns for
every fault that it targets with the solver, which at 413,812 model faults and
tens of thousands of targets runs to hundreds of gigabytes. Its BENCH reader
also sorts the gates, so its faults could not be traced back to cell pins. The
project's driver, ``tools/atpg/src/main.rs``, holds the model as quaigh
networks with one LUT gate per cell output, so that quaigh's input and output
faults of a gate are the cell's pin faults. It applies random patterns with a
bit-parallel single-fault simulator of its own, hands each remaining fault's
cone to quaigh's miter and solver, merges compatible test cubes, and keeps
only the patterns that reverse-order fault simulation needs. Before it
starts, it checks every gate function of the model against quaigh's gate with
the solver, and the fault simulator must see each generated test detect its
fault. The seed is 1 and the thread count 4. The solver's results do not
depend on the thread count, and two runs on the release 1.1 netlist wrote the
same patterns and fault status byte for byte.

The test model
~~~~~~~~~~~~~~

The model is the capture procedure of the integration notes on the netlist
view of revision 2, which ``flow/views.tcl`` writes from ``build/eco1/final.odb``
with scan flops, lockup latches, clock gates, the clock tree and hold buffers,
and without fill, tap and decap cells. Each capture pulses one clock, so the
engine makes patterns for ``core_clk``, then ``apb_clk``, then ``tap_clk``,
each for the faults that the clocks before it left.

.. list-table:: Items of the procedure and their model
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Model
   * - Scan flops
     - Their QN values are free inputs, set by the load. In a capture, the
       next QN of each flop of the pulsed clock is observed. It is the
       flop's scan multiplexer on D, SE and SI with SE from ``scan_en``.
   * - Flops of the other clocks
     - Keep their loaded values, which the unload compares. Their inputs
       are not observed in that capture.
   * - Flops behind a clock gate
     - The next value is the loaded one unless the gate's enable (ENA or
       SE of the ``ICGx1``) is high.
   * - The two falling-edge flops of ``tap_clk``
     - Not observed, since they capture after the rising-edge flops in the
       same pulse.
   * - Macros
     - Black boxes. Their outputs are unknown (X), and a three-valued pass
       with the held ports finds where an X can reach. The X-bounding stops
       it before every output and every flop but the ``bist_error`` flops of
       the eight score banks, whose BIST compare takes the raw read data.
       Those eight flops are not observed. The macros' input pins are not
       observed either.
   * - TAP flops
     - Held by ``trst_n`` low, so their outputs are constants (all nine
       non-scan flops).
   * - Lockup latches
     - Transparent, as they are with their clock low in a capture.
   * - Resets and modes
     - ``scan_mode`` 1, ``scan_en`` 0, ``trst_n`` 0, ``rst_n`` and
       ``presetn`` 1, as constants. ``scan_in`` is 0.
   * - Functional ports
     - The 341 functional inputs are free and set by the tester, and the 111
       functional outputs are strobed before the clock pulse.

The model has 7,731 free inputs (341 ports and 7,390 scan flops), 69,990
gates and 7,491 observed points. Ten scan flops are left unobserved, the two
falling-edge flops (``u_tap/tap_tdo`` and ``u_tap/tap_tdo_en``) and the eight
``bist_error`` flops of ``u_score_buffer/u_bank[0]`` to ``[7]``. The
specification's Test section says that no unknown from a macro reaches a scan
flop, and these eight show that it does in ``scan_mode`` when the loaded state
enables the compare. Gating the compare with ``scan_mode`` would close it in a
later revision.

The fault list
~~~~~~~~~~~~~~

The list holds a stuck-at-0 and a stuck-at-1 fault on every input and output
pin of every cell of the netlist view, the 12 macros included, which gives
440,680 faults over 62,830 cells. Collapsing equivalent faults (through
buffers and inverters, on the controlling input of AND, NAND, OR and NOR
cells, and across nets with one load) leaves 295,900. No fault is left out,
and the coverage below counts the uncollapsed list.

Of the list, 413,812 faults lie in the capture model. The others are decided
by the structure of the scan path:

- Faults on SI pins, scan flop QN pins, buffers that carry only shift data,
  lockup latch data pins, flop clock pins and the clock tree to them, and
  stuck-at-0 on SE pins and the ``scan_en`` tree, are detected by the chain
  test (class DC) when no capture pattern detects them. A stuck clock or
  shift path stops the flush, and SE stuck at 0 shifts functional data in.
- Faults on macro pins, on the clock gates and clock tree of the macros only,
  and on the data and clock pins of the TAP flops, are ATPG-untestable.
- The lockup latches' clock pins stuck at their open value leave the latch
  transparent, which the engine does not model. These four faults are
  counted as not detected.

Classes are DT (detected by a capture pattern), DC (detected by the chain
test), UT (tied by a scan-mode constant), UB (blocked by a scan-mode constant,
or with no path to an observed point), UR (redundant, the solver proved that
no test exists), AU (ATPG-untestable) and ND (not detected). Test coverage is
(DT + DC) / (all - UT - UB - UR), and fault coverage is (DT + DC) / all.

Results
~~~~~~~

.. list-table:: Fault classes of revision 2
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Faults
     - Reason
   * - DT
     - 330,531
     - capture patterns
   * - DC
     - 57,126
     - chain test
   * - UT
     - 6,828
     - tied by a scan-mode constant
   * - UB
     - 8,491
     - 5,674 blocked by a scan-mode constant, 2,817 with no path
   * - UR
     - 1,329
     - no test exists
   * - AU
     - 36,371
     - 19,136 observed only at macro inputs, 10,824 macro read data before
       the X-bounding, 6,204 macro pins and macro clocks, 207 TAP flops
   * - ND
     - 4
     - lockup latches held open

The stuck-at test coverage is 91.42% and the fault coverage 87.97%. Over the
collapsed list they are 92.53% and 88.84%. The block misses its 95% aim.

.. list-table:: Coverage by unit
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Faults
     - DT + DC
     - AU
     - Test coverage
     - Fault coverage
   * - ``u_lane[0].u_score_lane``
     - 90,978
     - 90,655
     - 0
     - 100.00%
     - 99.64%
   * - ``u_lane[1].u_score_lane``
     - 92,890
     - 92,560
     - 0
     - 100.00%
     - 99.64%
   * - ``u_head_sum``
     - 45,034
     - 44,535
     - 0
     - 100.00%
     - 98.89%
   * - ``u_radix``
     - 46,134
     - 35,177
     - 9,768
     - 78.27%
     - 76.25%
   * - ``u_score_buffer``
     - 45,018
     - 10,722
     - 26,232
     - 29.01%
     - 23.82%
   * - ``u_stream``
     - 29,284
     - 29,264
     - 0
     - 100.00%
     - 99.93%
   * - ``u_apb``
     - 20,952
     - 20,616
     - 0
     - 100.00%
     - 98.40%
   * - ``u_compactor``
     - 17,380
     - 17,215
     - 0
     - 100.00%
     - 99.05%
   * - ``u_seq``
     - 6,598
     - 6,562
     - 0
     - 100.00%
     - 99.45%
   * - ``u_tap``
     - 6,412
     - 3,169
     - 197
     - 94.15%
     - 49.42%
   * - ``u_mbist``
     - 5,940
     - 5,876
     - 28
     - 99.53%
     - 98.92%
   * - ``u_core_reset_sync``, ``u_apb_reset_sync``
     - 108
     - 96
     - 0
     - 100.00%
     - 88.89%
   * - top level (clock tree, port and hold buffers, lockup latches)
     - 33,952
     - 31,210
     - 146
     - 99.52%
     - 91.92%
   * - all
     - 440,680
     - 387,657
     - 36,371
     - 91.42%
     - 87.97%

The patterns are 2,714 captures (2,436 on ``clk``, 267 on ``pclk`` and 11 on
``tck``) and the chain test, 2,715 in all, kept by compaction from 5,414. Each
load and unload takes 309 tester cycles of 10 ns and each capture one of
40 ns, so the file runs 841,959 tester cycles, 8.50 ms at 100 MHz shift.

Where coverage is lost
~~~~~~~~~~~~~~~~~~~~~~

Every unit without a macro reaches 99.5% to 100% test coverage, the ReLU
zero-detect of the head sum included, and its undetected faults are tied,
blocked or proven redundant. The loss sits in the macro shadow of the score
buffer and the radix search, and in the TAP.

.. list-table:: Losses and the fixes that would recover them
   :header-rows: 1
   :widths: 30 12 58

   * - Cone
     - Faults
     - Fix and what it would recover
   * - Logic seen only at macro inputs (write data, addresses, enables of
       the score buffer and histogram banks)
     - 19,136
     - Observation of the macro inputs in ``scan_mode``, for example an XOR
       of each macro's inputs into a scan flop per group, would make up to
       19,136 faults observable. With all of them detected the test coverage
       would be 95.9%.
   * - Read data logic between each macro and its X-bounding
     - 10,824
     - A scan-loaded source for the read data in ``scan_mode`` in place of
       the constant, such as a bypass from the observed macro inputs, would
       make up to 10,824 faults controllable, and could also release some of
       the 5,494 UT faults of these two units. Together with the observation
       above, up to 29,960 faults, a test coverage of up to 98.5%.
   * - Macro pins and macro clocks
     - 6,204
     - Memory BIST runs March C- through these pins, which this count does
       not credit. No scan fix recovers them.
   * - TAP controller, held in reset
     - 3,046 UT and UB, 197 AU
     - A TAP test that releases ``trst_n`` and walks the state machine, as
       the bench's TAP runs do, would reach them. They raise fault coverage
       only, since UT and UB do not count against test coverage.
   * - Redundant logic
     - 1,329
     - None by test. The solver proved that no test exists, so only a
       change of the logic would remove them.

No cone of random logic is hard to control, so the specification's control
points by functional flops would recover nothing here. The fixes above change
the netlist and are work for a later revision, and this release changes no
layout.

Replay and fault injection
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/pattern_sim.sh`` compiles the netlist view with the kit's cell
models and the project's macro models under Verilator 5.046, expands the STIL
view into tester cycles with ``scripts/stil_vectors.py``, and replays every
pattern: shift in through ``scan_in``, capture on the named clock, and shift
out with a compare at every strobe.

``scripts/stil_write.py`` works out the bit order of each chain by following
symbolic values through it, with the view's order, clock edges and lockup
latches, and fails when that disagrees with the view's cycle count or
polarity. Its order was first checked by hand with
``scripts/pattern_reference.sh``, which shifts random data into the final
netlist in Icarus with the kit's own models, reads every scan flop's QN at the
flop, and writes six patterns (two per clock) and 141 faults with known
outcomes. The Verilator replay of those matched, 52,396 compares without a
mismatch, and all 90 DT and 45 DC faults of that set failed a compare. Three
of the four open-clock faults of the lockup latches failed a compare there
too, so the chain test may well detect them, but the classes keep them as not
detected. That script is not a step of ``make``.

In the release run the fault-free replay of the STIL view passed every
pattern, once from a zero start and once from a random start of every flop,
latch and memory, which stands in for X checking in a two-state simulator::

  pattern sim: simulating /work/release12/build/eco1/views/bonobo_idx.stil
  pattern sim: good netlist compiled in 118 s
  pattern sim: 2715 patterns applied, 20345594 compares, 0 mismatches
  pattern sim: 841959 tester cycles in 159.3 s, 5286 cycles per second
  pattern sim: 2715 patterns applied, 20345594 compares, 0 mismatches, from a random start

The script first checks that the view equals the writer's output for the
pattern file. It was seen failing on a copy of the pattern file with the first
known unload bit flipped::

  pattern sim: seen failing on a copy with the unload bit of u_stream/g_entry[0].beat[8]$_DFF_P_ flipped in ATPG pattern 0:
  pattern sim: STIL pattern 1 mismatch, scan_out[0] expected 0, got 1, cycle 308 of load_unload segment 4

The fault sample, ``atpg/fault_sample.txt``, holds 120 detected and 40
undetectable or ATPG-untestable faults drawn with seed 1 over the whole list.
``scripts/pattern_netlist.py`` routes each sampled pin through a select in a
copy of the netlist, so that an input pin fault acts at that cell's pin only
and one compile serves every fault. A detected fault runs the chain test and
the pattern that the engine names for it and stops at its first mismatch. An
undetectable one runs the whole set::

  pattern sim: 160 of 160 faults run in 1190 s, 120 failed a compare
  pattern sim: class DT, 100 faults, 100 failed a compare
  pattern sim: class DC, 20 faults, 20 failed a compare
  pattern sim: class UT, 2 faults, 0 failed a compare
  pattern sim: class UB, 7 faults, 0 failed a compare
  pattern sim: class UR, 1 faults, 0 failed a compare
  pattern sim: class AU, 30 faults, 0 failed a compare

Every detected fault failed a compare, and none of the 40 others did, so the
replay found no error in the test model. The campaign is seen failing on a
self-check fault, a tie cell held at its own value and labelled DT, which
must pass every compare.

Run times
~~~~~~~~~

In the release run the ATPG took 194 s from the netlist view to the STIL
view, 166 s of it in the engine at four threads. The replay took about
32 minutes at eight threads, two compiles of about 2 minutes, three full
replays of under 3 minutes each and 20 minutes of fault injection, most of
it in the 40 undetectable faults that run the whole set.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

The report step fails on inputs that do not fit together. On copies of the
release run's ATPG folder it stopped with ``atpg report: FAIL, fault 6911 is
in the model but has no engine result`` when one line of the engine's fault
status was deleted, and with ``atpg report: FAIL, engine patterns and
responses differ in count`` when the engine's pattern file was cut short.
With ``ATPG_SELFTEST=200`` the driver runs the solver on 201 faults spread
over the list and compares its verdicts with the random patterns' fault
simulation. On the release 1.1 netlist no fault that simulation detected was
called untestable by the solver. That mode is not a step of ``make``.

What was not run
~~~~~~~~~~~~~~~~

- Transition-delay faults for the at-speed capture, bridging faults and IDDQ
  were not run. The patterns are stuck-at patterns with one capture each.
- ATPG ran on revision 2 only. Revision 1 is not handed off.
- The lockup latches' open-clock faults are not modelled.
- Memory BIST's coverage of the macro pins is not counted.
