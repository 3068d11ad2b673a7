First synthesis and the lane count
==================================

The first synthesis of ``bonobo_idx`` ran at RTL commit ``f098293`` with
``SCORE_LANES`` = 4 and the flow's settings (hierarchy kept, WC Liberty, LVT
and RVT, no SLVT in synthesis). ``make synth`` took 5 minutes. The count per
unit was kept in ``synth_cells.txt`` beside this record, taken from the flow's
``synth_stat.txt``. That file now holds the count of the frozen RTL, and the
four-lane count stands in its history at commit ``8ffe645``.

.. list-table:: Cells in the synthesized netlist (macros and clock gates included)
   :header-rows: 1

   * - Unit
     - Four lanes (``f098293``)
     - Two lanes (``6e764a4``)
   * - each ``u_lane``
     - about 11,900
     - 13,055 and 12,914
   * - ``u_head_sum``
     - 5,798
     - 6,369
   * - ``u_radix``
     - 5,977
     - 5,800
   * - ``u_score_buffer``
     - 5,125
     - 5,125
   * - ``u_stream``
     - 6,070
     - 3,282
   * - ``u_apb``
     - 2,881
     - 2,954
   * - ``u_compactor``
     - 2,390
     - 2,456
   * - other units
     - 2,839
     - 2,805
   * - Total
     - 78,659
     - 54,760

Four lanes came out 57% over the 50,000 planned. The main cost is the 256
E2M1 products at about 45 cells each and seven FP32 adders at about 1,450
each, of which the head sum holds three. The specification sets
``SCORE_LANES`` to the value whose count comes nearest 50,000, so it became 2
(commit ``6e764a4``). Three lanes would still need two passes over the four
heads and are not supported. The lanes at two lanes are slightly larger each,
since every lane now multiplexes two heads' query registers. ``u_stream``
halved because the query and key copies are now stored inverted (commit
``17fda3c``), which removed 2,240 output inverters, and because only two key
copies remain.

Both counts stay under the size check's bound of 150,000 (1.5 times the
``cells`` setting of 100,000).
