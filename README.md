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

The block exists in two revisions. Revision 1 is release 1.0. Revision 2,
release 1.1, adds STATUS bit 5 (`flag_any`, high while any FLAGS bit is set)
and raises the IDCODE version to 2 (32'h2B1D_0A5B). It was made as an ECO on
the release 1.0 layout, with three logic cells and 24 hold buffers added,
65 nets routed again and no cell moved. Revision 2 is the one handed off. Its
abstract is the same file as that of revision 1. Release 1.2 adds the stuck-at
pattern set of revision 2 as a STIL view, with its coverage measured on the
final netlist, and changes no layout.

![Routed bonobo_idx, revision 2](runs/layout.png)

The picture is the final database of revision 2 from the release 1.1 run,
drawn by `flow/picture.py` without filler. Grey blocks are the eight score
SRAMs in mirrored pairs along the north edge and the four histogram banks at
the north-east, with their pin channels in light blue. Cells are coloured by
unit in this drawing: the two score lanes (yellow and purple) with the stream
input's key copies (brown) over the key pins on the south edge, the head sum
(pink) and radix search (cyan) in the east, the compactor (red) at the
south-east over the index pins, the score buffer's logic (green) under the
SRAMs, and APB (blue), TAP (dark red), BIST (teal) and the sequencer (olive)
between the lanes and the SRAMs.

## Targets and measured results

Every figure comes from the release 1.2 run at commit `d8ccdc1`
(runs/release.rst), whose layout, sign-off figures and 18 views per revision
equal those of the release 1.1 run at `fabdb51`, unless the run column says
otherwise.

| Target | Specification | Revision 2 (handed off) | Revision 1 | Run |
|---|---|---|---|---|
| Setup, func, bist and scan_capture | closed at SS and FF | +32.3 ps at SS on flops and macro pins, 0 at the borrowing lockup latch | the same | `scripts/setup_margin.tcl` and `signoff run` |
| Setup, scan_shift at 100 MHz | closed at SS and FF | +152.2 ps at SS | +151.8 ps at SS | same |
| Hold, all four modes | closed at SS and FF | +33.7 ps at SS, +12.0 ps at FF | +33.7 ps at SS, +5.4 ps at FF | `signoff run` |
| Selection time, 8,192 tokens, k = 2,048 | at most 12,000 cycles | 8,548 cycles (workload), 8,541 (second score set) | the same | bench in `signoff run` |
| Standard cells | about 50,000 (size check 100,000) | 54,718 after synthesis of the patched RTL, 62,818 placed | 54,666 after synthesis, 62,791 placed | `signoff run` |
| `SCORE_LANES` | 4 planned, 2 or 3 allowed | 2 | 2 | runs/first_synthesis.rst |
| Utilization at the floorplan | 52% | 52.01% for the patched RTL on the same floorplan | 51.95% | `scripts/utilization.tcl` |
| Outline | 1.5:1, long edge south, at most 38,600 um2 | 236.25 x 156.06 um core, 38,583 um2 die | the same | `signoff run` goals |
| SLVT share | at most 28% of cells | 519 of 62,818 cells (0.8%) | 519 of 62,791 cells (0.8%) | `scripts/vt_share.tcl` |
| Clock-pin slew at TT | at most 60 ps | 22.6 ps | 22.6 ps | `signoff run` |
| Port register skew, `core_clk` | at most 50 ps | 31.7 ps at SS | 31.7 ps at SS | same |
| Static IR drop | 2.4% at the workload power | VSS 1.72%, VDD 0.87% at 61.46 mW | the same | same, runs/power_grid.rst |
| Scan-shift power against workload | shift below workload | 10.82 mW against 61.46 mW | 10.82 mW against 61.46 mW | `scripts/shift_power.sh` |
| Scan chains | 24, spread at most 1%, lockup latch at each domain change | 307 to 308 flops (0.32%), 4 lockup latches | the same | `scripts/scan_report.tcl`, `scripts/scan_chain_view.tcl` |
| Scan shift simulation | every chain | 24 passed, 0 failed | 24 passed, 0 failed | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | none unknown | 1 passed, 0 failed | 1 passed, 0 failed | `scripts/reset_xcheck.sh` |
| `tap_tdo` clock-to-pin | inside the 10 ns TAP budget | 0.260 ns at SS, 0.138 ns at FF | the same | `scripts/tdo_delay.tcl` |
| Mutants | 85% of all, 70% in control | 100% and 100% | 100% and 100% | `signoff run` |
| Coverage | 90% of lines and branches | 99.83% of lines, 98.80% of branches | 99.56% of lines, 96.74% of branches | same |
| DRC, LVS, equivalence, rtl match, gate simulation | pass | pass | pass | same |
| Routing rules | pass | pass, after four patches on ECO routes at corners facing held wires | pass | same, runs/eco1.rst |
| Layout change of revision 2 | no cell moved or removed, at most 27 cells added and 65 nets routed again | 0 moved, 0 removed, 27 added, 65 nets | | `signoff run` frozen and goals |
| Hand-off views | built and read back in the sign-off run | 18 files equal to release 1.1 and the STIL pattern set, every view check and fault script passes, abstract equal to revision 1 | 18 files, every view check and fault script passes | `make signoff` view steps |
| Stuck-at test coverage | at least 95% | 91.42%, missed, the loss lies behind the macros (runs/atpg.rst) | not run | `scripts/atpg.sh` |
| Stuck-at fault coverage | reported | 87.97% of 440,680 pin faults (295,900 collapsed) | not run | same |
| Scan patterns | reported with tester time | 2,715 (a chain test and 2,714 captures), 8.50 ms at 100 MHz shift | not run | same, `scripts/stil_write.py` |
| Pattern replay and fault injection | every pattern passes, every sampled detected fault fails a compare | 2,715 of 2,715 pass on the final netlist; 120 of 120 sampled detected faults fail a compare, 0 of 40 undetectable ones | not run | `scripts/pattern_sim.sh` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under `--release` (32 passed) | SIGNOFF PASS under `--release` (30 passed) | `make release` |

## Exit criteria

| Exit criterion of the requirements | Evidence from the release 1.1 run, repeated by the release 1.2 run |
|---|---|
| Setup and hold closed in all four modes under the IR limit | `signoff run --release` slack check, 78 of 78 items at SS, TT and FF in func, bist, scan_capture and scan_shift for each revision; flop setup +32.3 ps (shift as in the table), hold at FF +12.0 ps in revision 2 and +5.4 ps in revision 1; IR 1.72% against 2.4% |
| Scan shift simulation through every chain, BIST and TAP simulation on the final netlist | `scripts/scan_shift_sim.sh` on both final databases, 24 of 24 chains each; sign-off's gatesim ran the 12 bench runs of each revision on its final netlist from three random starts and from all ones, among them `bist` through the TAP and the two BIST fault runs, and all passed |
| Chain spread and lockup-latch placement from the final netlist | `scripts/scan_report.tcl` and `scripts/scan_chain_view.tcl` on both revisions, 307 to 308 flops (0.32%), 4 lockup latches each 1.1 to 1.4 um from its launching flop (runs/scan_lockup.rst) |
| Hand-off views passing in the same run | GDS, abstract LEF, netlist, SPEF at SS, TT and FF, SDC for the four modes, Liberty for func at SS, TT and FF and for scan_shift at SS and FF, pin order and scan chain files for each revision, each read back and checked, with both fault scripts catching every planted fault, and the two abstracts equal (runs/release.rst) |
| Revision 2 made on the 1.0 layout | `[frozen]` keeps ports, pins, pin order, outline, placement and clock tree; 27 cells added, 65 nets routed again; `equiv` proves the final netlist against the patched RTL synthesized again (runs/eco1.rst) |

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
freeze now stands at `74cacbb`. A later RTL change needs a reason from a
report, a review or a failing test. CI runs coverage with the bench and the
mutants.

## Building

The flow needs the tools installed on the build machine: OpenROAD-flow-scripts
in `$FLOW_HOME` (OpenROAD, Yosys with `read_slang`), Verilator, Icarus Verilog,
Python 3 with KLayout's Python module in `$PYTHON_EXE`, and the `signoff`
command, which is the project's sign-off and is run on
`signoff/bonobo_idx.toml` for revision 1 and `signoff/bonobo_idx_eco1.toml`
for revision 2. A revision counts as signed off only when one `make signoff`
from a clean checkout ends in SIGNOFF PASS for it and every project check and
view check passes. The patch of revision 2 needs `patch`. The ATPG needs
Rust's `cargo`, which fetches quaigh 0.0.6 and rustsat-kissat 0.1.6 and 0.7.5
from crates.io and builds the engine into `build/tools`
(`scripts/atpg_install.sh`). Results go to `build/`, and the flow runs with
eight threads (`NUM_CORES`), at which its results repeat.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `build/bonobo_idx/synth.v` |
| `make floorplan` | floorplan with macros, pins and power grid, and the bump points for IR drop |
| `make place` | placed database `build/bonobo_idx/placed.odb` |
| `make check` | the project's checks of the placed design (constraints, macros, supplies, floorplan and scan targets, utilization, Vt share) |
| `make stitch`, `make cts`, `make global_route`, `make route` | scan chains, clock tree and routing, each with its database |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`, runs/eco.rst) |
| `make final` | final database and GDS of revision 1, `build/bonobo_idx/final.odb` and `final.gds` |
| `make eco1_sources` | the sources of revision 2, `eco/revision2.patch` applied to a copy in `build/eco1/src` |
| `make eco1` | revision 2 made from the revision 1 database by `flow/eco1.tcl` (runs/eco1.rst), with its GDS and the patched RTL synthesized again, in `build/eco1` |
| `make signoff` | rebuilds both revisions, runs `signoff run` on both configurations, the project's checks and the hand-off views with their checks for each, compares the two abstracts, and fails at the end if any step failed |
| `make release` | the same with `signoff run --release` |
| `make signoff_steps` | the steps of `make signoff` on the layout as it stands |
| `make views` | the hand-off views in `build/bonobo_idx/views/` and `build/eco1/views/` and their checks, after a sign-off run |
| `make atpg` | the stuck-at ATPG of revision 2 on its views, the STIL view `build/eco1/views/bonobo_idx.stil`, and the replay of the patterns on the final netlist with and without sampled faults (runs/atpg.rst) |
| `make picture` | the layout picture |

Each stage depends on a content stamp of its committed inputs in
`build/bonobo_idx/stamps/`, so a checkout laid anew over a kept build folder
reruns only the stages whose inputs changed (runs/rebuild.rst).

The project's checks in `make signoff` run on both revisions. They are the `tap_tdo` delay at SS and FF,
the scan report, the scan shift simulation through every chain, scan-shift
power, Vt share, utilization, the four-state reset check and the per-mode
setup margin report. The view checks read each view back with a fresh tool
and compare it with the database, and two scripts plant faults in copies of
the views and require each check to catch them. The GDS and SPEF views are
written with a fixed date (`scripts/view_dates.py`), so that a rebuild gives
the same bytes, and `make signoff` writes a SHA-256 of every view to
`views.sha256` beside each views folder.

The test command, which CI runs, is `.ci/run`. It runs `signoff run
signoff/bonobo_idx.toml --only lock,design,bench,coverage,mutants`, then
`make eco1_sources` and `signoff run signoff/bonobo_idx_eco1.toml --only
lock,design,bench` on the patched copy, the flow through global placement with
its checks, and `signoff run --early` on the placed database.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `bonobo_idx` |
| `tb/` | the self-checking top-level testbench |
| `eco/` | revision 2 as one patch against the frozen RTL and bench, and its design file |
| `model/` | the bit-exact reference model and the generator of the numerics vectors |
| `tests/` | macro behavioural models with stuck-cell injection and an idle clock check, test vectors, unit tests, the scan shift and shift activity benches, the reset check |
| `constraints/` | SDC for the modes `func`, `bist`, `scan_capture` and `scan_shift` |
| `flow/` | the Tcl flow library, the pin order (`flow/pin_order.tcl`) and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both revisions, the specification's limits and the open items |
| `doc/` | specification, interface, design review, testbench and integration notes |
| `runs/` | run records and the layout picture |

## Status

Both revisions are signed off by the release 1.2 run, as they were by the
release 1.1 run, and revision 2 is the one handed off. `signoff/pending` is empty. What was not checked or stays
weak:

- Sign-off's DRC draws 85 of the die's 425 windows, and its rtl check rests 8
  of 24,332 compare points on random simulation (runs/signoff.rst).
- The macros' timing and power come from typical views and the
  specification's stated macro power, so macro arcs in the timing models are
  estimates.
- Hold at FF is +5.4 ps in revision 1, under the 10 ps that the ECO stage
  aims for, and flat timing at the top can read hold a few ps worse than the
  block alone. Revision 2 holds +12.0 ps.
- The ECO stage's router-violation and worse-after checks have not been seen
  failing on a real database. In revision 2 the loop of placement and route
  has run once with three blocked cells, and the loop of check and patch once
  with four patches. The check uses the router's rules, and sign-off's routing
  check remains the judge.
- Stuck-at test coverage is 91.42%, under the 95% aim. The loss is 29,960
  faults seen only at macro inputs or between a macro and its X-bounding, and
  6,204 on macro pins, which scan does not reach. Observing the macro inputs
  and a scan-loaded read data source would recover the first, and are work for
  a later revision (runs/atpg.rst).
- The BIST compare of each score bank takes the raw read data, so in
  `scan_mode` its `bist_error` flop can capture an unknown. The patterns leave
  those eight flops unobserved.
- The ATPG engine is quaigh 0.0.6 behind the project's own driver, which does
  the fault simulation, since quaigh's `atpg` command does not scale to the
  block. Its Kissat comes from the sources of rustsat-kissat 0.7.5 in place of
  the GitHub clone that rustsat-kissat 0.1.6 makes. Transition-delay,
  bridging and IDDQ tests were not run, and the four open-clock faults of the
  lockup latches are not modelled.
- Mutant draws with other seeds, run by hand: every draw of revision 2 passes
  both bars, and seed 3 catches 27 of 30. Three of its survivors stay, found
  unobservable at the ports by reading, not by proof. Seed 1 of revision 1
  catches 25 of 30, under the bar, because its bench lacks a check that only
  the revision 2 patch adds (runs/eco1.rst, runs/mutants.rst).
- The SDC sets no slew limit on clock paths, so the project measures no clock
  slew of its own.
