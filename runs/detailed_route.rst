Detailed route
==============

``make route`` took the global-route database with its 486 hold buffers to
a clean detailed route in 43 minutes on eight threads (peak memory 24 GB),
then placed the filler cells in 17 seconds. The router's violations fell
over seven passes::

  0th optimization iteration.   Number of violations = 21483.
  1st optimization iteration.   Number of violations = 2401.
  2nd optimization iteration.   Number of violations = 1530.
  3rd optimization iteration.   Number of violations = 51.
  4th guides tiles iteration.   Number of violations = 10.
  5th guides tiles iteration.   Number of violations = 10.
  6th stubborn tiles iteration. Number of violations = 0.

Most of the first pass's markers were end-of-line keep-out and recheck
markers on M2 and M3, where the standard-cell pins are reached. No net
needed a change of guides or layers.

.. list-table:: Routed figures
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations
     - 0
   * - Signal wire length
     - 415,207 um
   * - Vias
     - 620,127
   * - Cells, fillers included
     - 160,732
