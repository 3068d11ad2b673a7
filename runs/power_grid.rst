Power grid and IR drop
======================

The first routed layout dropped 3.43% on VSS and 1.94% on VDD at the workload
power (61.4 mW), against the limit of 2.4%. The worst node was the
register-file bank ``u_radix/u_hist[2]`` in the north-east corner, about 50 um
from the nearest VSS bumps. The grid then had M8 and M9 pairs every 10.8 um
(1.6 um straps) and only the core's M5 straps over the macros.

Cause
-----

Sign-off's IR script for VSS was run again on that layout with some layers'
resistance set near zero, to see where the drop builds up.

.. list-table:: VSS drop on the first routed layout
   :header-rows: 1

   * - Case
     - Drop
   * - as built
     - 3.43%
   * - M8, M9, V8 and V9 nearly ideal
     - 0.76%
   * - M5 to M7 and V4 to V7 nearly ideal
     - 0.82%
   * - M8 and M9 at half their resistance, the stacks at 1.43 times theirs
     - 2.20%

Most of the drop is the sideways spread of current from bumps 50 um apart,
on M8 and M9 and then on M5 and M6. The voltage map also showed each bank
about 5 mV below the cells beside it. A bank is 8.4 um wide, so the core grid
left it a single M5 strap of each supply.

Fix
---

``flow/pdn.tcl`` now puts an M8 and M9 pair every 5.4 um in place of every
10.8 um, which doubles their width per rail. Each M8 pair still lies in the
gap between two M6 strap pairs. The M5 to M8 stacks hold seven rows of cuts,
since the M6 patch of a 20-row stack is 1.574 um tall and broke M6.W.2 (at
most 0.64 um across M6's direction). The macros get their own M5 straps every
1.08 um.

With that grid rebuilt on the first routed layout by pdngen, and the bump
points written again from its M9 straps, sign-off's IR script read 1.72% on
VSS and 0.80% on VDD. The M6 patches of the stacks are 0.534 um tall. The
figures of the rebuilt layout are in runs/signoff.rst.
