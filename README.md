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

The design is **not signed off**. The RTL, testbench and flow through placement
are complete at full size, and a first routed layout with its GDS and a full
sign-off run exists, with misses listed (see Status).

![Placed bonobo_idx](runs/placed.png)

The picture is the placed database at commit `a882ea6`, drawn by
`flow/picture.py` (`make picture`). Grey blocks are the eight score SRAMs in
mirrored pairs along the north edge and the four histogram banks at the
north-east, with their pin channels in light blue. Cells are coloured by unit:
the two score lanes (yellow and purple) and the stream input (brown) sit over
the key pins on the south edge, the head sum (pink) and radix search (magenta)
in the east, the compactor (red) at the south-east over the index pins, and
APB, TAP and BIST (blue, dark red, teal) towards the west edge.

## Targets and measured results

Figures before routing use ideal clocks. The clock-tree and global-route
figures come from a netlist synthesized before the fix of commit `781a1f3`
(runs/mutants.rst) and are kept for their timing only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 1.0 ns, WNS within 50 ps before routing | -0.9 ps WNS, -0.9 ps TNS | `.ci/run` and `make place`, commit `a882ea6`, runs/first_placement.rst |
| Core clock at FF, placed | 1.0 ns | +321.9 ps WNS | same |
| Core clock at SS after global route | 1.0 ns | +0.46 ps setup, +14.9 ps hold at FF, no overflow | commit `fd86e62`, runs/global_route.rst |
| Selection time, 8,192 tokens, k = 2,048 | at most 12,000 cycles | 8,548 cycles (workload), 8,541 (second score set) | `signoff run --only bench`, commit `781a1f3` |
| Standard cells | about 50,000 (size check 150,000) | 54,609 after synthesis | `make synth`, commit `a882ea6` |
| `SCORE_LANES` | 4 planned, 2 or 3 allowed | 2 | runs/first_synthesis.rst |
| Utilization at the floorplan | 52% | 51.94% | `scripts/utilization.tcl`, commit `a882ea6` |
| Outline | 1.5:1, long edge south | 236.25 x 156.06 um core | same |
| SLVT share | at most 28% of cells | 1 of 54,176 cells (placed) | `scripts/vt_share.tcl`, commit `a882ea6` |
| Scan chains | 24, spread at most 1%, lockup latch at each domain change | 307 to 308 flops (0.32%), 4 lockup latches | `scripts/scan_report.tcl` on the stitched placement of commit `6e764a4` |
| Scan shift simulation | every chain | 24 passed, 0 failed | `scripts/scan_shift_sim.sh`, same database |
| Control outputs after reset | none unknown | passes | `scripts/reset_xcheck.sh`, commit `dcd0512` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 19 of 20 | `signoff run --only mutants`, commit `5f62a55`, runs/mutants.rst |
| Coverage | 90% of lines and branches | passes | `signoff run --only coverage`, commit `781a1f3` |
| Functional setup and hold, routed, extracted | closed at SS and FF | met: +30.1 ps setup at SS, +4.2 ps hold at FF | `make signoff` on the first routed layout, runs/signoff.rst and runs/final.rst |
| bist and scan_capture setup, routed | closed | -0.328 ns (bist, SS), -1.731 ns (scan_capture, SS) | same |
| scan_shift hold, routed | closed | -0.332 ns at SS, -0.218 ns at FF | same |
| Clock-pin slew at TT | at most 60 ps | 49.7 ps | same |
| Routing, LVS, equivalence, gate simulation, power | pass | pass | same |
| DRC | no class beyond a stock block's | 276 markers of M6.W.2 | same |
| Static IR drop | 2.4% at the workload power | VSS 3.43% | same |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | same |

The first routed layout was built from the placement of the netlist that
predates commit `781a1f3`, so its figures show the flow, not the current RTL.

## Building

The flow needs the tools installed on the build machine: OpenROAD-flow-scripts
in `$FLOW_HOME` (OpenROAD, Yosys with `read_slang`), Verilator, Icarus Verilog,
Python 3, and the `signoff` command, which is the project's sign-off and is run
on `signoff/bonobo_idx.toml`. The block counts as signed off only when one
`make signoff` from a clean checkout ends in SIGNOFF PASS and the project's own
checks pass. Results go to `build/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `build/bonobo_idx/synth.v` |
| `make floorplan` | floorplan with macros, pins and power grid, and the bump points for IR drop |
| `make place` | placed database `build/bonobo_idx/placed.odb` |
| `make check` | the project's checks of the placed design (constraints, macros, supplies, floorplan and scan targets, utilization, Vt share) |
| `make stitch`, `make cts`, `make global_route`, `make route` | scan chains, clock tree and routing, each with its database |
| `make final` | final database and GDS, `build/bonobo_idx/final.odb` and `final.gds` |
| `make signoff` | rebuilds to GDS, runs `signoff run` and the project's scan, Vt share and utilization checks |
| `make picture` | the layout picture |
| `scripts/reset_xcheck.sh` | the four-state reset check in Icarus |
| `scripts/scan_shift_sim.sh` | the scan shift simulation through every chain |

The test command, which CI runs, is `.ci/run`. It runs `signoff run
signoff/bonobo_idx.toml --only lock,design,bench`, the flow through global
placement with its checks, and `signoff run --early` on the placed database.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file, top `bonobo_idx` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of the numerics vectors |
| `tests/` | macro behavioural models with stuck-cell injection, test vectors, unit tests, the scan shift simulation |
| `constraints/` | SDC for the modes `func`, `bist`, `scan_capture` and `scan_shift` |
| `flow/` | the Tcl flow library, the pin order (`flow/pin_order.tcl`) and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, testbench and integration notes |
| `runs/` | run records and the layout picture |

## Status

Open items are listed in `signoff/pending`. The first routed layout, GDS
and `signoff run` come from a netlist synthesized before commit `781a1f3`, and
their misses (BIST select slew, bist and capture setup, shift hold at the
synchronizers, M6.W.2, scan port delays in the functional modes, VSS drop) are
the next work. `make final` rebuilds the layout from the current RTL. The
hand-off views (abstract, Liberty), the scan-shift power comparison and the
`tap_tdo` clock-to-pin figure are not done yet.

CI runs lock, design, bench and mutants. Coverage passes but joins CI at RTL
freeze, which has not been declared.
