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

Revision 3
----------

The draws on revision 3 ran on the RTL of commit ``5cdc472``, which the
commits up to ``867189d`` left unchanged, one at a time with four threads::

  signoff run signoff/bonobo_idx.toml --only mutants [--seed N] -j 4 --out /var/cache/bonobo_idx/mutants_r3/NAME

The first, the default draw with the bench of commit ``6c4f160``, stopped
before it drew a mutant::

  ERROR mutants      0 of 1 items passed, 57 s
          error run: the bench does not build: %Error: tb/bonobo_idx_tb.sv:2825:39: Can't find definition of 'u_score_buffer' in dotted scope/variable: 'dut.u_score_buffer'

The mutation check builds every bench, the extra bench of the memory shadow
run included, against a flattened copy of the slice in which every internal
net is renamed and only the macro and clock gate instances keep their names.
The probe read the wrappers by hierarchical names, which do not exist there.
The bench and coverage checks build the RTL with its hierarchy and had passed.
The probes are now modules bound into ``sram_256x128``, ``regfile_64x64`` and
the two macro models. Against the RTL all of them attach as before. Against
the flattened copy only the macro pin probes attach, and the run checks the
macro pins and prints that no wrapper was probed. The observation registers
and the scan side of the read multiplexers therefore show nowhere in the
mutation check, as they show at no port of the RTL, where ``scan_out`` is tied
low until the scan step.

With the bound probes and the bench otherwise as committed, the seven draws
gave:

.. list-table:: First draws on revision 3
   :header-rows: 1
   :widths: 12 14 14 60

   * - Draw
     - All modules
     - Control
     - Survivors
   * - default
     - 28 of 30
     - 19 of 20
     - 9, 12, 98
   * - seed 1
     - 24 of 30
     - 16 of 20
     - 1, 7, 10, 11, 15, 29, 99, 101, 104, 107
   * - seed 2
     - 25 of 30
     - 16 of 20
     - 2, 5, 8, 10, 15, 92, 94, 97, 105
   * - seed 3
     - 26 of 30
     - 15 of 20
     - 6, 8, 16, 18, 90, 96, 97, 98, 100
   * - seed 4
     - 22 of 30
     - 18 of 20
     - 0, 2, 3, 7, 8, 22, 25, 30, 97, 104
   * - seed 5
     - 25 of 30
     - 19 of 20
     - 5, 10, 13, 15, 22, 94
   * - seed 6
     - 24 of 30
     - 17 of 20
     - 4, 10, 14, 17, 22, 24, 90, 102, 108

Mutant numbers belong to their own draw, and a draw keeps its numbers through
the bench change below.

Survivors caught by new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eleven survivors change a port or a macro pin in a way that the specification
defines, but no run reached the case. Each new check was built against the
draw's mutated slice with sign-off's Verilator options and run with
``+signoff_mutant=N``. With no mutant on, each passed.

.. list-table:: Survivors answered by a test
   :header-rows: 1
   :widths: 8 26 30 36

   * - Draw, mutant
     - Place and change
     - Why the bench missed it
     - What catches it now, first failing line
   * - default 98, seed 5 22
     - ``sram_input_select.v`` line 18, ``bist_we`` stuck at 1, so every
       BIST read of a score macro also writes it
     - the model returns the old word on a write, so no read differed
     - the march check at the macro pins in ``+test=scan_shadow``:
       ``u_bank[0].u_ram.u_macro march operation 256: write 1 address 0
       data ffff...ffff, expected write 0 address 0``
   * - seed 3 97, seed 4 2
     - ``sram_input_select.v`` line 17, ``write_enable`` stuck at 1 in the
       access request, so a score macro reads in every cycle
     - the extra reads are never used and each edge comes with an access
     - the idle check at the macro pins: ``u_bank[6].u_ram.u_macro ce_in 1
       we_in 0 address 250 while the slice is idle``
   * - seed 4 104
     - ``mbist_ctrl.v`` line 244, ``bist_ram_ce`` set in every cycle
     - the extra reads lie outside the march and change no result
     - the march check: ``march operation 0: write 0 address 0 data 0...0,
       expected write 1 address 0 data all 0``
   * - seed 1 29
     - ``cdc_handshake.v`` line 65, ``capture`` inverted into ``dest_load``,
       so the core takes a configuration that has not arrived
     - ``presetn`` never outlasted ``rst_n`` by the 64 cycles of the bank
       clear
     - ``+test=resets``, ``rst_n`` inside a long ``presetn``: ``s_axis_tready
       high 78 cycles after rst_n rose, with presetn still low``
   * - seed 1 104
     - ``apb_regs.v`` line 267, bit 3 of ``pending_scale`` held at 0
     - no run raised eight scale errors between two count snapshots
     - ``+test=framing``, a 0xFF scale on every key: ``ERROR_COUNT (0x01c):
       got 0x8021a, expected 0x8027a``
   * - seed 2 92
     - ``seq_ctrl.v`` line 191, ``output_finished`` stuck at 1, so a
       request is counted before its last index beat is taken
     - no run held the last index beat long enough to read the counters
     - ``+test=backpressure``, the last beat held: ``REQUEST_COUNT while the
       last index beat is held: got 0x8, expected 0x7``
   * - seed 2 97
     - ``apb_regs.v`` line 199, every APB write sends the configuration
     - STATUS was read only after the transfer had ended
     - ``+test=config``: ``STATUS.config_pending right after a FLAGS write:
       got 0x2, expected 0x0``
   * - seed 5 10
     - ``fp32_add.v`` line 13, bit 5 of the exponent difference of the head
       sum's upper pair held at 0
     - no two weighted heads lay 32 to 63 binades apart
     - ``+test=scores``, the wide profile: ``request 8 index beat 0: got ...
       tokens 2 3 6 11, expected ... tokens 1 2 3 6``
   * - seed 6 14
     - ``fp32_mul.v`` line 82, bit 6 of lane 0's incremented exponent held
       at 1
     - the carry profile carried only at exponents with bit 6 set
     - ``+test=scores``, the carry at two more scale bases: ``request 2
       index beat 0: got ... tokens 1 2 5 6, expected ... tokens 2 3 6 7``

Two further checks came from this work and catch no drawn mutant. A BIST run
asked for between the first and second query beat of a request must run
after that request, and one asked for while 3,000 discarded beats stream in
must close the port for the run.

Scan-side logic of the wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twenty-one survivors lie in the logic that revision 3 added for scan: an input of
an observation group (default 9, seed 1 7, seed 2 15, seed 3 6, seed 4 0,
seed 5 15, seed 6 24), an observation flop (seed 5 5), the select or the
observation input of a read multiplexer (default 12, seed 1 15, seed 2 5 and
8, seed 3 16, seed 5 13), the observation clock gate (seed 4 22, seed 6 22),
and a compare reduction that in the draw's netlist feeds only an observation
group (seed 1 11, seed 4 7, 25 and 30, seed 6 10). For the last five the
netlist of the draw (``rtl.json``) was read, and each mutated reduction drives
a single ``$xor`` of its group, while the compare has a reduction of its own.
Seed 5 94, the ``scan_mode`` gate of the synchronized APB reset, belongs here
as well.

With ``scan_mode`` low, which the interface specification requires in
function and BIST, none of them reaches a port. The proofs ``shadow_read``
(score and bank wrapper) show that each wrapper's read data equals its
macro's output whatever the observation register holds, and the observation
register feeds nothing else. ``control`` (task ``reset_scan``) shows that the
reset passes the gate unchanged. With ``scan_mode`` high they change only the
scan capture, which the RTL ports do not show. The memory shadow run sees
them on the RTL: module-wide forms of three of them, in copies of the RTL
outside the repository, failed it.

.. list-table:: Memory shadow run on altered RTL, bound probes
   :header-rows: 1
   :widths: 35 65

   * - Change in ``regfile_64x64``
     - First failing line
   * - write data bit 10 left out of its group (as default 9)
     - ``u_radix.u_hist[0].u_regfile observation e499, expected e099 from the
       inputs of the cycle before``
   * - read multiplexer select held at 0 (as default 12)
     - ``u_hist[0].u_regfile read data d8393c9914a2e316 in scan_mode,
       expected 0000000000000000 from observation 0000``
   * - observation clock gate test enable inverted (as seed 6 22)
     - ``u_hist[0].u_regfile observation changed from ffff to ffcf with
       scan_mode and scan_en low``

These survivors count against the draws, and they will survive every draw
that lands on the scan-side logic, since the check builds only the flattened
slice.

Survivors shown unobservable by a proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Proofs in ``tests/proofs``
   :header-rows: 1
   :widths: 10 30 36 24

   * - Draw, mutant
     - Change
     - Proof
     - Reading that joins them
   * - seed 1 1
     - ``apb_regs.v`` line 181, ``apb_psel & apb_penable`` stuck at 1, so a
       transfer completes on ``apb_pready`` alone
     - ``control`` task ``apb_ready``: under the APB protocol,
       ``apb_pready`` is high only in an access phase
     - the mutated term is then always 1
   * - seed 2 2
     - ``fp32_mul.v`` line 91, bit 8 of the bound 254 inverted in the
       saturation check for a rounding carry in the upper product range
     - ``numerics`` task ``mul_carry``: a product in [2, 4) never rounds up
       out of its binade
     - the bound is used only with that carry
   * - seed 2 10
     - ``fp32_add.v`` line 95, the sign of ``exponent_next`` held at 0 in the
       flush after a rounding carry
     - ``numerics`` task ``add_underflow``: for any operands, a sum that
       carries never has a negative exponent
     - the sign matters only below 0
   * - seed 4 3
     - ``fp32_add.v`` line 64, bit 3 of the leading-zero count of lane 0's
       head addition set below bit 18 of the sum
     - ``numerics`` tasks ``block_form`` and ``add_cancel``: block values
       keep their 11 low fraction bits clear, and a nonzero sum of two such
       values has a set bit at 12 or above
     - the count changes only when the top set bit is 4 to 11
   * - seed 3 90
     - ``regfile_64x64.v`` line 154, ``check_pending`` of bank 2 set during a
       reset
     - ``control`` task ``bist_reset``: two cycles after a reset cycle the
       engine's late check flags are low
     - the flag reaches ``bist_error`` only in that cycle, and the engine takes
       ``bist_error`` only with the late flag

Seed 3 90 is the bank twin of mutant 16 of seed 3 on revision 2, which rested
on a reading. Mutant 7 of that draw is seed 3 8 here, and mutant 24 was not
drawn on revision 3.

Survivors that rest on a reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining survivors are not caught and not proven. For three of them an
``abc pdr`` run was tried on the slice cut at the sequencer's inputs, the
memory wrappers and the search data, with a checker bound into the compactor
and the radix search. Each property ran 40 minutes without a result, so
those files did not go into the repository.

.. list-table:: Survivors without a test or a proof
   :header-rows: 1
   :widths: 12 30 58

   * - Draw, mutant
     - Change
     - Reading
   * - seed 3 8
     - ``compactor.v`` line 262, the queue pops in a flush cycle
     - The queue is empty whenever a flush beat is due (old mutant 7).
       Proof attempt ``flush`` did not finish.
   * - seed 2 105, seed 3 96, seed 4 97
     - ``compactor.v`` line 90, ``tie_rank`` loaded in every cycle
     - ``rank`` does not change from the start of a compaction to its last
       tie decision. Proof attempt ``tie_rank`` did not finish.
   * - seed 6 108
     - ``radix_select.v`` line 339, ``found_above`` written for every word of
       a search pass
     - The word that sets ``found`` writes it again, and it is read only with
       ``found``. Proof attempt ``search`` did not finish.
   * - seed 1 10 and 101
     - ``score_buffer.v`` line 75, a bank read not held off by a pending
       write
     - The sequencer never issues a read while a score write is pending.
   * - seed 1 99
     - ``radix_select.v`` line 177, lane 1's ``valid3`` reset to 1
     - The writes it causes during and right after a reset all precede the
       bank clear that follows every reset.
   * - seed 3 18
     - ``sram_input_select.v`` line 19, functional address bit 4 of score
       bank 0 inverted
     - Writes and reads move together, and a word not written since the last
       BIST run reads zero either way.
   * - seed 4 8
     - ``apb_regs.v`` line 253, ``pending_scale`` saturating at 127
     - Only more than 127 scale errors between two snapshots show it, which
       needs APB held in reset, where the specification does not say what is
       counted.
   * - seed 6 4
     - ``compactor.v`` line 118, ties counted on lanes outside the segment
       and in select-all requests
     - Such ties are the zero keys of the last word's unused fields, and the
       trim to N drops them.
   * - seed 1 107, seed 3 100
     - ``stream_in.v`` line 285, ``second_head`` reset to 1
     - The two-cycle key slot starts one cycle later after a reset, which
       changes timing only.
   * - seed 6 102
     - ``stream_in.v`` line 113, the request boundary inverted in the query
       phase
     - With a BIST run pending the port drops ``s_axis_tready`` for a cycle
       inside a query, or keeps taking discarded beats until the run starts.
       Timing only.
   * - seed 2 94
     - ``seq_ctrl.v`` line 253, ``window_busy`` cleared the cycle after it
       is set
     - The fetch is issued again until its read returns, and only a first
       query beat or a BIST start in those few cycles, whose outcome the
       specification leaves free, tells the difference.
   * - seed 3 98
     - ``compactor.v`` line 312, ``m_axis_tkeep`` updated without a beat
     - It changes only while ``m_axis_tvalid`` is low.
   * - seed 6 17
     - ``cdc_handshake.v`` line 34, ``config_busy`` falls at the launch of a
       transfer
     - The core holds the values about 4 ns after the launch, before any
       later APB read can sample STATUS.
   * - seed 6 90
     - ``apb_regs.v`` line 292, ``latest_early`` loaded except at a
       completion
     - It shows only if a count snapshot launches after the next request's
       last key and before that request completes.

Final draws
~~~~~~~~~~~

The bench check on the final bench gave::

  signoff run signoff/bonobo_idx.toml --only lock,design,bench,coverage --out /var/cache/bonobo_idx/mutants_r3/bench
  PASS  bench        17 of 17 items passed, 172 s
  PASS  coverage     3 of 3 items passed, 177 s
          note: lines: 99.5% by the design's own bench alone, which is what binds at a release
          note: branches: 98.9% by the design's own bench alone, which is what binds at a release

The 12 runs simulate in 8.07 s together, against 7.34 s before. Every draw
was then run again on that bench, which commit ``867189d`` holds. Its RTL is
that of ``5cdc472``, and the commits that landed between the draws changed
neither.

.. list-table:: Draws on revision 3 with the final bench
   :header-rows: 1
   :widths: 9 11 11 55 14

   * - Draw
     - All modules
     - Control
     - Verdict
     - Commit
   * - default
     - 28 of 30
     - 20 of 20
     - ``PASS  mutants      2 of 2 items passed, 214 s``
     - ``867189d``
   * - seed 1
     - 25 of 30
     - 17 of 20
     - ``FAIL  mutants      1 of 2 items passed, 330 s``,
       ``fail all: 83.333 % (at least 85), 25 of 30 caught``
     - ``867189d``
   * - seed 2
     - 25 of 30
     - 18 of 20
     - ``FAIL  mutants      1 of 2 items passed, 310 s``,
       ``fail all: 83.333 % (at least 85), 25 of 30 caught``
     - ``867189d``
   * - seed 3
     - 26 of 30
     - 16 of 20
     - ``PASS  mutants      2 of 2 items passed, 314 s``
     - ``867189d``
   * - seed 4
     - 23 of 30
     - 19 of 20
     - ``FAIL  mutants      1 of 2 items passed, 351 s``,
       ``fail all: 76.667 % (at least 85), 23 of 30 caught``
     - ``867189d``
   * - seed 5
     - 27 of 30
     - 19 of 20
     - ``PASS  mutants      2 of 2 items passed, 264 s``
     - ``867189d``
   * - seed 6
     - 25 of 30
     - 17 of 20
     - ``FAIL  mutants      1 of 2 items passed, 351 s``,
       ``fail all: 83.333 % (at least 85), 25 of 30 caught``
     - ``867189d``

Every draw passes the bar in control logic. Seeds 1, 2, 4 and 6 miss the bar
over all modules, and they stay listed. Of their 22 survivors over all
modules, 14 are scan-side logic of the wrappers, four are proven unobservable
and four rest on a reading. By the design's own bench alone, which is what
binds at a release, seed 4 reaches 22 of 30 and seed 5 26 of 30, since the
macro pin checks of the extra bench catch one mutant in each.

Proofs
~~~~~~

``tests/proofs/run.sh [folder]`` runs the three SBY files with smtbmc and z3
and fails unless every task reports PASS. It took 4 s. Each task was seen to
fail once on a copy with one change, run by the same script.

.. list-table:: Proof tasks
   :header-rows: 1
   :widths: 26 44 30

   * - Task
     - Statement
     - Seen failing with
   * - ``shadow_read_score``, ``shadow_read_bank``
     - with ``scan_mode`` and ``scan_en`` low and the observation register
       free in every cycle, read data equals the macro's output
     - ``scan_mode`` tied high (score)
   * - ``numerics_mul_carry``
     - no product in [2, 4) rounds up out of its binade
     - the range condition removed
   * - ``numerics_add_underflow``
     - no sum that carries lies below exponent 0
     - the bound moved to 100
   * - ``numerics_add_cancel``
     - for operands of the block value form, a nonzero sum has a set bit at
       12 or above
     - the form without the clear low bits
   * - ``numerics_block_form``
     - a block value is zero, the largest finite magnitude, or normal with
       its 11 low fraction bits clear
     - 12 clear bits asked for
   * - ``control_apb_ready``
     - under the APB protocol ``apb_pready`` is high only in an access phase
     - the access phase not held
   * - ``control_bist_reset``
     - the engine's late check flags are low two cycles after a reset cycle
     - ``rf_check_late`` not reset
   * - ``control_reset_scan``
     - with ``scan_mode`` low the synchronized reset passes unchanged
     - ``scan_mode`` tied high

The sticky bit of the FP32 adder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault in ``rtl/fp32_add.v`` line 86 that takes the sticky bit from
``normalized[2:1]`` in place of ``normalized[2:0]`` lies outside the draws.
The lowest bit of the normalized sum can only be set when the sum carries
out of its binade, and it then holds the OR of the smaller operand's bits
below the guard and round positions. The fault therefore shows only in a
carried sum whose round bit is set, whose next two bits are clear and whose
significand is even, which it rounds down by one unit in the last place
instead of up.

The block additions of the score lanes cannot reach that case. At an
exponent difference d, a carry needs about d + 1 leading ones in the larger
operand and a set bit below place d - 2 needs 27 - d significant bits in the
smaller, while a block value has at most 13. Of the three head sum
additions, the numerics query adds two nonzero operands of one sign only in
the pair of heads 0 and 1, since the weight of head 3 is +0 and the weight
of head 2 is negative.

The vector generator holds four keys in which the sum of heads 0 and 1
meets the case, two with each head the larger, and in which heads 2 and 3
weigh in at zero, so that the score is that sum. It fails unless each key
reaches the case, and it was seen to fail with a test that accepts any key
(``token ... never reaches add last_sticky``). ``+test=numerics`` reads every
stored key back through the score window. The selection does not change
under the fault.

.. list-table:: The fault against the numerics vectors
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - ``signoff run --only bench``, the fault on
     - ``FAIL  bench        16 of 17 items passed, 86 s``, ``fail
       run/test=numerics: BENCH FAIL: 4 errors in +test=numerics``, first
       ``score window token 67: got key c7812ff4, expected c7812ff5``, and
       tokens 68, 69 and 70 likewise
   * - the same, no fault
     - ``PASS  bench        17 of 17 items passed, 86 s``
   * - ``tests/unit/run.sh``, the fault on
     - ``fp32_add.hex: 100010 vectors, 9 errors``; CI does not run the
       unit tests
   * - ``signoff run --only lock,design,bench,coverage,mutants``, no fault
     - all five passed; coverage 99.5% of lines and 98.9% of branches, and
       the default draw 93.3% and 95.0% by the design's own bench alone

Sign-off's gate simulations have not run these vectors, since no netlist of
the mended layout was at hand when they were written.

The case is reached only in the pair of heads 0 and 1. A fault that touched
only the upper pair or the final addition of the head sum in this case would
not be shown by the vectors, and the bench's own traffic has not been shown
to reach it there.

Open
~~~~

Seeds 1, 2, 4 and 6 miss the bar over all modules on revision 3. The check
builds the extra bench only against the flattened slice, so the scan-side
logic of the wrappers, which only the memory shadow run sees, counts as
surviving in every draw. The survivors of the last table rest on a reading,
and the three proof attempts did not finish.
