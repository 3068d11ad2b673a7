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

![Routed bonobo_idx](runs/layout.png)

The picture is the final database of the release run, drawn by
`flow/picture.py` without filler. Grey blocks are the eight score SRAMs in
mirrored pairs along the north edge and the four histogram banks at the
north-east, with their pin channels in light blue. Cells are coloured by unit
in this drawing: the two score lanes (yellow and purple) with the stream
input's key copies (brown) over the key pins on the south edge, the head sum
(pink) and radix search (cyan) in the east, the compactor (red) at the
south-east over the index pins, the score buffer's logic (green) under the
SRAMs, and APB (blue), TAP (dark red), BIST (teal) and the sequencer (olive)
between the lanes and the SRAMs.

## Targets and measured results

Every figure comes from the release run, `make release` in a fresh clone of
commit `bead341` (runs/release.rst and runs/signoff.rst), unless the run
column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, bist and scan_capture | closed at SS and FF | +32.3 ps at SS on flops and macro pins, 0 at the borrowing lockup latch | `scripts/setup_margin.tcl` and `signoff run` |
| Setup, scan_shift at 100 MHz | closed at SS and FF | +151.8 ps at SS | same |
| Hold, all four modes | closed at SS and FF | +33.7 ps at SS, +5.4 ps at FF | `signoff run` |
| Selection time, 8,192 tokens, k = 2,048 | at most 12,000 cycles | 8,548 cycles (workload), 8,541 (second score set) | bench in `signoff run` |
| Standard cells | about 50,000 (size check 100,000) | 54,666 after synthesis, 62,791 placed with tree, repair, scan and ECO | `signoff run` |
| `SCORE_LANES` | 4 planned, 2 or 3 allowed | 2 | runs/first_synthesis.rst |
| Utilization at the floorplan | 52% | 51.95% | `scripts/utilization.tcl` |
| Outline | 1.5:1, long edge south, at most 38,600 um2 | 236.25 x 156.06 um core, 38,583 um2 die | `signoff run` goals |
| SLVT share | at most 28% of cells | 519 of 62,791 cells (0.8%) | `scripts/vt_share.tcl` |
| Clock-pin slew at TT | at most 60 ps | 22.6 ps | `signoff run` |
| Port register skew, `core_clk` | at most 50 ps | 31.7 ps at SS | same |
| Static IR drop | 2.4% at the workload power | VSS 1.72%, VDD 0.87% at 61.46 mW | same, runs/power_grid.rst |
| Scan-shift power against workload | shift below workload | 10.82 mW against 61.46 mW | `scripts/shift_power.sh` |
| Scan chains | 24, spread at most 1%, lockup latch at each domain change | 307 to 308 flops (0.32%), 4 lockup latches | `scripts/scan_report.tcl`, `scripts/scan_chain_view.tcl` |
| Scan shift simulation | every chain | 24 passed, 0 failed | `scripts/scan_shift_sim.sh` |
| Control outputs after reset | none unknown | 1 passed, 0 failed | `scripts/reset_xcheck.sh` |
| `tap_tdo` clock-to-pin | inside the 10 ns TAP budget | 0.260 ns at SS, 0.138 ns at FF | `scripts/tdo_delay.tcl` |
| Mutants | 85% of all, 70% in control | 100% and 100% | `signoff run` |
| Coverage | 90% of lines and branches | 99.56% of lines, 96.74% of branches | same |
| DRC, LVS, routing, equivalence, rtl match, gate simulation | pass | pass | same |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | same |
| Hand-off views | built and read back in the sign-off run | 18 files, every view check and fault script passes | `make signoff` view steps |

## Exit criteria

| Exit criterion of the requirements | Evidence from the release run |
|---|---|
| Setup and hold closed in all four modes under the IR limit | `signoff run --release` slack check, 78 of 78 items at SS, TT and FF in func, bist, scan_capture and scan_shift; flop setup +32.3 ps (+151.8 ps in shift), hold +5.4 ps at FF; IR 1.72% against 2.4% |
| Scan shift simulation through every chain, BIST and TAP simulation on the final netlist | `scripts/scan_shift_sim.sh` on the final database, 24 of 24 chains; sign-off's gatesim ran 12 bench runs on the final netlist from three random starts and from all ones, among them `bist` through the TAP, `bist_fault_ram` (macro 5, address 77) and `bist_fault_every`, whose results name the failing macro and address, and all passed (24 of 24 items with the synthesized netlist) |
| Chain spread and lockup-latch placement from the final netlist | `scripts/scan_report.tcl` and `scripts/scan_chain_view.tcl`, 307 to 308 flops (0.32%), 4 lockup latches each 1.1 to 1.4 um from its launching flop (runs/scan_lockup.rst) |
| Hand-off views passing in the same run | GDS, abstract LEF, netlist, SPEF at SS, TT and FF, SDC for the four modes, Liberty for func at SS, TT and FF and for scan_shift at SS and FF, pin order and scan chain files, each read back and checked, with both fault scripts catching every planted fault (runs/release.rst) |

## Release 1.0

Release 1.0 is commit `bead341`. Its release run, `make release` in a fresh
clone with an empty build folder, took 2 h 16 min and ended in SIGNOFF PASS
under the release bars, with every project check and view check passing
(runs/release.rst, with a checksum of each view). Later commits change only
records and documents.

Closed with this release are the clean rebuild at one commit, which repeats
from a second clone, the ECO stage on the routed database, the outline goal,
rebuilds by content, the complete hand-off views with their checks, and the
integration notes (doc/integration.rst). The open items are below under
Status. `signoff/pending` is empty.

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
`signoff/bonobo_idx.toml`. The block counts as signed off only when one
`make signoff` from a clean checkout ends in SIGNOFF PASS and every project
check and view check passes. Results go to `build/`, and the flow runs with
eight threads (`NUM_CORES`), at which its results repeat.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `build/bonobo_idx/synth.v` |
| `make floorplan` | floorplan with macros, pins and power grid, and the bump points for IR drop |
| `make place` | placed database `build/bonobo_idx/placed.odb` |
| `make check` | the project's checks of the placed design (constraints, macros, supplies, floorplan and scan targets, utilization, Vt share) |
| `make stitch`, `make cts`, `make global_route`, `make route` | scan chains, clock tree and routing, each with its database |
| `make eco` | the ECO stage on the routed database (`flow/eco.tcl`, runs/eco.rst) |
| `make final` | final database and GDS, `build/bonobo_idx/final.odb` and `final.gds` |
| `make signoff` | rebuilds to GDS, runs `signoff run`, the project's checks and the hand-off views with their checks, and fails at the end if any step failed |
| `make release` | the same with `signoff run --release` |
| `make signoff_steps` | the steps of `make signoff` on the layout as it stands |
| `make views` | the hand-off views in `build/bonobo_idx/views/` and their checks, after a sign-off run |
| `make picture` | the layout picture |

Each stage depends on a content stamp of its committed inputs in
`build/bonobo_idx/stamps/`, so a checkout laid anew over a kept build folder
reruns only the stages whose inputs changed (runs/rebuild.rst).

The project's checks in `make signoff` are the `tap_tdo` delay at SS and FF,
the scan report, the scan shift simulation through every chain, scan-shift
power, Vt share, utilization, the four-state reset check and the per-mode
setup margin report. The view checks read each view back with a fresh tool
and compare it with the database, and two scripts plant faults in copies of
the views and require each check to catch them.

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
| `tests/` | macro behavioural models with stuck-cell injection and an idle clock check, test vectors, unit tests, the scan shift and shift activity benches, the reset check |
| `constraints/` | SDC for the modes `func`, `bist`, `scan_capture` and `scan_shift` |
| `flow/` | the Tcl flow library, the pin order (`flow/pin_order.tcl`) and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, testbench and integration notes |
| `runs/` | run records and the layout picture |

## Status

`signoff/pending` is empty, and the block is signed off by the release run.
What was not checked or stays weak:

- Sign-off's DRC draws 85 of the die's 425 windows, and its rtl check rests 8
  of 24,332 compare points on random simulation (runs/signoff.rst).
- The macros' timing and power come from typical views and the
  specification's stated macro power, so macro arcs in the timing models are
  estimates.
- Hold at FF is +5.4 ps, under the 10 ps that the ECO stage aims for. The
  stage's full reroute moved its repaired endpoints by about 2 ps
  (runs/eco.rst), and flat timing at the top can read hold a few ps worse
  than the block alone.
- The ECO stage's router-violation and worse-after checks have not been seen
  failing on a real database.
- The layout of commit `a63e9e3`, signed off before, did not repeat from a
  clean checkout, because its placement ran with other scan port budgets
  (runs/rebuild.rst). The release layout replaces it.
- No ATPG pattern set exists. The scan procedure and the shift simulation
  cover shifting, not fault coverage.
- The SDC sets no slew limit on clock paths, so the project measures no clock
  slew of its own.
