# Bonobo-IDX

Bonobo-IDX is one token-selection indexer slice of a long-context LLM inference
accelerator. It takes a decode request of four indexer heads in block-scaled FP4
and up to 8,192 keys on a 256-bit AXI4-Stream, scores every key in FP32, keeps
the scores in eight 256x128 SRAMs, finds the k-th largest score by a radix search
over four two-port 64x64 histogram banks, and returns the surviving token
indices in token order on a 64-bit AXI4-Stream. Configuration and status are on
APB, and memory BIST on all twelve macros is started through an IEEE 1149.1 TAP.
The block is `bonobo_idx`, built flat in ASAP7 for 1.0 GHz at SS (0.63 V,
100 C).

The block exists in three revisions. Revision 3 is the one handed off. It
keeps the function of revision 2 (STATUS bit 5, `flag_any`, now in the RTL),
raises the IDCODE version to 3 (32'h3B1D_0A5B), and adds test logic around the
twelve macros. Each memory wrapper has a 16-bit observation register that
captures XOR groups of its macro's inputs in `scan_mode` and drives the read
data in place of the macro, and the BIST of the four histogram banks adds four
masked-write elements that test the banks' write mask. Revision 3 is
implemented again from RTL on the floorplan of the earlier revisions, so its
abstract keeps their outline, pins and pin order. Revision 1 is release 1.0.
Revision 2, releases 1.1 and 1.2, was an ECO on the release 1.0 layout, and
release 1.2 measured its stuck-at test coverage at 91.42%, short of the 95%
aim, which is the reason for revision 3.

The RTL of revision 3 is commit `210e476`. It mends six faults that its first
release run left, each seen at the ports with legal input: an APB write at
the end of an APB reset that was acknowledged and lost, `tap_tdo_en` left
high or unknown under `trst_n` with `tck` stopped, counts lost to a core
reset shortly after their events, a score fetch against a starting BIST run,
BIST_START acting on the rising edge that leaves Update-DR, and a fetch dropped
by an APB reset that answered the next one (runs/rtl_mends.rst). The layout
and the figures below are of the mended RTL, from its implementation run.

![Routed bonobo_idx, revision 3](runs/layout.png)

The picture is the final database of the mended RTL from its implementation
run (runs/rtl_mends.rst), drawn by `flow/picture.py` without filler. Grey
blocks are the eight score SRAMs in mirrored pairs along the north edge and
the four histogram banks at the north-east, with their pin channels in light
blue. Cells are coloured by unit: the score buffer's logic and the wrappers
(teal) under the SRAMs and in their channels, the two score lanes (cyan and
magenta) with the stream input's key copies (maroon) over the key pins on the
south edge, the head sum (purple) and radix search (pink) in the east, the
compactor (yellow) at the south-east over the index pins, and APB (red), TAP
(olive), BIST (lime) and the sequencer (brown) between the lanes and the
SRAMs.

## Targets and measured results

The revision 3 column is the mended RTL of `210e476` and its layout. The
layout was built by `make signoff` in a fresh clone of `210e476` with an empty
build folder up to the routed database, then by the ECO stage of `fe29bf9` and
the stage of `fe415e9` that swaps the observation clock buffers to SLVT, each
run over that build folder from a checkout of its commit, where the content
stamps reran only what had changed (runs/rtl_mends.rst). The sign-off figures
come from `signoff run --record` on that final layout at `fe415e9`, and the
project's checks ran on it one by one, as `make signoff` runs them, and
`make views` wrote and checked the hand-off views. The ATPG and the pattern
replay have not been run on it, and their rows give the first release run of
revision 3 at `e15c610`, whose RTL is that of revision 3 before the mends
(runs/release.rst). The revision 2 column
is the release 1.2 run at `d8ccdc1`, given where the figure changed.

| Target | Specification | Revision 3 | Revision 2, release 1.2 | Run |
|---|---|---|---|---|
| Setup, func and bist | closed at SS and FF | closed; flops and macro pins +33.1 ps (func) and +16.8 ps (bist) at SS, 0 at the borrowing lockup latch | +32.3 ps at SS on flops and macro pins | `scripts/setup_margin.tcl` and `signoff run` |
| Setup, scan_capture | closed at SS and FF, no exception | closed; +29.5 ps at SS, at an observation flop of score bank 1 | closed | `signoff run` slack, `scripts/setup_margin.tcl` |
| Setup, scan_shift at 100 MHz | closed at SS and FF | +49.9 ps at SS, a half-cycle path from `scan_en` to the scan enable of the falling-edge `tap_tdo` flop | +152.2 ps at SS | `scripts/setup_margin.tcl` |
| Hold, all four modes | closed, at least +10 ps at FF | +10.7 ps at FF in func, +12.7 ps in bist, +11.9 ps in scan_capture and scan_shift, +27.6 ps at SS | +12.0 ps at FF | `signoff run` slack |
| Macro read data to the first flop, func at SS | reported | +188.1 ps, to a bank's `bist_error` | +351.3 ps | `scripts/path_classes.tcl` |
| Macro input pins, func at SS | reported | +85.6 ps, at a score macro's address | +165.8 ps | same |
| Into and out of the observation flops, scan_capture at SS | closed, no exception | +29.5 ps in, +179.5 ps out | none | same |
| Port register skew, `core_clk` | at most 50 ps | 22.0 ps (func), 22.9 ps (bist), 45.1 ps (scan_capture) at SS | 31.7 ps at SS | `signoff run` clocks |
| Selection time, 8,192 tokens, k = 2,048 | at most 12,000 cycles | 8,548 cycles (workload), 8,541 (second score set) | the same | bench in `signoff run` |
| Standard cells | about 50,000 (size check) | 58,137 after synthesis, 66,783 in the final database | 54,718 and 62,818 | `signoff run`, `scripts/vt_share.tcl` |
| Utilization at the floorplan | 52% at RTL freeze, at most 53.4% for revision 3 | 53.39% on the kept core | 52.01% | `scripts/utilization.tcl` |
| Outline | 1.5:1, long edge south, at most 38,600 um2, abstract equal to release 1.1 | 236.25 x 156.06 um core, 38,583 um2 die; abstract outline and 510 pins equal to release 1.1's | the same | `signoff run` goals, `scripts/abstract_compare.tcl` |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | 22.6 ps | `signoff run` |
| Static IR drop | 2.4% at the workload power | 1.70% at 61.96 mW | 1.72% at 61.46 mW | same |
| Scan-shift power against workload | shift below workload | 11.50 mW against 61.96 mW | 10.82 mW against 61.46 mW | `scripts/shift_power.sh` |
| Scan chains | 24, spread at most 1%, lockup latch at each domain change | 316 to 317 flops (0.32%), 7,603 scan flops, 4 lockup latches | 307 to 308 flops | `scripts/scan_report.tcl`, `scripts/scan_chain_view.tcl` |
| Scan shift simulation | every chain | 24 passed, 0 failed | the same | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | none unknown | 1 passed, 0 failed, looking with `trst_n` held low and `tck` stopped, after `trst_n` rises with `tck` stopped, and with `tck` running; the RTL before the mends fails with `tap_tdo_en` unknown | the same | `scripts/reset_xcheck.sh` |
| `tap_tdo` clock-to-pin | inside the 10 ns TAP budget | 0.246 ns at SS, 0.128 ns at FF | 0.260 and 0.138 ns | `scripts/tdo_delay.tcl` |
| Mutants, default draw | 85% of all, 70% in control | 93.3% and 95.0% by the bench alone, on the mended RTL | 100% and 100% | `signoff run` |
| Mutants, seeds 1 to 6 | the same bars | seeds 3 and 5 pass, 1, 2, 4 and 6 miss the all-modules bar | every seed passes | runs/mutants.rst |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches by the bench alone, on the mended RTL | 99.83% and 98.80% | `signoff run` |
| DRC, LVS, equivalence, rtl match, gate simulation, routing | pass | pass | pass | same |
| Hand-off views and their checks | every view read back, every planted fault caught | pass, with the abstract compare (`make views` on the final layout) | pass | `make signoff` views |
| Stuck-at test coverage | at least 95% | not run on the mended layout; 96.61% in the first release run | 91.42% | `scripts/atpg.sh`, runs/atpg.rst |
| Stuck-at fault coverage | reported | not run on the mended layout; 94.31% of 466,426 pin faults (320,625 collapsed) in the first release run | 87.97% of 440,680 | same |
| Unknowns captured in scan | none | not run on the mended layout; none in the first release run, every flop observed but two falling-edge TAP flops | eight `bist_error` flops masked | same |
| Scan patterns | reported with tester time | not run on the mended layout; 3,449 in the first release run (a chain test and 3,448 captures), 11.11 ms at 100 MHz shift | 2,715, 8.50 ms | same, `scripts/stil_write.py` |
| Pattern replay | every pattern passes on the final netlist | not run on the mended layout; in the first release run 3,449 of 3,449 from zero and from a random start, 0 mismatches, and 120 of 120 sampled detected faults failed a compare | 2,715 of 2,715 | `scripts/pattern_sim.sh` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed), without the release bars | SIGNOFF PASS under `--release` (32 passed) | `signoff run --record`; release bars not yet run |

## Exit criteria

| Exit criterion of the requirements | Evidence for revisions 1 and 2 from the release 1.1 run, repeated by the release 1.2 run; revision 3 meets none of them until its release run |
|---|---|
| Setup and hold closed in all four modes under the IR limit | `signoff run --release` slack check, 78 of 78 items at SS, TT and FF in func, bist, scan_capture and scan_shift for each revision; flop setup +32.3 ps (shift as in the table), hold at FF +12.0 ps in revision 2 and +5.4 ps in revision 1; IR 1.72% against 2.4% |
| Scan shift simulation through every chain, BIST and TAP simulation on the final netlist | `scripts/scan_shift_sim.sh` on both final databases, 24 of 24 chains each; sign-off's gatesim ran the 12 bench runs of each revision on its final netlist from three random starts and from all ones, among them `bist` through the TAP and the two BIST fault runs, and all passed |
| Chain spread and lockup-latch placement from the final netlist | `scripts/scan_report.tcl` and `scripts/scan_chain_view.tcl` on both revisions, 307 to 308 flops (0.32%), 4 lockup latches each 1.1 to 1.4 um from its launching flop (runs/scan_lockup.rst) |
| Hand-off views passing in the same run | GDS, abstract LEF, netlist, SPEF at SS, TT and FF, SDC for the four modes, Liberty for func at SS, TT and FF and for scan_shift at SS and FF, pin order and scan chain files for each revision, each read back and checked, with both fault scripts catching every planted fault, and the two abstracts equal (runs/release.rst) |
| Revision 2 made on the 1.0 layout | `[frozen]` keeps ports, pins, pin order, outline, placement and clock tree; 27 cells added, 65 nets routed again; `equiv` proves the final netlist against the patched RTL synthesized again (runs/eco1.rst) |

## Releases

| Release | Commit | What it is | Rebuilt by |
|---|---|---|---|
| 1.0 | `bead341` | revision 1, the first signed-off block with its hand-off views | `make release` in a fresh clone of `bead341` |
| 1.1 | `fabdb51` | revision 1 again and revision 2, the ECO that adds STATUS bit 5 | `make release` in a fresh clone of `fabdb51` |
| 1.2 | `d8ccdc1` | both revisions again, with revision 2's stuck-at patterns as a STIL view | `make release` in a fresh clone of `d8ccdc1` |
| 2.0 | not yet made | revision 3, implemented again with the memory shadow test | `make release` in a fresh clone of its commit |

Release 2.0 is not made. Its first release run, `make release` in one piece
from a fresh clone of `e15c610` with an empty build folder, took 3 h 50 min
and passed every project check, view check and ATPG step, and its sign-off
under the release bars ended in SIGNOFF FAIL with 28 checks passed. Setup in
`scan_capture` missed at SS by up to 117.1 ps on 18 observation flops, on
paths from the BIST select through the input selects and the XOR groups that
the ECO stage had not timed, and `record` still compares with revision 1's
figures. The ECO fix of `54837bf` brought the miss to 43.9 ps on 7 flops, and
`ace9ecd`, which repairs those paths with 50 ps of margin, to 17.1 ps on 3
(runs/release.rst). The RTL has since been mended at `210e476`, so release
2.0 will be the mended RTL. Its layout, built with the flow of `fe415e9`,
ended in SIGNOFF PASS, and its figures are recorded in `runs/signoff.csv`.
Its release run, `make release` in one piece from a fresh clone, has not been
made.

## Release 1.2

Release 1.2 is commit `d8ccdc1`. It measures the stuck-at coverage of
revision 2 on its final netlist, hands over the pattern set as the STIL view
`bonobo_idx.stil`, and replays it on that netlist with and without sampled
faults, all inside `make signoff` (runs/atpg.rst). The bench gained checks for
three mutants that survived a review draw. No layout changed.

Its release run used one clone: a fresh clone of `e4ac976` with an empty
build folder built the layout of both revisions, then moved to `d8ccdc1`,
whose changes touch no layout stage, and ran `make release` in 1 h 45 min
(runs/release.rst). Both revisions ended in SIGNOFF PASS under the release
bars (30 and 32 passed), every project check, view check and ATPG step
passed, and all 18 views of each revision equal those of release 1.1.
A second `make release`, in one piece from a fresh clone of `d8ccdc1` with an
empty build folder, took 3 h 51 min beside it and ended the same way, with the
same view checksums, STIL view and ATPG figures.

The stuck-at test coverage is 91.42% and the fault coverage 87.97% over
440,680 pin faults, short of the 95% aim. Every unit without a macro reaches
99.5% to 100%, and the loss lies in the logic seen only at macro inputs or
between a macro and its X-bounding. The fixes that would recover it change
the netlist and are left to a later revision.

## Release 1.1

Release 1.1 is commit `fabdb51`. Its release run, `make release` in a fresh
clone with an empty build folder, rebuilt revision 1 from synthesis, made
revision 2 from its final database, and ran sign-off, the project's checks
and the views for both (runs/release.rst). Both revisions ended in SIGNOFF
PASS under the release bars, every project check and view check passed, and
the run took 2 h 56 min. Revision 1 repeats release 1.0, with its sign-off
figures and its 18 views.

A first release 1.1 run, at commit `8c525fb`, left revision 2 at SIGNOFF FAIL
on four M2 corners between ECO routes and held wires that were closer than
the LEF's corner spacing. The route had left the router's patch rectangles
out of the held shapes that it showed the router, and the router keeps no
corner spacing to held shapes. The route now shows those patches, and a check
session after it runs the router's rule check around the new routes and
patches each new route across a corner that faces a held one
(runs/eco1.rst).

## Release 1.0

Release 1.0 is commit `bead341`. Its release run, `make release` in a fresh
clone with an empty build folder, took 2 h 16 min and ended in SIGNOFF PASS
under the release bars, with every project check and view check passing
(runs/release.rst, with a checksum of each view). It closed the clean rebuild
at one commit, the ECO stage on the routed database, the outline goal,
rebuilds by content, the complete hand-off views with their checks, and the
integration notes (doc/integration.rst).

## RTL freeze

The RTL was first frozen at commit `ed68d18`, when the BIST port closure was
fixed. One change followed, commit `74cacbb`, for a failing sign-off report:
the rtl check of the second layout could not match 101 registers, because
synthesis had merged the block sums' partial rows into memory words. The
release 1.2 ATPG record then gave the reason to reopen it for revision 3,
whose RTL is commit `af0fc09` with the select modules of `5cdc472`. Six
faults seen at the ports after its first release run reopened it, and the
mended RTL is commit `210e476`, each mend with a bench check that fails
without it (runs/rtl_mends.rst). A later RTL change needs a reason from a
report, a review or a failing test. CI runs
coverage with the bench and the mutants.

## Building

The flow needs the tools installed on the build machine: OpenROAD-flow-scripts
in `$FLOW_HOME` (OpenROAD, Yosys with `read_slang`), Verilator, Icarus Verilog,
Python 3 with KLayout's Python module in `$PYTHON_EXE`, and the `signoff`
command, which is the project's sign-off and is run on
`signoff/bonobo_idx.toml`. A revision counts as signed off only when one
`make release` from a clean checkout ends in SIGNOFF PASS and every project
check, view check and ATPG step passes. The ATPG needs Rust's `cargo`, which
fetches quaigh 0.0.6 and rustsat-kissat 0.1.6 and 0.7.5 from crates.io and
builds the engine into `build/tools` (`scripts/atpg_install.sh`). Results go
to `build/`, and the flow runs with eight threads (`NUM_CORES`), at which its
results repeat.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `build/bonobo_idx/synth.v` |
| `make floorplan` | floorplan with macros, pins and power grid on the kept 578-row core, and the bump points for IR drop |
| `make place` | placed database `build/bonobo_idx/placed.odb` |
| `make check` | the project's checks of the placed design (constraints, macros, supplies, floorplan and scan targets, utilization, Vt share) |
| `make stitch`, `make cts`, `make global_route`, `make route` | scan chains, clock tree and routing, each with its database |
| `make eco` | the ECO stage on the routed database, in a second round when the first leaves `scan_capture` setup short or functional timing worse, then its observation clock buffers swapped to SLVT (`flow/eco.tcl`, `flow/observe_vt.tcl`, runs/eco.rst) |
| `make final` | final database and GDS, `build/bonobo_idx/final.odb` and `final.gds` |
| `make signoff` | rebuilds the layout, runs `signoff run`, the project's checks, the hand-off views with their checks and the abstract compare with release 1.1, the ATPG and the pattern replay, and fails at the end if any step failed |
| `make release` | the same with `signoff run --release` |
| `make signoff_steps` | the steps of `make signoff` on the layout as it stands |
| `make checks_final` | the project's checks of the final layout alone, after a sign-off run |
| `make views` | the hand-off views in `build/bonobo_idx/views/` and their checks, after a sign-off run |
| `make atpg` | the stuck-at ATPG on the views, the STIL view `build/bonobo_idx/views/bonobo_idx.stil`, and the replay of the patterns on the final netlist with and without sampled faults (runs/atpg.rst) |
| `make picture` | the layout picture |

Each stage depends on a content stamp of its committed inputs in
`build/bonobo_idx/stamps/`, so a checkout laid anew over a kept build folder
reruns only the stages whose inputs changed (runs/rebuild.rst).

The project's checks in `make signoff` are the `tap_tdo` delay at SS and FF,
the scan report, the scan shift simulation through every chain, scan-shift
power, Vt share, utilization, the four-state reset check, the per-mode setup
margin report and the slack of the macro and observation path classes. The
view checks read each view back with a fresh tool and compare it with the
database, two scripts plant faults in copies of the views and require each
check to catch them, and the abstract's outline and pins are compared with
those of release 1.1 (`scripts/abstract_compare.tcl`). The GDS and SPEF views
are written with a fixed date (`scripts/view_dates.py`), so that a rebuild
gives the same bytes, and `make signoff` writes a SHA-256 of every view to
`build/bonobo_idx/views.sha256`. The ATPG step fails when the stuck-at test
coverage is under the specification's 95% or when any flop can capture an
unknown.

The test command, which CI runs, is `.ci/run`. It runs `signoff run
signoff/bonobo_idx.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks, and `signoff run --early` on the
placed database.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `bonobo_idx` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of the numerics vectors |
| `tests/` | macro behavioural models with stuck-cell and stuck-mask injection and an idle clock check, test vectors, unit tests, the scan shift and shift activity benches, the reset check, the mutant proofs |
| `constraints/` | SDC for the modes `func`, `bist`, `scan_capture` and `scan_shift` |
| `flow/` | the Tcl flow library, the pin order (`flow/pin_order.tcl`) and the flow settings |
| `scripts/` | the project's own checks and the ATPG |
| `tools/` | the ATPG driver on quaigh |
| `signoff/` | the sign-off configuration, the specification's limits, the abstract reference and the open items |
| `doc/` | specification, interface, design review, testbench and integration notes |
| `runs/` | run records and the layout picture |
| `eco/` | the revision 2 ECO files, kept as they run at release 1.2's commit `d8ccdc1` and read by no build or CI step |

## Status

The mended RTL of revision 3 ended in SIGNOFF PASS on its own layout
(runs/rtl_mends.rst). Release 2.0 is not made: its release run has not been
run, and neither have the ATPG and the pattern replay on this layout. Releases 1.0 to 1.2 stay signed off at their own commits. What
revision 3 leaves open or weak:

- The layout was not built in one piece. `make signoff` in a fresh clone of
  `210e476` with an empty build folder built it to the routed database, and
  the ECO stage of `fe29bf9` and the SLVT stage of `fe415e9` ran later over
  that build folder from checkouts of their commits. A rebuild from an empty
  build folder at a later commit has not been run, and release 2.0 needs one,
  as `make release` in a fresh clone.
- Scan-capture setup rests on later observation clocks. The ECO stage puts
  BUFx12 behind the clock gates of the wrappers whose observation registers
  miss its 50 ps margin, as long as their inputs keep 15 ps of FF hold over
  the hold margin, and a later stage swaps those buffers to SLVT to keep bank
  0's observation registers inside the port skew limit (runs/eco.rst).
- The ECO stage's check for a second round reads scan-capture setup over all
  endpoints, where the borrowing lockup latch always stands at 0, so every
  run takes both rounds, about 85 min each at eight threads. Changing it
  changes the stage's result, so it waits for the next layout change.
- FF hold ends at +10.7 ps, above the 10 ps target but under the ECO stage's
  13 ps repair margin, since each full reroute moves hold by a few
  picoseconds.
- The TAP's instruction register, BIST request and `tap_tdo_en` now change
  on the falling edge of `tck` with an asynchronous clear, through an
  inverter on `tck`, since ASAP7 has no such falling-edge flop. `tap_tdo`
  keeps no reset and is unknown until the first falling edge of `tck`, which
  the interface specification allows while `tap_tdo_en` is low.
- Bench checks of the mends with a limit: the Update-IR check cannot fail,
  since no port shows the instruction before the next rising edge. The
  power-up check of `tap_tdo_en` fails only from a random start, as in the
  gate simulations. The queued fetch case holds the last index beat to make
  its race certain. No run exercises a fetch held by a BIST request whose
  acknowledge stands while `tck` is stopped. The reset check drives no
  traffic on APB or the key stream.
- After an APB reset the core side of the score window withdraws its request
  when the synchronized APB request falls. This is safe because an APB reset
  holds that request low for at least 5 `pclk` cycles, far longer than a
  window read.
- `runs/signoff.csv` holds the figures of the mended layout's sign-off run,
  written with `--record`, so later runs of the same layout compare with them.
- The clock tree hook cannot time the observation registers in `scan_mode`,
  since it works on the flow's own views of the clock gate, through which the
  timer passes no edge while the gate is held open. The ECO stage reads the
  sequential views as sign-off does and is the first stage to see them.
- No view checksums of revision 3 are recorded, since no release run of its
  final layout has been made.
- Mutant draws on revision 3: the default draw, which binds at a release,
  passes both bars, as do seeds 3 and 5, while seeds 1, 2, 4 and 6 miss a bar
  (runs/mutants.rst).
- The numerics vectors hold four keys whose sum of heads 0 and 1 carries out
  and rounds up only for a set bit three or more places below its round bit,
  which shows a sticky-bit fault of `rtl/fp32_add.v` at the score window.
  They reach that case in no other head sum addition, since their query adds
  two nonzero operands of one sign only there. Sign-off's gate simulations
  have not yet run these vectors (runs/mutants.rst).
- The stuck-at loss that stays is the macro pins and clocks, which memory BIST
  tests and scan does not credit, the macro side of each read multiplexer, the
  buffers that placement put between a tap and its macro pin, compare legs
  that the shared register sources cannot separate, the TAP's faults while it
  is held in reset during capture, and the four open-clock faults of the
  lockup latches (runs/atpg.rst).
- The bench's memory shadow run checks the new logic at RTL only, through
  hierarchical probes, and no run drives `scan_mode` at the ports of a
  netlist apart from the ATPG replay. A bank mask pin stuck at 0 is not run,
  since the macro model's memory starts unknown.
- Two findings of the detailed-design review stay open: the final OR and AND
  legs of the score compare cannot be told apart by scan, and a fault on the
  bank field-select decode that moves the one-hot mask cancels in every group
  and is seen only through other loads (doc/design_review.rst).
- Carried over: sign-off's DRC draws 85 of the die's 425 windows, its rtl
  check rests a few compare points on random simulation, the macros' timing
  and power come from typical views, the SDC sets no slew limit on clock
  paths, and transition-delay, bridging and IDDQ tests were not run.
