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

Review draws after release 1.1
------------------------------

The review draw with ``--seed 3`` on revision 2 missed the bar over all
modules::

  signoff run signoff/bonobo_idx_eco1.toml --only mutants --seed 3 -j 4 --out /var/cache/bonobo_idx/mutants_h/eco1_seed3
  FAIL  mutants      1 of 2 items passed, 317 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Control logic passed with 14 of 20. The six survivors of the draw over all
modules are in logic that release 1.0 already had.

.. list-table:: Survivors of seed 3 on revision 2
   :header-rows: 1
   :widths: 6 22 44 28

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 3
     - ``mbist_ctrl.v`` line 211
     - ``ram_last_early`` resets to 1
     - caught by ``+test=bist``
   * - 7
     - ``compactor.v`` line 262
     - ``flush`` stuck at 0 in ``~flush`` of ``pop``
     - no port shows it
   * - 16
     - ``sram_256x128.v`` line 59
     - ``check_pending`` of ``u_bank[4]`` resets to 1
     - no port shows it
   * - 21
     - ``mbist_ctrl.v`` line 261
     - ``~bist_fail_flags[m]`` stuck at 1 for macro 11, so every failing
       read of bank 3 overwrites its address
     - caught by ``+test=bist_fault_every``
   * - 22
     - ``mbist_ctrl.v`` line 210
     - ``rf_last_bus`` inverted into ``rf_last_early``
     - caught by ``+test=bist``
   * - 24
     - ``mbist_ctrl.v`` line 181
     - ``bist_rf_wen`` inverted where the banks take it
     - no port shows it

Mutants 3 and 22 set done flags inside the engine after every core reset,
3 those of the score macros two cycles after the reset ends, and 22 those of
the banks a cycle later. Mutant 91 of the control draw (``rf_last_bus`` stuck
at 1) does the same as 22. APB and the TAP show the held results only after a
completed run, so no check saw them. The TAP, though, takes the results while
it sees the results flag, which reaches it through a synchronizer on
``tck``, so for up to two ``tck`` cycles after a core reset that follows a run
it can still capture them. The interface specification says that a core reset
clears the results and that BIST_RESULT captures zeros during a core reset.
``+test=bist`` now ends with four runs, each followed by a core reset placed
so that Capture-DR of BIST_RESULT comes about 37, 31, 25 and 13 ns after
``rst_n`` falls, and every capture must read zeros.

Mutant 21 keeps the last failing address of bank 3 instead of the first. With
one stuck cell every failing read is at the same word, so no run told them
apart. Under ``+stuck_every`` the macro models now put a second cell stuck at
1 into each odd-numbered macro, above the first, and the bench derives the
first failing address by its March C- model over both cells. The first failing
addresses are those of the first cells as before, and the last failing read
is at the second cell.

The grown bench was built with the mutated RTL of that draw and sign-off's
Verilator options, and run with each mutant on. ``+test=bist`` failed under
mutants 3, 22 and 91 at the captures about 37, 31 and 25 ns after the fall,
and passed the one inside the reset (the first capture under mutants 3 and
22)::

  ERROR at 91682.137 ns: BIST_RESULT captured about 37 ns after rst_n fell: 000000000000401004010040100401, expected zeros
  ERROR at 91682.137 ns: BIST_RESULT captured about 37 ns after rst_n fell: 004010040100000000000000000000, expected zeros

``+test=bist_fault_every`` failed under mutant 21::

  ERROR at 5947.930 ns: BIST_RESULT macro 11: first failing address 53, expected 42
  ERROR at 6538.710 ns: BIST_ADDR_11 (0x06c): got 0x135, expected 0x12a under mask 0xffffffff

Both runs passed with no mutant on. Mutants 7, 16 and 24 passed every run
of the grown bench, and the reading of the RTL below finds no input sequence
on which they change a port. No proof of this was run.

* Mutant 16, and its bank twin 90 of the control draw, lets a wrapper's
  compare flag a mismatch in the first cycle after a core reset. The engine
  takes a mismatch only with ``ram_check_late`` (``rf_check_late`` for the
  banks), which the same reset clears and which rises two cycles after a
  BIST read, so the flag is dropped.
* Mutant 24 makes the banks write in every cycle of a run in which the march
  does not, and not in the cycles in which it does. The first element then
  writes nothing, each other write lands in the read cycle of the same word,
  whose read returns the old word, and after the banks' march ends they write
  0 into word 63 until the run ends. Every run starts with the banks at zero,
  after the bank clear of the request, reset or run before it, and a stuck
  cell reads its stuck value whether written or not, so no read of the march
  differs.
* Mutant 7 lets the compactor pop its queue in the cycle of a flush beat. The
  queue is empty then, since the flush carries the held indices of the last
  group of a request, and the next request's compaction starts only after the
  sequencer has seen that beat taken.

These three stay listed survivors. The draws with ``--seed`` 1 to 6 and the
default draw were then run on both revisions with the grown bench, each with
its own ``--out`` folder::

  signoff run signoff/bonobo_idx.toml --only mutants [--seed N] -j 4 --out /var/cache/bonobo_idx/mutants_h/r1_default (r1_seedN)
  signoff run signoff/bonobo_idx_eco1.toml --only mutants [--seed N] -j 4 --out /var/cache/bonobo_idx/mutants_h/eco1_default (eco1_seedN_after)

The revision 2 runs followed ``make eco1_sources``. The bar is 26 of 30 over
all modules and 14 of 20 in control logic.

.. list-table:: Review draws with the grown bench
   :header-rows: 1
   :widths: 12 10 13 13 52

   * - Revision
     - Draw
     - All modules
     - Control
     - Survivors
   * - 1
     - default
     - 30 of 30
     - 20 of 20
     - none
   * - 1
     - seed 1
     - 25 of 30
     - 17 of 20
     - 0, 5, 15, 26, 29, 100, 104, 107
   * - 1
     - seed 2
     - 27 of 30
     - 15 of 20
     - 2, 8, 24, 91, 94, 96, 99, 107
   * - 1
     - seed 3
     - 26 of 30
     - 15 of 20
     - 5, 7, 16, 24, 90, 95, 96, 97, 99
   * - 1
     - seed 4
     - 27 of 30
     - 15 of 20
     - 1, 7, 19, 95, 98, 103, 105, 109
   * - 1
     - seed 5
     - 26 of 30
     - 19 of 20
     - 0, 10, 29, 30, 94
   * - 1
     - seed 6
     - 26 of 30
     - 17 of 20
     - 4, 9, 13, 14, 90, 104, 108
   * - 2
     - default
     - 30 of 30
     - 20 of 20
     - none
   * - 2
     - seed 1
     - 26 of 30
     - 17 of 20
     - 0, 5, 15, 26, 100, 104, 107
   * - 2
     - seed 2
     - 28 of 30
     - 15 of 20
     - 2, 8, 91, 94, 96, 99, 107
   * - 2
     - seed 3
     - 27 of 30 (24 before)
     - 15 of 20 (14 before)
     - 7, 16, 24, 90, 95, 96, 97, 99
   * - 2
     - seed 4
     - 28 of 30
     - 16 of 20
     - 1, 7, 95, 98, 105, 109
   * - 2
     - seed 5
     - 27 of 30
     - 19 of 20
     - 10, 29, 30, 94
   * - 2
     - seed 6
     - 27 of 30
     - 17 of 20
     - 4, 13, 14, 90, 104, 108

Mutant numbers belong to their own draw. Every draw of revision 2 passes both
bars. Seed 1 of revision 1 misses the bar over all modules with 25 of 30::

  FAIL  mutants      1 of 2 items passed, 232 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Its survivor 29 (``tap_ctrl.v`` line 72, ``tap_tms`` stuck at 0 in the
Pause-IR branch) is caught on revision 2 in ``+test=bist``, which the revision
2 patch extends with a shift through Pause-IR. Survivor 5 of seed 3
(``seq_ctrl.v`` line 238) is caught on revision 2 in ``+test=edges``, which
the patch extends with a request of 2,051 tokens. Survivors 24 of seed 2, 19
and 103 of seed 4, 0 of seed 5 and 9 of seed 6 are likewise caught on
revision 2 only, in runs that the patch extends. Survivors 0, 5, 15 and 26 of
seed 1 survive on both revisions and have not been analysed.

The tables give caught of drawn for each module over both draws of a seed,
30 over all modules and 20 in control logic. Mutants that sign-off proved
equivalent or set aside are replaced in the draw and not counted.

=================  =======  =======  =======  =======  =======  =======  =======
Revision 1         Default  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6
=================  =======  =======  =======  =======  =======  =======  =======
``apb_regs``       7/7      4/6      4/6      5/5      8/9      7/7      4/6
``block_dot``      1/1      3/3      1/1      2/2      3/3      1/1      4/4
``cdc_handshake``  1/1      1/2      1/1      1/1      -        1/1      1/2
``clock_gate``     1/1      1/1      1/1      1/1      1/1      -        1/1
``compactor``      5/5      3/3      5/6      1/4      4/5      3/3      6/7
``fp32_add``       2/2      1/1      0/1      2/2      1/2      1/2      3/3
``fp32_mul``       2/2      1/1      0/1      2/2      1/1      2/2      0/1
``head_sum``       1/1      1/1      1/1      1/1      2/2      2/2      1/1
``mbist_ctrl``     7/7      2/3      3/4      7/8      3/6      2/2      1/1
``radix_select``   4/4      9/10     4/4      5/6      5/5      2/2      3/4
``regfile_64x64``  2/2      3/3      6/6      1/2      2/2      1/1      2/2
``reset_sync``     1/1      1/1      2/2      1/1      1/1      1/2      1/1
``score_buffer``   1/1      0/1      2/2      1/1      1/1      4/4      3/3
``score_lane``     1/1      1/1      1/1      1/1      1/1      1/1      1/1
``seq_ctrl``       5/5      2/2      5/7      2/3      3/3      8/8      5/5
``sram_256x128``   1/1      2/2      2/2      0/1      3/3      2/2      2/2
``stream_in``      6/6      4/5      2/2      4/5      1/1      3/5      2/3
``sync_cell``      1/1      1/1      1/1      1/1      1/1      1/1      2/2
``tap_ctrl``       1/1      2/3      1/1      3/3      1/3      3/4      1/1
=================  =======  =======  =======  =======  =======  =======  =======

=================  =======  =======  =======  =======  =======  =======  =======
Revision 2         Default  Seed 1   Seed 2   Seed 3   Seed 4   Seed 5   Seed 6
=================  =======  =======  =======  =======  =======  =======  =======
``apb_regs``       7/7      4/6      5/6      5/5      8/9      7/7      5/6
``block_dot``      1/1      3/3      1/1      2/2      3/3      1/1      4/4
``cdc_handshake``  1/1      1/2      1/1      1/1      -        1/1      1/2
``clock_gate``     1/1      1/1      1/1      1/1      1/1      -        1/1
``compactor``      5/5      3/3      5/6      1/4      4/5      3/3      6/7
``fp32_add``       2/2      1/1      0/1      2/2      1/2      1/2      3/3
``fp32_mul``       2/2      1/1      0/1      2/2      1/1      2/2      0/1
``head_sum``       1/1      1/1      1/1      1/1      2/2      2/2      1/1
``mbist_ctrl``     7/7      2/3      3/4      7/8      3/6      2/2      1/1
``radix_select``   4/4      9/10     4/4      5/6      5/5      2/2      3/4
``regfile_64x64``  2/2      3/3      6/6      1/2      2/2      1/1      2/2
``reset_sync``     1/1      1/1      2/2      1/1      1/1      1/2      1/1
``score_buffer``   1/1      0/1      2/2      1/1      1/1      4/4      3/3
``score_lane``     1/1      1/1      1/1      1/1      1/1      1/1      1/1
``seq_ctrl``       5/5      2/2      5/7      3/3      3/3      8/8      5/5
``sram_256x128``   1/1      2/2      2/2      0/1      3/3      2/2      2/2
``stream_in``      6/6      4/5      2/2      4/5      1/1      3/5      2/3
``sync_cell``      1/1      1/1      1/1      1/1      1/1      1/1      2/2
``tap_ctrl``       1/1      3/3      1/1      3/3      3/3      4/4      1/1
=================  =======  =======  =======  =======  =======  =======  =======

The bench was run on both revisions before the change and after it, each
time with ``signoff run CONFIG --only bench -j 4 --out ...`` (revision 2
after ``make eco1_sources``). Every run passed, 17 of 17 items. The four BIST
runs added to ``+test=bist`` lengthen its simulated time by 26 us, and the
change in wall time is within the spread of repeated runs. Sign-off's gate
simulation check (``--only gatesim``) passed 24 of 24 items on each revision
with the grown bench and models, and the fault of revision 2
(``--only faults``, STATUS.flag_any held at 0) was still caught.

.. list-table:: Bench time, before and after
   :header-rows: 1

   * - Revision
     - Bench check, s
     - Simulation of the 12 runs, s
     - ``+test=bist`` simulated, us
   * - 1
     - 51.7, 49.7
     - 5.52, 6.10
     - 69, 95
   * - 2
     - 62.3, 62.2
     - 7.09, 6.27
     - 86, 112
