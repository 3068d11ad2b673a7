Revision 3 RTL mends
====================

Six faults in the RTL of revision 3, each visible at the ports with legal
input, were mended after the first release run, and the four-state reset
check was made to look at the state that hid one of them. Each mend has a
bench check that failed on the RTL of ``2005eb7`` and passes on the mended
RTL. The mended RTL is that of commit ``210e476``, and no later commit
changes the RTL, the constraints or the flow. The layout was built again from
synthesis in one implementation run, recorded below.

Mends and their checks
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Behaviour before
     - Cause
     - Mend
     - Bench check
   * - An APB write whose access phase ended at the first edge after a
       minimum ``presetn`` was acknowledged and then lost to the reset
     - ``apb_pready`` was registered from the setup phase one edge before
       the synchronized reset first acted
     - the APB reset synchronizer gives the edge before the reset acts, and
       ``apb_pready`` is held low from it (``3a18631``)
     - ``+test=resets``: a K write swept over edges 0 to 11 around a 4-cycle
       ``presetn`` at two phases of the fall, with K read back and used by a
       probe request (``594f661``)
   * - ``tap_tdo_en`` stayed high, or unknown from power-up, with ``trst_n``
       low and ``tck`` stopped
     - its falling-edge flop had no ``trst_n`` clear
     - the flop is cleared by ``trst_n`` (``2d9491d``)
     - ``+test=resets`` and ``+test=bist``: Shift-DR, ``tck`` stopped,
       ``trst_n`` low; and a power-up with ``trst_n`` low and ``tck`` stopped
       (``4d09401``)
   * - A core reset up to 64 ``clk`` cycles after a completion, or after
       frame errors, lost their counts
     - the core's pending counts and snapshot request were cleared by the
       core reset, and a completion counted only after the bank clear
     - the pending counts follow ``presetn`` through a synchronizer in the
       ``clk`` domain, and a completion counts at its ``m_axis_tlast``
       handshake (``23c6a11``)
     - ``+test=resets``: ``rst_n`` 8 to 60 cycles after an early-ended
       request with k = 2, and after eight frame errors (``eadb9d8``)
   * - A score fetch waiting when a BIST run started returned another
       token's key
     - the window read and the run start could be issued in the same cycle
     - a fetch is not issued while a BIST request is pending (``aa4bdbb``)
     - ``+test=bist``: fetches before and after BIST_START behind two
       requests, and near Update-DR on an idle slice over 30 ns of ``tck``
       offsets (``bd17429``)
   * - BIST_START acted on the rising edge of ``tck`` that leaves Update-DR,
       so no run started with ``tck`` stopped after the update
     - the request and the instruction register updated on the rising edge
     - both update on the falling edge in Update-DR and Update-IR
       (``2d9491d``)
     - ``+test=bist``: ``tck`` stopped right after the falling edge in
       Update-DR, and BYPASS loaded the same way in Update-IR (``4d09401``)
   * - After an APB reset that dropped a waiting fetch, the next fetch
       showed the dropped token's key
     - the core side kept the dropped request and answered any later one
       with it
     - the core side withdraws its request when the synchronized APB request
       falls, and answers only while it stands (``3a18631``)
     - ``+test=window``: four rounds with ``presetn`` 2 to 5 ``pclk`` cycles
       after a SCORE_INDEX write during a 400-key request (``594f661``)

The failing output of each check on the RTL before its mend, and its passing
output after, is in the commit message of the check or the mend. With all
checks merged, ``signoff run --only design,bench,coverage,mutants`` at commit
``b75ff68`` passed the bench in 17 of 17 items, with the twelve runs taking
12.6 s together. By the bench alone, which binds at a release, it reached
99.5% of lines and 98.9% of branches and caught 28 of 30 mutants over all
modules and 19 of 20 in control logic. The two
survivors over all modules, a write data bit of a bank's observation group
and the select of a bank's read multiplexer held at 0, are the scan-side
survivors listed in runs/mutants.rst. A draw on the mended RTL without the
counting checks left a lost reset of the surplus event in the stream input
alive, and the counting checks catch it. A draw on the APB mend alone left
the ``scan_mode`` gate of the new reset-ahead signal alive, since no run makes
an APB access with ``scan_mode`` high during ``presetn``. It belongs with the
``scan_mode`` gate of the synchronized APB reset in that record. A check that
raises ``scan_mode`` during ``presetn`` in ``+test=resets`` was written and
left out of the bench: with ``scan_mode`` driven, Verilator keeps the scan
logic, and the twelve runs took about 54 s on a loaded machine against the
bench's budget of 40 s.

The Update-IR check cannot fail on either RTL, since no port shows the
instruction between the falling edge and the next rising edge, and the
power-up check of ``tap_tdo_en`` fails only from a random start, as in the
gate simulations. The queued fetch case holds the last index beat until the
fetch and the BIST request have both reached the core, which makes the race
happen every time.

Reset check
-----------

``scripts/reset_xcheck.sh`` had released the resets and started ``tck``
before it looked at the control outputs, so it never saw ``tap_tdo_en``
unknown with ``tck`` stopped. It now starts from an unknown state with
``trst_n`` low and ``tck`` stopped, looks at every control output after the
resets with ``trst_n`` held low and after ``trst_n`` rises, and only then
starts ``tck`` and looks again. On the RTL of ``2005eb7`` it printed::

  unknown control output with trst_n low and tck stopped in 400 of 400 cycles
  unknown control output after trst_n rose with tck stopped in 200 of 200 cycles
  0 passed, 1 failed

and on the mended RTL ``1 passed, 0 failed``. The check drives no traffic on
APB or the key stream.

Implementation run of the mended RTL
------------------------------------

The run is ``make signoff`` in a fresh clone of ``210e476`` with an empty
build folder and eight threads, started at 03:43:51. Its stages up to the
ECO stage, and the later runs of that stage below, finished as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Finished
     - Result
   * - synthesis to detailed placement
     - 04:05:19
     - 58,137 cells after synthesis by sign-off's size check, utilization
       at the floorplan 53.39% against the limit of 53.4%
   * - scan stitching and clock tree
     - 04:24:14
     - the 20 gated register branches moved onto the register tree in 31
       moves, around its mean of 568.3 ps. Setup met at SS and FF, hold
       +33.2 ps at SS and +15.0 ps at FF
   * - global route
     - 04:44:24
     - no overflow, 616,512 um of wire. Setup met, hold +37.1 ps at SS and
       +13.1 ps at FF
   * - detailed route
     - 06:05:04
     - 0 violations after 80 min, at a peak of 27.9 GB
   * - ECO repair, first round
     - 06:11:11
     - 145 cells sized and 369 added, SLVT at 0.9% of cells
   * - ECO reroute and report, first round
     - 07:30
     - 0 router violations. Functional setup met at SS and FF, hold +34.7 ps
       at SS and +12.3 ps at FF, no slew or capacitance miss.
       ``scan_capture`` setup -27.6 ps at SS, so a second round started
   * - ECO stage of ``7a2116f``
     - 09:24:39
     - failed after its first round, with functional setup at -4.4 ps at SS
       (runs/eco.rst)
   * - ECO stage of ``fe29bf9``, first round
     - 10:53
     - observation clocks of banks 4 and 1 three BUFx12 later, bank 0 two,
       banks 2 and 6 one. 112 cells sized and 435 added, 0 router
       violations. Functional setup met, hold +35.8 ps at SS and +11.5 ps at
       FF, scan-capture setup +5.0 ps on flops
   * - ECO stage of ``fe29bf9``, second round
     - 12:14
     - bank 4 one more buffer, 20 cells sized and 55 added, 0 router
       violations. Functional setup met, hold +34.9 ps at SS and +10.7 ps at
       FF, no slew or capacitance miss
   * - final database and GDS
     - 12:20
     - ``build/bonobo_idx/final.odb`` and ``final.gds``
   * - ``signoff run --record``
     - 12:40:58
     - SIGNOFF FAIL, 28 passed, failed ``clocks`` on port skew in
       ``scan_capture`` at SS (below)
   * - observation clock buffers to SLVT (``fe415e9``), final database and
       GDS
     - 12:52:06
     - 11 BUFx12 swapped, no wire changed
   * - ``signoff run --record`` again
     - 13:13:56
     - SIGNOFF PASS, 29 passed

Before repair, with extracted parasitics, the functional constraints met
setup at both corners with hold at +35.1 ps at SS and +4.7 ps at FF, and 40
nets over the slew limit. With ``scan_mode`` high, 14 observation flops of
score banks 4, 1 and 5 missed setup at SS, by up to 79.2 ps. The worst path
runs from ``bist_ram_wbit`` through the BIST write data's buffers, the input
select and four XNOR cells into ``observation[13]`` of bank 4, with launch and
capture clocks 7.5 ps apart after reconvergence, so the loss there is in the
data path. The scan-capture pass of the ECO repair took that path from
-79.2 ps to its margin on global-route parasitics.

The run's synthesized netlist went through sign-off's gate simulation with
the bench of ``b176c77``, which has every check of the mends
(``signoff run --only gatesim``). All twelve runs passed on it from three
random starts and from all ones. The half on the final netlist could not run
without a final database, and the check reported that as an error.

The first round's reroute took back about 78 ps of the 50 ps margin that
repair had reached on global-route parasitics, and that run was stopped in
its second round. The ECO stage then changed twice (runs/eco.rst).
``7a2116f`` delays the observation clock of each wrapper that misses the
scan-capture margin by up to four BUFx12 behind its clock gate, since those
paths start at BIST registers on a deeper branch of the tree. ``fe29bf9``
stops that delay while the group's inputs keep 15 ps of FF hold over the
margin, repairs functional setup to 10 ps, and lets a round that leaves
functional timing worse ask for a second. Each ran as ``make signoff`` in a
fresh clone of its commit with the implementation run's build folder, where
the content stamps reran the ECO stage and what follows it and nothing
before.


Sign-off of the mended layout
-----------------------------

The final database of ``fe29bf9`` was signed off from the project's checkout
with the build folder of the implementation run,
``signoff run signoff/bonobo_idx.toml --record -j 15``. The ``make signoff``
of ``fe29bf9`` had started its own sign-off run and was stopped for this
one, since the two read the same build folder. The run took 1,193 s and
ended::

  FAIL  clocks       43 of 44 items passed, 1177 s
          fail port_skew/scan_capture/SS/core_clk: 0.050873 ns (at most 0.05), u_score_buffer/u_bank[0].u_ram/observation[1]$_DFF_P_/CLK at 0.5584, mean 0.5075; 2 of 774 port registers over
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bonobo_idx (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them ``slack`` with 78 of 78 items, that
is setup and hold in func, bist, ``scan_capture`` and ``scan_shift`` at SS,
TT and FF, with the worst hold at +10.7 ps. In ``scan_capture`` 774 registers
count as port registers, against 770 in func, and the latest of them was
``observation[1]`` of bank 0, whose clock runs through two BUFx12 behind its
gate, 0.9 ps over the limit at SS. ``fe415e9``
swaps every observation clock delay buffer to its SLVT twin in a stage of its
own after the ECO stage. On sign-off's SS parasitics that moved bank 0's
observation clock about 6 ps earlier. ``make final`` then ran that stage and
the final stage alone, and sign-off ran again on the new final database.

The second run, ``signoff run signoff/bonobo_idx.toml --record -j 12`` on
the final database of ``fe415e9``, took 1,284 s and ended::

  PASS  slack        78 of 78 items passed, 774 s
  PASS  clocks       44 of 44 items passed, 1274 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bonobo_idx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Port skew of ``core_clk`` at SS is 22.0 ps in func, 22.9 ps in bist and
45.1 ps in ``scan_capture``, at the same observation register of bank 0.
Hold at FF is +10.7 ps in func, +12.7 ps in bist and +11.9 ps in
``scan_capture`` and ``scan_shift``, clock-pin slew at TT 29.8 ps, static IR
drop 1.70% at 61.96 mW, and the figures went to ``runs/signoff.csv``. The
bench passed 17 of 17 items, coverage by the bench alone was 99.5% of lines
and 98.9% of branches, and the mutant draw caught 93.3% over all modules and
95.0% in control by the bench alone, with the two listed scan-side
survivors.

The project's checks ran on the same database and parasitics, each with the
command line of ``make signoff``, and all passed. The setup margin lines are
cut after their first endpoint::

  tap_tdo clock-to-pin SS 0.246 ns
  tap_tdo clock-to-pin FF 0.128 ns
  scan report: 24 chains of 316 to 317 flops, spread 0.32%, 7603 scan flops
  scan shift: 24 passed, 0 failed
  vt share: /work/main/build/bonobo_idx/final.odb, 66783 cells, LVT 24071, RVT 42096, SLVT 616 (0.9%, limit 28%)
  shift power: scan shift 11.50 mW, cells 5.65, macros 5.85 by Liberty
  shift power: scan shift at 0.186 of the workload, cells alone at 0.229
  setup margin func SS: flops +33.1 ps at u_lane[1].u_score_lane/u_block_low/g_partial[2].row[4]$_DFF_P_/D
  setup margin bist SS: flops +16.8 ps at u_score_buffer/u_bank[4].u_ram/u_macro/wd_in[93]
  setup margin scan_capture SS: flops +29.5 ps at u_score_buffer/u_bank[1].u_ram/observation[2]$_DFF_P_/D
  setup margin scan_shift SS: flops +49.9 ps at u_tap/tap_tdo$_DFF_N_/SE
  path classes func SS: macro read data +188.1 ps to u_radix/u_hist[2].u_regfile/bist_error$_SDFF_PP0_/D
  path classes func SS: macro inputs +85.6 ps to u_score_buffer/u_bank[1].u_ram/u_macro/addr_in[6]
  path classes scan_capture SS: into observation flops +29.5 ps to u_score_buffer/u_bank[1].u_ram/observation[2]$_DFF_P_/D
  path classes scan_capture SS: from observation flops +179.5 ps to u_score_buffer/u_bank[5].u_ram/bist_error$_SDFF_PP0_/D

Utilization (53.39%) and the reset check (1 passed, 0 failed) depend on the
netlist and the RTL alone and passed on this build folder before the SLVT
stage. ``make views`` then wrote the hand-off views of this layout and
passed every view check, with the abstract equal to release 1.1's outline and
510 pins, both fault scripts catching every planted fault, and 24 chains of
316 to 317 flops with 4 lockup latches in the scan chain view. A run of the
views started after the first sign-off run had been stopped when the SLVT
stage changed the layout. The ATPG and the pattern replay were not run on
this layout.

