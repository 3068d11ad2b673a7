Mutation baseline and the threshold byte
========================================

The first ``signoff run signoff/bonobo_idx.toml --only lock,design,bench,mutants``
after the bench passed (commit ``4e40285``) stopped before drawing any mutant::

  ERROR mutants      0 of 1 items passed, 52 s
          error run: with no mutant on, run test=workload of bonobo_idx_tb does not pass on the RTL as Yosys reads it:
          BENCH FAIL: 209 errors in +test=workload, after: ERROR at 23711.637 ns: request 0 index beat 306:
          got tlast 0 tkeep ff tokens 1224 1225 1226 1227, expected tlast 0 tkeep ff tokens 1224 1225 1226 1233

The bench passed on the RTL as Verilator reads it, and also from random
initial states, so the difference lay in how Yosys elaborates the source.
Swapping the Yosys form of one unit at a time into the source RTL left
``compactor`` and ``seq_ctrl`` passing and showed the fault in
``radix_select``. Its bucket search wrote the byte found in each pass with a
variable part-select, ``threshold[31 - 8*pass_index -: 8]``, and the
elaborated form never wrote ``threshold`` at all. The threshold then stayed
at zero, every key counted as above it, and the compactor emitted the first k
tokens. The flow's synthesis of commit ``6e764a4`` kept the ``threshold``
registers, and whether its netlist carried the same fault was not checked.
The placement and clock-tree runs of that netlist are kept for their timing
only, and every later run starts from the fixed RTL.

The fix (commit ``781a1f3``) writes the byte through a case on the pass
number. With it the mutation run reached its draw::

  PASS  bench        17 of 17 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 70 s
  FAIL  mutants      1 of 2 items passed, 240 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table:: Survivors at commit 781a1f3
   :header-rows: 1

   * - Mutant
     - Place
     - Why the bench missed it
   * - 4
     - ``regfile_64x64.v`` BIST compare of ``u_hist[1]`` stuck at 0
     - no run puts a stuck cell into histogram bank 1
   * - 5
     - ``seq_ctrl.v`` ``clear_finished`` set in ``COMPACT_START`` stuck at 1
     - not analysed yet
   * - 8
     - ``fp32_mul.v`` exponent after a rounding carry, bit 6, in lane 1
     - no vector rounds a head-1 or head-3 product up into the next binade at that exponent
   * - 15
     - ``clock_gate`` test enable of ``u_bank[6]`` stuck at 1
     - the macro is then clocked while idle, which no output shows
   * - 22
     - ``seq_ctrl.v`` ``~bist_ack`` inverted in ``port_enable``
     - no run offers back-to-back requests while a BIST run is pending
   * - 91 (control)
     - ``seq_ctrl.v`` constant of ``last_lanes`` for one valid field
     - not analysed yet
   * - 92 (control)
     - ``seq_ctrl.v`` ``request_k > score_token`` stuck at 0 in ``select_all``
     - not analysed yet

Control logic passed its bar with 18 of 20. Coverage reached 99.6% of lines
and 96.7% of branches in the bench engineer's run.

Better tests, not changes to the RTL, answered the survivors (commits
``efe1157`` and ``5f62a55``). One run now puts a stuck cell into every macro
and checks all twelve results through TAP and APB (mutant 4). The BIST run
offers a request while a run is pending and requires it to wait for the run
and the bank clear (22). The edges run requires requests with k at or above N
to skip the search and to leave the banks clear for a searched request right
behind them (92 and 5). The scores run adds keys whose weight products round
up into the next binade on every head (8). The mutation run then gave::

  29 of 30 caught over all modules (bar 26), 19 of 20 in control logic (bar 14)

Mutant 91 still survives. It makes the last word of a segment with N mod 4 = 2
read its two unused fields, which hold key 0, below every real key, so no
output changes. Mutant 15 keeps a macro clocked while idle, which no output
shows either.

The new BIST step also showed a weakness of the design. With a run pending,
the slice still takes a first query beat offered 20 cycles after the previous
request's last key, ahead of the run, because the sequencer closes the port
only once the last key has left the score pipeline. The interface
specification does not allow this. The stream input unit now tells the
sequencer when its framing sits at a request boundary, counting the handshake
of the same cycle, and the port closes there. The bist run offers a request
right behind the last key of the one before, which waited one cycle on the
older RTL and now waits for the run and the bank clear (bench 17 of 17).
