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

The macro models now report a clock edge that comes without an access,
checked whenever the bench gives ``+test=``, so mutant 15 (the clock gate of
score bank 6 held open) fails every run at its second clock edge (commit
``fc936fb``). The mutation run on commit ``dff72fc`` gave::

  30 of 30 caught over all modules, 19 of 20 in control logic

Mutant 91 remains, and it changes no value that the specification defines.
In the form Yosys reads, the case item ``2'd1`` compares against zero, so the
last word reads one unused field when N mod 4 = 1 and two when N mod 4 = 2.
Those fields always hold key 0, because the write packing clears fields 1 to 3
when the word's first token arrives, and that token belongs to the same
segment. Every score key is at least 0x0080_0000 (the most negative finite
score), so key 0 lies below every key and below T, and the compaction never
selects such a field as above T or as a tie. With k >= N the select-all path
does mark it, but the remaining count is N and the field comes after every
real token, so the trim keeps exactly the real fields. In the passes, a zero
key matches the prefix only in pass 1 and only when the top byte of T is 0x00.
Every real key in that bucket then has a second byte of at least 0x80, so the
extra count lands in bucket 0 below the bucket found, and neither the
threshold byte nor the count above it changes. Passes 2 and 3 compare 16 and
24 bits, which a zero key never matches. The score window, LAST_LENGTH, the
counters and STATUS do not use the field mask.

The one effect is timing. In pass 1 of a request with T in bucket 0x00, the
extra histogram update can hold the drain for up to four more cycles. The
bench's saturated segments (N = 5 and 6, commit ``dff72fc``) reach that case
and measured one cycle, 365 against 364 cycles from the last key to the last
index beat, with identical indices. The specification bounds latency only
through the throughput requirement, so no legal test tells the mutant from
the design, and it stays a listed survivor.

The new BIST step also showed a weakness of the design. With a run pending,
the slice still takes a first query beat offered 20 cycles after the previous
request's last key, ahead of the run, because the sequencer closes the port
only once the last key has left the score pipeline. The interface
specification does not allow this. The stream input unit now tells the
sequencer when its framing sits at a request boundary, counting the handshake
of the same cycle, and the port closes there. The bist run offers a request
right behind the last key of the one before, which waited one cycle on the
older RTL and now waits for the run and the bank clear (bench 17 of 17).

After the RTL change of commit ``74cacbb`` (the block sums' partial rows as
registers of their own, and the first lane bit of ``read_lanes`` as a
constant, both for sign-off's rtl check), the mutation run drew a new set of
mutants from the changed RTL::

  100% caught over all modules, 100% in control logic

Mutant 91 of the earlier draw no longer exists, since the constant it
inverted is gone. Coverage of that run was 99.56% of lines and 96.74% of
branches.
