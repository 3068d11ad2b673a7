Revision 3 implementation
=========================

Revision 3 adds the memory shadow test logic to the two memory wrappers and
the masked-write element to the bank BIST, and is implemented again from RTL
on release 1.1's floorplan. This record follows its development runs from
the first synthesis to sign-off. Each run used a fresh clone with an empty
build folder and eight threads, and each finding below went into the next
run. The release run of revision 3 (release 2.0) is recorded in
runs/release.rst.

First synthesis and floorplan
-----------------------------

The first synthesis, at commit ``af0fc09``, counted 58,422 cells against
54,666 for revision 1, with 211 more flops (192 observation flops and 19 in
the bank BIST) and 1,475 more XOR and XNOR cells. The unchanged floorplan
script then sized the core to 52% again, 239.085 by 157.950 um, which would
have moved every pin and grown the die past the locked 38,600 um2. The run
was stopped. The core is now fixed at the 578 rows of release 1.1, and the
floorplan check holds utilization to revision 3's own measured figure.

Clock tree
----------

The tree builder hangs every clock gate on the macro tree, whose delay chains
match the macros' insertion delay. The twelve observation gates went there too,
so the observation flops were clocked about 300 ps after the flops that feed
their shift and capture inputs. Hold repair ended at -302.7 ps at FF on
``u_bank[6].u_ram/observation[10]`` and setup at -65 ps from the observation
flops to ``bist_error``. The clock tree hook now moves each observation gate
to the nearest leaf of the register tree and removes the tree buffers left
without a load (12 gates and 19 buffers). The functional constraints hold
``scan_mode`` low, so the hook and the ECO stage also run a repair pass with
``scan_mode`` high, as ``scan_capture`` times the new paths. Freeing
``scan_mode`` instead would have timed the macro read data through the read
multiplexer into the observation flops, a path that exists in neither mode.
After the change the tree stage read setup -4.0 ps and FF hold +14.9 ps.

Synthesis across the multiplexers
---------------------------------

An ATPG of that run's stitched placement reached 94.25% test coverage, with
12,120 faults still seen only at macro inputs. Synthesis had folded each
observation group's XOR through the BIST multiplexers, since each group holds
an even number of BIST write bit copies, and the groups observed the
functional write data instead of the macro pins. The run was stopped in
detailed routing, after the router's first pass with 22,735 violations
(revision 1 had 19,761), to free memory for the next run.

Commit ``5cdc472`` puts each wrapper's input select and read select in
modules of their own, which the flow keeps through synthesis. Its synthesis
counts 58,192 cells and measures 53.33% utilization on the kept core. Every
macro input pin other than the clocks and the scan-gated enables now has a
load besides the macro. An ATPG of the stitched placement reached 96.41%
test coverage (94.50% fault coverage, 434,126 faults, 3,419 patterns).

Routing and the ECO stage
-------------------------

The run of ``5cdc472`` reached the tree with setup -0.5 ps at SS and hold
+14.8 ps at FF. The scan-capture repair pass found no setup or hold miss.
Global routing read setup -27.8 ps, and detailed routing ended with 0
violations. The ECO stage then read the routed database at setup 0.0 ps and
FF hold +3.4 ps, added 39 hold buffers, and routed every net again from its
guides. It stopped with ``eco: FAIL, worse after the ECO: slew or
capacitance``. Eleven select pins in ``u_bank[7].u_ram/u_input_select`` saw
383 ps against the 320 ps limit, on the BIST select branch that repair had
left just under the limit on global-route parasitics, and FF hold was 8.4 ps.
The ECO stage now repairs slew and capacitance with a fifth of margin and
hold to 13 ps, so that both hold after the reroute.

After that ECO the routed database read setup 0.0 ps at SS, FF hold
+12.4 ps and no slew or capacitance miss. Sign-off of that database
(``signoff run --release``, with the bench of commit ``867189d``) failed
``slack`` in ``scan_capture`` and ``scan_shift`` only::

  fail hold/scan_capture/SS: -0.13623 ns (at least 0), scan_in[20] to u_score_buffer/u_bank[0].u_ram/observation[0]$_DFF_P_/SI; 44 of 15202 endpoints miss, by 2.126 ns in all
  fail hold/scan_shift/FF: -0.084684 ns (at least 0), scan_in[20] to u_score_buffer/u_bank[0].u_ram/observation[0]$_DFF_P_/SI; 45 of 15202 endpoints miss, by 1.562 ns in all

The observation flops sit behind their gate and two tree buffers, about
90 ps after the register leaves, and the shift paths into them from the scan
ports and from neighbouring flops were short. The flow's timer passes no
edge through a clock gate whose enable is held high, so neither the clock
tree stage's ``scan_mode`` pass nor the ECO stage saw these registers. The
ECO stage now repairs hold a second time with ``scan_mode`` and ``scan_en``
free, which clocks them as sign-off does, and ran again on the same routed
database.

Second ECO stage and sign-off
-----------------------------

The ECO stage ran again on the same routed database at commit ``f5d8195``.
Its scan-mode hold pass found 56 endpoints and added 208 buffers, and after
the reroute the flow read setup 0.0 ps, FF hold +12.0 ps and no slew or
capacitance miss. ``signoff run signoff/bonobo_idx.toml --release`` at
commit ``0d03b91`` then ended::

  PASS  slack        78 of 78 items passed, 396 s
  PASS  drc          3 of 3 items passed, 979 s
  PASS  ir           2 of 2 items passed, 997 s
  FAIL  clocks       40 of 44 items passed, 1007 s
  PASS  mutants      2 of 2 items passed, 1070 s
  FAIL  record       14 of 18 items passed, 0 s
  SIGNOFF FAIL bonobo_idx (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

Hold at FF is +11.8 ps at worst, in ``scan_capture`` and ``scan_shift``, and
+12.0 ps in func and bist. ``clocks`` failed on port register skew::

  fail port_skew/bist/SS/core_clk: 0.052433 ns (at most 0.05), u_stream/g_entry[0].beat[111]$_DFF_P_/CLK at 0.4129, mean 0.4653; 37 of 748 port registers over
  fail port_skew/scan_capture/SS/core_clk: 0.11025 ns (at most 0.05), u_score_buffer/u_bank[6].u_ram/observation[3]$_DFF_P_/CLK at 0.5734, mean 0.4632; 9 of 773 port registers over

In ``scan_capture`` the observation flops that head a chain are port
registers, and they are clocked a gate and two buffers after their
register-tree leaf. ``record`` compares with the figures that
``runs/signoff.csv`` holds for revision 1 (58,192 synthesized cells against
54,666, 8,860 against 8,381 um2 of cells, 491,476 against 397,950 um of
wire). The sign-off figures are 62.34 mW, 1.71% IR drop and 22.5 ps of clock
slew at TT.

The project's checks on the same database gave ``tap_tdo`` 0.259 ns at SS
and 0.139 ns at FF, 24 of 24 chains through the scan shift simulation, Vt
share and utilization passing, the reset check passing, and these path
classes at SS, against revision 2 of release 1.2::

  path classes func SS: macro read data +197.9 ps to u_radix/u_hist[2].u_regfile/bist_error$_SDFF_PP0_/D   (revision 2: +351.3 ps)
  path classes func SS: macro inputs +16.0 ps to u_score_buffer/u_bank[1].u_ram/u_macro/addr_in[6]         (revision 2: +165.8 ps)
  path classes scan_capture SS: into observation flops +11.7 ps to u_score_buffer/u_bank[4].u_ram/observation[0]$_DFF_P_/D
  path classes scan_capture SS: from observation flops +146.6 ps to u_score_buffer/u_bank[4].u_ram/observation[4]$_DFF_P_/D

The setup margin and path class scripts first stopped on one driver they
could not find, a tree delay buffer named after a net with brackets, which the
database keeps escaped. They now look the name up escaped too, and the buffer
turned out to have no load.

The remaining project checks, run after sign-off had written its power
files, gave::

  shift power: scan shift at 0.185 of the workload, cells alone at 0.226
  setup margin func SS: flops +10.4 ps at u_stream/s_axis_tready$_SDFF_PP0_/D, all endpoints +0.0 ps at scan_lockup_chain15_0/D
  setup margin bist SS: flops +14.7 ps at u_score_buffer/u_bank[4].u_ram/u_macro/wd_in[120], all endpoints +0.0 ps at scan_lockup_chain15_0/D
  setup margin scan_capture SS: flops +7.4 ps at u_stream/s_axis_tready$_SDFF_PP0_/D, all endpoints +0.0 ps at scan_lockup_chain15_0/D
  setup margin scan_shift SS: flops +128.3 ps at u_tap/tap_tdo_en$_DFF_N_/SE, all endpoints +0.0 ps at scan_lockup_chain15_0/D

The flop setup margin fell from revision 2's +32.3 ps to +7.4 to +14.7 ps.
The worst flop paths end at ``s_axis_tready`` and at a score macro's write
data pin. Their cause was not analysed, and the ECO stage repairs setup to
0 ps only.

Port register skew
------------------

The tree builder hangs every clock gate on the macro tree and balances a
gated branch only coarsely. On the development run's routed database, read
at SS with sign-off's parasitics and the ``scan_capture`` constraints, the
registers on the ungated register tree averaged 502 ps, the two stream entry
branches 455 ps, the key and query branches 470 to 480 ps, and the
observation branches 577 to 614 ps. The earlier hook had left each
observation gate on a register leaf, so each observation branch added a
gate and two tree buffers to the leaf's arrival. The entry registers take
the stream's data ports and the observation registers at a chain's head take
a scan input, so both are port registers, and the check failed on them.

The clock tree hook now moves every gate whose branch holds registers and no
macro, twenty gates in all, to the net of the ungated tree whose arrival
brings the branch's mean to that of the ungated registers. It takes only
nets whose buffer stands within 60 um of the gate, since a gate at the end
of 140 um of wire saw 240 ps of slew and moved its branch by 80 ps. It moves
one gate at a time from fresh arrivals, because a gate's load and wire move
the net that it joins, and stops after three passes. At the tree of commit
``98a5018``, on placement parasitics at the slow corner, its report
(``4_cts_gates.rpt``) reads:

.. list-table:: Gated branches against the ungated registers, 533.6 ps
   :header-rows: 1
   :widths: 40 12 24 24

   * - Gates
     - Registers each
     - Mean before
     - Mean after
   * - stream entry, 2
     - 296
     - 497.1 and 497.4 ps
     - 535.1 and 535.4 ps
   * - stream key, 2
     - 272
     - 514.3 and 523.5 ps
     - 514.4 and 551.6 ps
   * - stream query, 4
     - 288
     - 515.0 to 524.5 ps
     - 514.7 to 546.8 ps
   * - score buffer observation, 8
     - 16
     - 883.2 to 920.7 ps
     - 533.3 to 548.1 ps
   * - histogram bank observation, 4
     - 16
     - 858.3 to 896.2 ps
     - 527.7 to 549.7 ps

The observation gates start on the macro tree here, as the tree builder
leaves them, which is why their branches start some 350 ps late. Every
branch ends within 19 ps of the ungated registers. The stage then read
setup -0.2 ps at SS and hold +14.8 ps at FF, and global routing setup
-14.1 ps (the run of ``5cdc472`` read -27.8 ps there), with no overflow.
The hook also removes the 76 tree buffers that the moves leave without a
load, now found after a path prefix as well, which the earlier hook missed
once.

Views of the development run
----------------------------

The hand-off views and their checks, ``make views`` on the development run's
final database, failed four steps. The shift models at SS and FF had no
setup arc of ``scan_in[18]``. Chain 18 starts on an observation register,
whose gate ``scan_mode`` holds open, and OpenSTA passes no edge through the
kit's clock gate in that state. The models now read the sequential views
without the gate's arc condition, as sign-off and the path class and setup
margin scripts do. The fault script of the views then failed because the
planted slow model was rejected for that arc before its own difference was
seen. The hand-off fault script expected the inverter planted in chain 7 to
show as a complement after 308 cycles, which was revision 2's chain. Chain 7
of revision 3 holds 317 flops and shifts the complement, so the inverter
shows as the true value, and the expected line now takes either. With both
changes the four steps passed on the same database, and the planted faults
were each caught.
