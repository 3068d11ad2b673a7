Bonobo-IDX testbench
====================

The testbench ``tb/bonobo_idx_tb.sv`` (top ``bonobo_idx_tb``) drives the slice
at its ports and checks it there against the interface specification. Only the
memory shadow run, described below, also reads inside the slice. The bench was
written from the specification, not from the RTL. It holds its own reference
model of the numerics and the selection, in integer arithmetic, and compares
every index that the slice emits with that model, in order. Scores cannot be
seen on the streams, so the bench reads stored keys back through the APB score
window and compares them with the model as well.

Structure
---------

Each clock has its own driver. The core driver acts on the falling edge of
``clk``: it offers key stream beats, sets ``m_axis_tready``, and decides which
handshakes the next rising edge will make. The APB master and the TAP driver
run in their own processes on ``pclk`` and ``tck``. The clocks run at the
periods of the specification (``clk`` from ``+period_ns``, ``pclk`` at 10 ns,
``tck`` at 20 ns) with unrelated phases, and ``tck`` can be stopped.

Keys are generated in the bench by a 64-bit xorshift generator, so the long
runs need no files. Eight score profiles are used.

.. list-table:: Score profiles
   :header-rows: 1
   :widths: 18 82

   * - Profile
     - Keys and query
   * - ReLU
     - The four heads share their sign pattern, and 85% of the keys oppose
       it, so their heads are negative and the score is +0. With k = 2,048
       of 8,192 the threshold is the zero key, and every pass of the radix
       search lands in one bucket on every lane.
   * - spread
     - Random signs, scales and weights (a quarter of them negative), so the
       scores spread over both signs and ties are rare.
   * - ties
     - Every key is one of four patterns, so only four scores occur.
   * - negative
     - Every weight is negative, so no score is above zero.
   * - extreme
     - Scale codes at 0x00, 0x01, 0xFD, 0xFE and 0xFF and weights with
       exponent 0, 1, 0xFE and 0xFF, which reach flush, saturation, scale
       errors and weight errors.
   * - carry
     - Every head has the weight 1.5078125, and three keys of every four give
       a head significand that this weight rounds up into the next binade.
       The key scales start at a base of 80, which places the carry at biased
       exponents 75, 95 and 115, or at 20 or 140, which place it at 15 to 55
       and 135 to 175. Together they reach every bit of the incremented
       exponent in each lane's multiplier.
   * - wide
     - Keys aligned with the query signs, so that no head is cut to zero.
       Heads 1 and 3 are weighted 3, 17, 40, 59, 70 or 100 binades above
       heads 0 and 2, or below them, with random signs. The head additions
       then align their operands over every bit of the exponent difference,
       in both operand orders.
   * - saturated
     - Every head has the weight 0xFF7F, the most negative finite BF16.
       Tokens 0 to 3 align with the query, so their scores saturate to the
       key 0x0080_0000 in top-byte bucket 0x00, and the later tokens score
       +0.

Checks made in every run
------------------------

The following are checked in every run, once ``rst_n`` has been low for 6
cycles at power-up. Outputs are not judged before that, so the bench also runs
on netlists that start from random or all-one states.

* Every index beat against the model: indices in token order, four to a beat,
  ``m_axis_tkeep``, unused fields at zero, ``m_axis_tlast`` on the last beat,
  and min(k, N) indices in all.
* An index beat that is stalled stays unchanged until it is taken, and no
  index beat comes when none is expected.
* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the seventh cycle of
  ``rst_n`` low, no key stream beat is taken there, and ``s_axis_tready``
  stays low for at least the 64 cycles of the bank clear after ``rst_n``
  rises.
* Every APB access completes in its first access phase, except the first
  access after an APB reset.
* ``tap_tdo_en`` is high in every Shift-IR and Shift-DR cycle and low in
  Exit1, and Capture-IR gives 0001.
* Status flags and counters read through APB against the events that the
  bench sent.
* No macro sees a clock edge without an access. The macro models check this
  on every edge of their clock after the first, and report the first idle
  edge with ``$error``. Each macro's clock is gated by its own access enable,
  so a free-running macro clock is a fault even when no data changes.

``+test=scan_shadow`` judges no index beat while ``scan_mode`` is high, and
its macro models make no idle clock check, since a shift clocks every macro
with its enables held off.

Runs
----

Each run but ``+test=scan_shadow`` is one entry of the bench's plusargs in
``design.json``, which holds at most twelve. The faults of the fault runs are
placed by the macro models from the same plusargs.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - What it checks
     - Design review finding
   * - ``+test=workload``
     - 8,192 keys of the ReLU profile with k = 2,048 and ``m_axis_tready``
       high. Prints ``FIGURE select_cycles`` and the power window
       ``FIGURE score_start_ns`` and ``FIGURE score_end_ns`` (handshakes of
       the first and last key). Register values after reset.
     - throughput
   * - ``+test=scores``
     - 8,192 keys of the spread profile with k = 2,048, then 248 stored keys
       read through the score window. Prints ``FIGURE select_cycles``. Then
       eight keys of the carry profile, read back through the window, at the
       scale base 80 and again at 20 and 140. Then twelve requests of the
       wide profile, each with every key read back.
     - 8
   * - ``+test=edges``
     - Seven full segments (k = 1, k = N and others), each followed by a
       segment of N = 1 to 7 whose scores are all at or below zero, with
       k below, equal to and above N, and the unused fields of the last word
       read as zero. Three requests with k >= N, each followed at once by a
       request that searches. The first must end within 100 cycles of its
       last key, since it skips the search, and the second must find the
       banks clear. N = 5 after a BIST run. Ties cut in the last word.
       Negative weights. Extreme scales and weights with their error counts.
       Segments of the saturated profile with N = 5 and N = 6, whose
       threshold lies in top-byte bucket 0x00, so pass 1 compares the zero
       keys in the unused fields of the last word with its prefix.
     - 3, 7
   * - ``+test=backpressure``
     - Random gaps on the key stream and random, 10%, 90% and bursty
       ``m_axis_tready`` through the compaction of several requests, two of
       them back to back. A request whose last index beat is held for 300
       cycles, while REQUEST_COUNT must not count it and STATUS.idle must
       read 0.
     - 1
   * - ``+test=framing``
     - ``s_axis_tlast`` on key 1,500 of LENGTH = 8,192 with k = 2,048, then a
       full request (prints ``FIGURE select_cycles``). 8,192 keys against
       LENGTH = 4,096, then a normal request. Discarded beats before and
       inside a query, ``s_axis_tlast`` on a query beat, the query flag on
       keys and on a surplus beat. FLAGS write-one-to-clear, LAST_LENGTH and
       every counter. A 0xFF scale code on every key of 120 and then 300
       keys, so that many scale errors fall between two count snapshots and
       ERROR_COUNT saturates.
     - 3, 6
   * - ``+test=resets``
     - All resets at their minimum length from power-up. ``rst_n`` alone
       during keys, selection and the index stream, with the next query
       offered inside the reset and taken in the first cycle allowed, using
       the k and LENGTH that APB reads. ``presetn`` alone during a request,
       an APB write in the first cycle after it, and an access started inside
       it. ``trst_n`` alone inside a shift, and with ``tck`` stopped followed
       by BIST_START. ``trst_n`` alone and ``rst_n`` alone after a BIST run,
       with no new run. All resets together. ``rst_n`` inside a
       ``presetn`` of 60 ``pclk`` cycles, after which ``s_axis_tready`` must
       stay low for 300 cycles, since no configuration can reach the core.
       ``rst_n`` in each of 40 ``clk`` cycles after a K write, and
       ``presetn`` alone and with ``rst_n`` at 14 points of the transfer.
       ``trst_n`` in Shift-DR with ``tck`` stopped after the falling edge
       that raised ``tap_tdo_en``, which must fall and stay low.
     - 4, 5, 12, 14
   * - ``+test=config``
     - PSLVERR with no change for K and LENGTH outside 1 to 8,192, for
       unmapped and misaligned addresses and for writes to read-only
       registers. K and LENGTH at their limits. A K and LENGTH write after
       the next request's first query beat was taken during the previous
       selection, which must not change that request. A write in force
       3 ``pclk`` plus 4 ``clk`` cycles after its access phase. STATUS during
       a request. STATUS.config_pending read right after a FLAGS write and
       after a SCORE_INDEX write, which send no configuration.
     - 14, 15
   * - ``+test=window``
     - The score window on a sample across every macro and field of an 8,192-key
       segment, a fetch while busy, the last completed request winning, zero
       in unused fields and the last of two index writes winning.
     - 8
   * - ``+test=numerics``
     - The bench model against the vectors of the Python reference model,
       then the slice against the same vectors: every index and every
       stored key.
     - 8
   * - ``+test=bist``
     - Power-up with ``trst_n`` low and ``tck`` stopped while the slice
       serves a request. IDCODE from the first edges after release, a one-bit
       BYPASS for 1111 and for an unused code, BIST_START with 0. A BIST run
       on the idle slice closes ``s_axis_tready`` for at least 2,624 cycles,
       and one asked for during a request runs after it. A request offered
       while the request before it selects, or right behind its last key,
       with a BIST run pending, waits for the run and the bank clear. A run
       asked for between the first and second query beat of a request runs
       after that request. A run asked for while 3,000 discarded beats stream
       in closes the port for the run and the bank clear. Results from TAP and
       APB. Keys read zero after the run. ``trst_n`` alone and ``rst_n``
       alone after a run. BIST_RESULT captured across a core reset that
       follows a run, 13 to 37 ns after ``rst_n`` falls, reads zeros.
       ``tap_tdo_en`` low throughout the power-up with ``trst_n`` low and
       ``tck`` stopped. A run starts with ``tck`` stopped right after the
       falling edge in Update-DR of BIST_START with 1, and BYPASS loaded with
       ``tck`` stopped after the falling edge in Update-IR is selected. A score
       window fetch written before or after BIST_START while the run waits
       behind two requests, and one written near the Update-DR of BIST_START
       on an idle slice, with ``tck`` restarted in 1 ns steps over 30 ns. Each
       shows the key of its token before the run or zero after it.
     - 2, 4, 5, 12
   * - ``+test=bist_fault``
     - A stuck cell in score macro 5 and write mask pin 31 of bank 1
       (macro 9) stuck at 1: both fail flags and first failing addresses
       from TAP and APB, then a request that stays clear of macro 5.
     - BIST, R3-3
   * - ``+test=bist_fault_every``
     - A stuck cell in every macro, and a second cell stuck at 1 in each
       odd-numbered macro. Every fail flag and first failing address from TAP
       and APB.
     - BIST
   * - ``+test=scan_shadow``
     - The observation register, read data source and macro enables of all
       12 memory wrappers in ``scan_mode``, cycle by cycle, and their hold in
       function. In function, no macro access while the slice is idle, and
       every macro access of a BIST run against the march. Built only with
       ``MEMORY_SHADOW_PROBE``.
     - R3-1, R3-2, R3-3

With ``+stuck_every`` the models put one cell into each macro m, at word
a = (37m + 19) mod depth and bit (23m + 7) mod width, stuck at m mod 2. The
cells sit at distinct addresses, and half of them are stuck at each value.
Each odd-numbered macro, whose first cell is stuck at 1, gets a second cell
stuck at 1 in the same bit at word (a + depth) / 2, which lies above a.

The expected first failing address is derived by running March C- over the
stuck cells in the bench. A cell stuck at 1 first fails at the read of 0 in
the second element, and one stuck at 0 at the read of 1 in the third, so with
one cell the first failing address is the address of the stuck cell. With two
cells stuck at 1, the lower one fails first, in the second element, and the
upper one fails last, in the sixth. A result that kept the last failing
address instead of the first would name the upper cell. Two cells stuck at 0
would not show this, because they fail last in the fifth element, which runs
downwards and so ends on the lower cell.

The bank models take ``+stuck_mask_macro=m +stuck_mask_bit=b`` and then hold
write mask pin b of macro m at 1, so every write to that bank also writes data
bit b. March C- forces the mask to ones and cannot see this. The bench derives
the expected result by running the whole bank sequence over a 64-word array
with the pin held: March C-, then the four masked-write elements, which write
ones through one field's mask, read the word against that field alone and
write zeros through the same mask. Pin 31 (field 1, bit 15) first fails in the
element of field 0, at address 0, because ones written through field 0's mask
also set bit 31. Every count update writes the top two bits of each field as
zero, so this pin leaves the request after the run unchanged. With a pin in
the lower 14 bits of a field the counts would change, and the bench leaves that
request out. On the bank BIST of revision 2, which ends with March C-, the
design.json entry of ``+test=bist_fault`` fails with ``BIST_RESULT macro 9:
fail is 0, expected 1``.

The macro models also find the macro number in the instance names of a
flattened netlist, so the sign-off gate-level simulation runs the fault runs
with the same plusargs on the synthesized and the final netlist.

The TAP takes the held results while it sees the run's acknowledge, or the
results flag with no request pending, through synchronizers on ``tck``. For up
to two ``tck`` cycles after a core reset it can still take them, although the
reset has cleared them. ``+test=bist`` therefore ends with four runs, each
followed by a core reset with ``rst_n`` falling 2, 8, 14 and 26 ns after a
rising edge of ``tck``, and BIST_RESULT captured two rising edges later, about
37, 31, 25 and 13 ns after the fall. Every capture must read zeros.

Memory shadow run
-----------------

The observation registers and read data multiplexers that revision 3 adds to
the memory wrappers show at no port of the RTL. ``+test=scan_shadow``
therefore reads each of the 12 wrappers (8 ``sram_256x128`` in the score
buffer, 4 ``regfile_64x64`` in the radix search) through probes bound into
the wrapper modules and into the two macro models, but never writes into the
design. The probes and the run are built only when ``MEMORY_SHADOW_PROBE`` is
defined, which the sign-off configuration does for an extra bench of the same
files. The bench as ``design.json`` builds it fails ``+test=scan_shadow`` at
once. Held at zero, ``scan_mode`` and ``scan_en`` also let the simulator drop
the scan logic, which keeps the other runs fast.

The probes are bound by module, not reached by hierarchical names, because the
sign-off mutation check builds this bench against a flattened copy of the
slice that keeps only the macro and clock gate instances. There the wrapper
probes find no wrapper to attach to, and only the macro pin probes run. The
run tells the two cases apart by a marker bound into ``score_buffer`` and
``radix_select``, and requires all 12 wrapper probes wherever those units
exist, and all 12 macro pin probes in both cases. In the flattened slice it
prints that only the macro pins were checked.

The probes sample once a cycle, after the falling-edge drivers and before the
rising edge of ``clk``. The groups are computed in the probe from the
observation group table of the specification. Addresses, write data and write
mask are read at the macro pins, the enables before their scan-mode gating are
formed from the wrapper's functional and BIST enables and its BIST select, and
the compare reductions are taken from the wrapper's read data.

.. list-table:: Memory shadow checks
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Check in each of the 12 wrappers
   * - ``scan_mode`` high
     - Read data equals the observation register by the mapping of the
       specification: score bit b from register bit b mod 16, bank bit j of
       field k from register bit (j + 4k) mod 16.
   * - ``scan_mode`` or ``scan_en`` high in the cycle before
     - The register holds the XOR groups of the inputs of the cycle before.
   * - both low in the cycle before
     - The register is unchanged, and with ``scan_mode`` low the read data
       equals the macro's output.
   * - end of the run
     - Every group and every read bit was seen at 0 and at 1 with
       ``scan_mode`` high.

.. list-table:: Macro pin checks, also in the flattened slice
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Check at each of the 12 macros
   * - ``scan_mode`` high
     - ``ce_in`` and ``we_in`` of the score macro, ``ren_in`` and ``wen_in``
       of the bank, are low.
   * - the slice idle after a request, for 200 cycles
     - No enable is high.
   * - a BIST run in function
     - The accesses follow the march of the specification in order: 2,560
       at a score macro, with writes of all zeros or all ones, and 1,408 at
       a bank, March C- with the mask at ones and then the four masked-write
       elements, with the data and mask of each write. Reads have the write
       enable low. A bank then takes only the zero writes of its clear.

The run first serves a request in function, with every register held, waits
200 cycles on the idle slice and runs BIST in function. It then raises
``scan_mode`` and, with ``scan_en`` low, starts a BIST run through the
TAP and waits for its end, sends 1,500 keys while ``m_axis_tready`` is high
half the time, and writes SCORE_INDEX eight times. With ``scan_en`` high in
30% of the cycles at random it starts another BIST run and sends another 1,500
keys. Four shifts of 316 cycles, the length of a chain, each end in one
capture cycle. No index beat, BIST result or key is judged while ``scan_mode``
is high, since the specification leaves them open. The run then lowers
``scan_mode``, resets the TAP and then the core and APB together, and checks
the reset values, IDCODE, cleared BIST results and a request of 1,000 keys
with its stored keys.

The run below was built with ``MEMORY_SHADOW_PROBE`` defined and run with
``+test=scan_shadow +verilator+seed+1 +period_ns=1``. It simulates 34 us in
2.2 s.

.. list-table:: Memory shadow run
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - cycles with ``scan_mode`` high
     - 14,673
   * - of these, with ``scan_en`` high
     - 2,766
   * - capture checks per wrapper
     - 14,673
   * - hold checks per wrapper
     - 18,855
   * - enable checks at the macro pins in ``scan_mode``, all macros
     - 176,076
   * - mismatches
     - 0
   * - groups seen at 0 and 1
     - 192 of 192
   * - read bits seen at 0 and 1
     - 1,280 of 1,280
   * - macro inputs seen at 0 and 1, enables before gating
     - 1,672 of 1,672

The checks were seen to fail on altered copies of the RTL, outside the
repository, each built with the probes and run as above. The macro pin checks
were seen to fail on mutants of the sign-off draws, which the mutation record
lists.

.. list-table:: Memory shadow checks on altered RTL
   :header-rows: 1
   :widths: 35 65

   * - Change
     - First failing line
   * - score read bit b from register bit (b + 1) mod 16
     - ``memory shadow: bonobo_idx_tb.dut.u_score_buffer.u_bank[0].u_ram read
       data 8931...8931 in scan_mode, expected 1263...1263 from observation
       1263``
   * - bank write data bit j of field k to group (j + 2k) mod 16
     - ``memory shadow: bonobo_idx_tb.dut.u_radix.u_hist[0].u_regfile
       observation 9250, expected e099 from the inputs of the cycle before``
   * - bank write enable not gated by ``scan_mode``
     - ``memory shadow: bonobo_idx_tb.dut.u_radix.u_hist[0].u_regfile.u_macro
       ren_in 0 wen_in 1 in scan_mode``

Moving the bank's mask pins from group (j + 4k + 2) mod 16 to
(j + 4k + 1) mod 16 passed. Each field's sixteen mask pins carry one field
enable, so every group still holds one copy of each enable, and the change
alters nothing that the wrapper's inputs can show.

Revision 2
----------

Revision 3 carries the function of revision 2 in its RTL, and the bench
carries the checks that revision 2 added, with the IDCODE of revision 3,
32'h3B1D_0A5B. It checks STATUS.flag_any against the expected flags wherever
it checks FLAGS and wherever it checks STATUS on the idle slice.

``+test=framing`` raises each of the five flags alone, in the order
early_last, surplus, frame_error, scale_error and weight_error. With the flag
set it rewrites K and LENGTH and writes STATUS, and FLAGS and STATUS.flag_any
must then be unchanged. They must stay so after a write of 0 to FLAGS and
after a write of 1 to every other FLAGS bit, and a write of 1 to the flag
clears both. The run then raises all five flags and clears them in four
writes, with flag_any set until the last one. ``+test=resets`` checks that
flag_any is set before the APB reset that comes during keys and reads 0 after
it.

Revision 2 also added checks on logic that revision 1 already
had, each written against a mutant that survived a sign-off draw with another
seed. ``+test=bist`` loads BYPASS through Pause-IR, shifts through BYPASS with
a pause in Pause-DR, ends the BYPASS pattern on a 1 so that an Update-DR taken
for BIST_START would show, and checks that Test-Logic-Reset withdraws a BIST
request. It also sends 300 surplus beats while a BIST run is pending, which
must all be taken. ``+test=edges`` adds a request of 2,051 tokens with
k = 2,050, whose last word is partly filled past token 2,048. Counters and
BIST_SUMMARY are read once more after the polling read matches, and must read
the same.

Files read
----------

Only ``+test=numerics`` reads files, from ``tests/cases/``: the query and key
beats, the expected keys and indices, and k and LENGTH. A missing or short
file fails the run.

Limits of the bench
-------------------

A request is always ended by ``s_axis_tlast`` on its last beat, since after a
LENGTH-th key without it every beat up to the next ``s_axis_tlast`` is
surplus. Outcomes that the specification leaves free (a K write within the
transfer bound of a first query beat, a BIST request near a first query beat)
are avoided rather than checked both ways. STATUS is read only after its
synchronizer has had time to follow, except STATUS.config_pending right after
a write that sends no configuration, which the APB side alone decides.

The idle clock check in the macro models is switched on by any ``+test=``
plusarg but ``+test=scan_shadow``. The scan shift simulation gives none,
because in shift every macro clock runs with the enables held off. Another
simulation that shifts scan must not give ``+test=`` either.

Some changes inside the BIST and the compactor cannot be seen at the ports.
A macro wrapper's BIST compare that flags a mismatch in the first cycle after
a core reset is ignored, because the engine's read pipeline leaves reset
empty, which the proof ``bist_reset`` in ``tests/proofs`` shows. The histogram banks always hold zeros when a run starts, after the bank
clear of the request or reset before it, so the run's first element, which
writes zeros, changes nothing that a later read shows. The compactor's index
queue is empty whenever it flushes held indices as a last beat, since the
next request's compaction starts only after that beat is taken.

The sign-off mutation check builds the memory shadow run against a flattened
slice, where only the macro pin probes attach. A change in a wrapper's
observation groups, observation register or the scan side of its read
multiplexer is therefore seen by the run on the RTL only. With ``scan_mode``
low such a change reaches no port, which the proofs ``shadow_read`` show.

The bench does not check latency beyond the throughput bound, so a change
that only moves the end of a pass by a few cycles is not seen. The field mask
of the last word is one such case. Its unused fields hold key 0, which is
below every key that a score can give, so reading them changes no index,
stored key or count.
