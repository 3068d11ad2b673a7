First placement at two lanes
============================

``make place`` at commit ``6e764a4`` (``SCORE_LANES`` = 2) took the design
from RTL to a detailed placement in about 13 minutes on eight threads
(synthesis 2 min 14 s, floorplan 1 min 39 s, global placement 4 min 51 s,
repair 2 min 14 s, detailed placement 2 min 03 s). Clocks are ideal at this
stage, and the scan flops, clock gates, 5% derates and 30 ps setup
uncertainty are in.

The flow's report (``3_place_timing.rpt``) gives::

  slow: setup wns 9.4 ps, tns 0.0 ps
  fast: setup wns 321.9 ps, tns 0.0 ps
  u_lane[0].u_score_lane/u_block_low/partial[0][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  932.70  923.33    9.37 (MET)

.. list-table:: Placed figures
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - SS setup WNS
     - +9.4 ps
     - within 50 ps of the period
   * - FF setup WNS
     - +321.9 ps
     -
   * - Utilization (``scripts/utilization.tcl``)
     - 51.97%
     - 52% at the floorplan
   * - Core
     - 236.25 x 156.06 um
     - 1.5:1, long edge south
   * - SLVT share (``scripts/vt_share.tcl``)
     - 0% of 54,037 cells
     - at most 28%
   * - Global route overflow (probe)
     - 0, peak use 27.8% on M2
     -
   * - ``check_placement``
     - clean
     -

The worst paths run from ``u_stream/head_select`` into the block sums of both
lanes at +9 to +24 ps. About 300 ps of each goes on buffering ``head_select``
out to the two lanes, so a copy of that register for each lane would recover
most of it. The four-lane trial had +144.6 ps at SS, limited by
``s_axis_tvalid`` into the key counter.

The first placement spread the score wrappers' muxes along the macro channels.
Soft blockages over the channels kept them at the channel mouths. The
functional SDC holds ``scan_en`` and ``scan_mode`` constant, which left 9,272
scan-enable pins on one unbuffered net, so the repair step frees both nets for
``repair_design`` only. The resulting scan-enable buffering is a chain up to
35 buffers deep, which is fast enough for 100 MHz shift but not a tree.

Not checked at this stage: DRC of the power-grid cut pitches (M5 to M8 at
0.08 um and M8 to M9 at 0.114 um), and 109 M4 to M5 grid vias that pdngen
skipped at one edge of ``u_bank[0]``.

Placement after the threshold-byte fix
--------------------------------------

The fix to ``radix_select`` (commit ``781a1f3``, see ``mutants.rst``) was
placed again by ``.ci/run`` and ``make place`` in a fresh clone at commit
``a882ea6``, with ``HOME`` empty. CI took 12 min 36 s and passed. The
placement gives::

  slow: setup wns -0.9 ps, tns -0.9 ps
  fast: setup wns 321.9 ps, tns 0.0 ps
  u_lane[1].u_score_lane/u_block_high/partial[0][33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.23  948.09   -0.86 (VIOLATED)

The synthesized netlist has 54,609 cells, utilization is 51.94%, and one
cell of 54,176 is SLVT. The worst paths are now the block sums of both lanes,
which the clock tree's repair step is expected to close. The figure is
within the 50 ps allowed before routing.
