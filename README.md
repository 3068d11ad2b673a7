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

The routed layout of commit `a63e9e3` passes sign-off: `make signoff` at
commit `e84eaed` ended in SIGNOFF PASS (30 checks passed, 4 not applicable)
and every project check passed. That layout was built in two steps, not from
a clean checkout. Synthesis and global placement ran at commit `74cacbb`, and
the stages from resizing on at `a63e9e3`, whose only change before them is
the scan ports' budget outside shift, which has no path before the chains are
stitched. A rebuild from a clean checkout has not been run yet, so the block
does not yet meet this project's own bar for sign-off stated under Building.
The RTL is frozen at commit `74cacbb`.

![Routed bonobo_idx](runs/layout.png)

The picture is the final database of that layout, drawn by `flow/picture.py`
without filler. Grey blocks are the eight score SRAMs in mirrored pairs along
the north edge and the four histogram banks at the north-east, with their pin
channels in light blue. Cells are coloured by unit in this drawing: the two
score lanes (yellow and cyan) with the stream input's key copies (brown) over
the key pins on the south edge, the head sum (pink) and radix search (blue) in
the east, the compactor (red) at the south-east over the index pins, the score
buffer's logic (green) under the SRAMs, and APB (purple), TAP (dark red), BIST
(teal) and the sequencer (olive) towards the west edge.

## Targets and measured results

Every figure comes from the layout of commit `a63e9e3` and the `make signoff`
of commit `e84eaed` (runs/signoff.rst), unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, bist and scan_capture | closed at SS and FF | +17.5 ps at SS | `make signoff`, runs/signoff.rst |
| Setup, scan_shift at 100 MHz | closed at SS and FF | +141.5 ps at SS | same |
| Hold, all four modes | closed at SS and FF | +30.7 ps at SS, +7.9 ps at FF | same |
| Selection time, 8,192 tokens, k = 2,048 | at most 12,000 cycles | 8,548 cycles (workload), 8,541 (second score set) | same, bench |
| Standard cells | about 50,000 (size check 100,000) | 54,666 after synthesis, 62,401 placed with tree, repair and scan | same |
| `SCORE_LANES` | 4 planned, 2 or 3 allowed | 2 | runs/first_synthesis.rst |
| Utilization at the floorplan | 52% | 51.95% | `scripts/utilization.tcl` in `make signoff` |
| Outline | 1.5:1, long edge south | 236.25 x 156.06 um core | same |
| SLVT share | at most 28% of cells | 636 of 62,401 cells (1.0%) | `scripts/vt_share.tcl` in `make signoff` |
| Clock-pin slew at TT | at most 60 ps | 22.6 ps | `make signoff` |
| Port register skew, `core_clk` | at most 50 ps | 27.3 ps at SS | same |
| Static IR drop | 2.4% at the workload power | VSS 1.72%, VDD 0.87% | same, runs/power_grid.rst |
| Scan-shift power against workload | shift below workload | 10.82 mW against 61.42 mW | `scripts/shift_power.sh` in `make signoff` |
| Scan chains | 24, spread at most 1%, lockup latch at each domain change | 307 to 308 flops (0.32%), 4 lockup latches | `scripts/scan_report.tcl` in `make signoff` |
| Scan shift simulation | every chain | 24 passed, 0 failed | `scripts/scan_shift_sim.sh` in `make signoff` |
| Control outputs after reset | none unknown | 1 passed, 0 failed | `scripts/reset_xcheck.sh` in `make signoff` |
| `tap_tdo` clock-to-pin | inside the 10 ns TAP budget | 0.251 ns at SS, 0.132 ns at FF | `scripts/tdo_delay.tcl` in `make signoff` |
| Mutants | 85% of all, 70% in control | 100% and 100% | `make signoff` |
| Coverage | 90% of lines and branches | 99.56% of lines, 96.74% of branches | same |
| DRC, LVS, routing, equivalence, rtl match, gate simulation | pass | pass | same |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | same |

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

`signoff/pending` is empty. The open item is the rebuild of the signed-off
layout from a clean checkout with one `make signoff`. Sign-off's DRC draws 85 of the die's 425 windows,
and its rtl check rests 8 of 24,332 compare points on random simulation, as
runs/signoff.rst says. The macros' timing and power come from typical views
and the specification's stated macro power. The SDC sets no slew limit on
clock paths, so the project measures no clock slew of its own. The hand-off
views and their limits are described in the integration notes.
