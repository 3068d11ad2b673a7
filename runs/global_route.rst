Global route
============

``make global_route`` routes the clock-tree database on M2 to M7 with the
platform's 0.25 adjustment on every layer, then repairs design rules,
setup and hold at SS and FF on global-route parasitics. M8 and M9 carry the
supplies only. The run on the tree with macro clock buffers took 11 minutes
on eight threads, and the first run took 13.5 minutes.

The router met every layer's capacity at the first pass::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              696150        219863           31.58%             0 /  0 /  0
  M3              911124        209823           23.03%             0 /  0 /  0
  M4              702515        127362           18.13%             0 /  0 /  0
  M5              803630         70927            8.83%             0 /  0 /  0
  M6              608869         82721           13.59%             0 /  0 /  0
  M7              708615         10468            1.48%             0 /  0 /  0
  Total          4430903        721164           16.28%             0 /  0 /  0

No layer adjustment beyond the platform's was needed. The repair after
routing added 79 buffers for 45 slew and 4 capacitance misses, mended 63
setup endpoints by sizing and Vt swaps, and added 486 hold buffers::

  [INFO RSZ-0094] Found 63 endpoints with setup violations.
  [INFO RSZ-0046] Found 386 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 486 hold buffers.

.. list-table:: Slack on global-route parasitics
   :header-rows: 1

   * - Corner
     - Setup WNS, core_clk flops
     - Setup TNS
     - Hold WNS
   * - SS
     - +0.46 ps
     - 0
     - +30.7 ps
   * - FF
     - met
     - 0
     - +14.9 ps

The worst setup path ends at
``u_lane[0].u_score_lane/u_block_high/partial[1][17]``, the same block sum
that bound placement. The worst FF hold endpoints are shift paths into
``SI`` pins of the stream registers, held at the 15 ps margin. The design
area is 20,603 um2 (56%). With no overflow and setup met at both corners,
detailed routing was started from this database.
