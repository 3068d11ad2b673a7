Bonobo-IDX interface specification
==================================

Bonobo-IDX takes one request at a time on a 256-bit AXI4-Stream, scores every
key of the request against its query, and returns the indices of the k
highest-scoring keys on a 64-bit AXI4-Stream. An APB port on its own clock sets
k and the segment length, reads status and counts, and reads back any stored
score. An IEEE 1149.1 TAP starts the memory BIST and reads its results. This
document specifies everything that can be seen at these ports, and is the
reference for the testbench. The reference model ``model/bonobo_idx_model.py``
implements the numerics, the selection and the stream framing below.
This document specifies revision 3 of the block. The earlier revisions differ
from it as given under Revisions.

Ports
-----

The module is ``bonobo_idx`` with one parameter, ``SCORE_LANES`` (default 2,
legal values 2 and 4). With two lanes the slice takes one key beat every
second cycle, and ``s_axis_tready`` paces the key stream accordingly.
The ports appear in the module header in the order of the table.

.. list-table:: Ports
   :header-rows: 1
   :widths: 34 8 8 50

   * - Port
     - Dir
     - Width
     - Clock and notes
   * - ``clk``
     - in
     - 1
     - ``core_clk``, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
   * - ``s_axis_tuser``
     - in
     - 33
     - ``clk``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``, driven by a flop
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``clk``
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``, used in the same cycle
   * - ``pclk``
     - in
     - 1
     - ``apb_clk``, 10 ns
   * - ``presetn``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``, byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
   * - ``tck``
     - in
     - 1
     - ``tap_clk``, 20 ns
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asynchronous, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1
     - change on the falling edge of ``tck``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static in functional operation, both low
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs, connected by the scan step
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs, tied low in the RTL and connected by the scan step

The three clocks are mutually asynchronous. ``scan_mode`` and ``scan_en`` must
be low in functional operation and during BIST.

Key stream
----------

A beat is taken at a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` may fall without a beat
being taken. A request is four query beats, one for each head in the order
0, 1, 2, 3, followed by the keys of the segment, one token per beat, in token
order starting at token 0.

.. list-table:: Query beat
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Content
   * - ``s_axis_tdata[4i+3:4i]``
     - element i of the head, i = 0 to 63, E2M1
   * - ``s_axis_tuser[7:0]``
     - E8M0 scale of elements 0 to 31 (block 0)
   * - ``s_axis_tuser[15:8]``
     - E8M0 scale of elements 32 to 63 (block 1)
   * - ``s_axis_tuser[31:16]``
     - BF16 weight of the head
   * - ``s_axis_tuser[32]``
     - 1 (query flag)
   * - ``s_axis_tlast``
     - 0

.. list-table:: Key beat
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Content
   * - ``s_axis_tdata[4i+3:4i]``
     - element i of the key, i = 0 to 63, E2M1
   * - ``s_axis_tuser[7:0]``
     - E8M0 scale of block 0
   * - ``s_axis_tuser[15:8]``
     - E8M0 scale of block 1
   * - ``s_axis_tuser[31:16]``
     - ignored, sent as 0
   * - ``s_axis_tuser[32]``
     - 0
   * - ``s_axis_tlast``
     - 1 on the last key of the segment

Numerics
--------

The score of a key is bit-exact. Every rule below is applied in the order
given, and no other rounding takes place.

Elements and products
~~~~~~~~~~~~~~~~~~~~~

An E2M1 element is 4 bits. Bit 3 is the sign, and bits 2:0 select the
magnitude.

.. list-table:: E2M1 magnitudes
   :header-rows: 1

   * - Bits 2:0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Magnitude
     - 0
     - 0.5
     - 1
     - 1.5
     - 2
     - 3
     - 4
     - 6
   * - In halves
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 12

A negative zero (code 8) is zero. The product of a query element and a key
element is formed exactly in quarters, as the signed product of their values
in halves, so it lies in -144 to 144.

Block sums and scaling
~~~~~~~~~~~~~~~~~~~~~~

For each head, block 0 is elements 0 to 31 and block 1 is elements 32 to 63.
The block sum S is the exact signed sum of the block's 32 products in
quarters, so \|S\| <= 4,608, which is 14 bits with the sign.

An E8M0 scale code e stands for 2^(e - 127). Let eq be the query's scale of
the block and ek the key's. If either is 0xFF, the block contributes exactly
+0 and the beat that carries the 0xFF code is counted as a scale error. Else
the block value is S x 2^(eq + ek - 254) / 4, converted to FP32 exactly, since
S fits the 24-bit significand. If the biased exponent of the result would be
0 or less, the block value is +0. If it would be 255 or more, the block value
is the largest finite value with the sign of S (0x7F7FFFFF or 0xFF7FFFFF).
S = 0 gives +0.

FP32 operations
~~~~~~~~~~~~~~~

Every FP32 addition and multiplication computes the exact result, rounds it to
nearest with ties to even to a 24-bit significand with an unbounded exponent,
and then applies two rules to the rounded result r. If \|r\| >= 2^128 the
result is the largest finite value with the sign of r. If \|r\| < 2^-126 the
result is +0. An exact zero result is +0 as well. The operands are never
subnormal, infinite or NaN, because every value in the chain has passed
through these rules.

Head value, weight and score
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For head h the head value is ReLU(add(block 0, block 1)), where ReLU(x) is +0
for a negative x and x otherwise.

The weight is the BF16 value in ``s_axis_tuser[31:16]`` of the head's query
beat, widened to FP32 by appending 16 zero bits. A weight whose exponent field
is 0 (zero or subnormal, of either sign) is taken as +0. A weight whose
exponent field is 0xFF (infinity or NaN) is taken as +0, and the query beat is
counted as a weight error. The weighted head is w_h = mul(head value, weight).

The score is add(add(w0, w1), add(w2, w3)).

Score key
~~~~~~~~~

Scores are stored and compared as 32-bit keys whose unsigned order is the
numeric order of the scores. If the sign bit of the score is 0, the key is the
score's bits with bit 31 set. Otherwise the key is the bitwise inverse of the
score's bits. A score of +0 gives 0x80000000, and -0 never occurs.

Selection and index stream
--------------------------

N is the number of keys of the segment. If k >= N, every index 0 to N - 1 is
emitted. Otherwise let T be the k-th largest key, counting duplicates. The
emitted indices are every index whose key is greater than T, and the first
(k minus the number of keys greater than T) indices whose key equals T, in
token order. Exactly min(k, N) indices are emitted, in increasing token order.

.. list-table:: Index beat
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Content
   * - ``m_axis_tdata[16f+15:16f]``
     - field f = 0 to 3, the index zero-extended from 13 bits, lowest token in
       field 0
   * - ``m_axis_tkeep``
     - 8'hFF on every beat but the last, and on the last beat two bits set
       for each valid field, from bit 0 up
   * - ``m_axis_tlast``
     - 1 on the last beat of the request

Unused fields of the last beat are zero. A beat is taken at a rising edge
where ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high it stays high, with the beat unchanged, until the
beat is taken, except across a core reset. ``m_axis_tready`` may change in any
cycle, and the slice takes the handshake into account in the same cycle.

Throughput
~~~~~~~~~~

For N = 8,192 and k = 2,048, the handshake of the index beat with
``m_axis_tlast`` comes at most 12,000 ``clk`` cycles after the handshake of
the last key beat, with ``m_axis_tready`` held high. The design plans about
8,550. With four score lanes the slice takes one key per cycle, and with two
or three lanes one key per two cycles.

Stream framing
--------------

Framing is decided on the beats taken at the port, in the order taken.

A beat with ``s_axis_tuser[32]`` = 0 while a query beat is expected is
discarded and counted as a frame error. A query beat with ``s_axis_tlast`` = 1
is used, and the ``s_axis_tlast`` is ignored and counted as a frame error. In
the key phase ``s_axis_tuser[32]`` is ignored by the datapath, but a key beat
with ``s_axis_tuser[32]`` = 1 is counted as a frame error.

The segment ends on the LENGTH-th key or on the key with ``s_axis_tlast``,
whichever comes first, and N is the number of keys taken. A segment that ends
on ``s_axis_tlast`` before the LENGTH-th key is an early-last event. If the
LENGTH-th key has no ``s_axis_tlast``, every following beat up to and
including the next one with ``s_axis_tlast`` is taken, discarded and counted
as a surplus beat, whatever its ``s_axis_tuser[32]``. The next request begins
with the beat after that.

A scale error is counted once for each query or key beat of a request that
carries a 0xFF code in ``s_axis_tuser[15:0]``, even if both codes are 0xFF.
A weight error is counted once for each query beat whose weight is infinite or
NaN. Discarded beats, before a query or after the segment, count only as frame
errors or surplus beats.

Port readiness
~~~~~~~~~~~~~~

``s_axis_tready`` is low in the cases of the table.

.. list-table:: Port closed
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Until
   * - core reset, from at most 6 ``clk`` cycles after ``rst_n`` falls
     - the reset ends and the two cases below are over
   * - bank clear after every core reset and every BIST run
     - 64 cycles have passed
   * - no configuration after a core reset
     - the K and LENGTH values have arrived from APB
   * - BIST pending or running, once the framing is between requests
     - the run and the bank clear are over
   * - skid buffer full
     - a beat leaves the buffer

A request already begun is always completed before a BIST run, since the port
closes only between requests. A surplus lies between requests, so a BIST run
may start during it, and its remaining beats are discarded after the run. In
every other case the skid buffer may take up
to two beats while a previous request is still selecting, and they wait in the
buffer. A beat taken in the cycles
between ``rst_n`` falling and ``s_axis_tready`` falling is lost with the rest
of the core's state.

APB registers
-------------

The APB port follows APB3. Every access completes in its first access phase,
with ``apb_pready`` high, except while the APB side is in reset, when
``apb_pready`` is low and no access completes. Addresses are byte addresses of
32-bit registers, and reads of unused bits return 0. An access to an address
that is not in the table, including one that is not word aligned, returns
``apb_pslverr`` with read data 0 and changes nothing. A write to a read-only
register returns ``apb_pslverr`` and changes nothing.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - K
     - RW
     - 2048
     - [13:0] k, legal 1 to 8,192
   * - 0x004
     - LENGTH
     - RW
     - 8192
     - [13:0] LENGTH, legal 1 to 8,192
   * - 0x008
     - STATUS
     - RO
     -
     - [0] idle, [1] config_pending, [2] bist_running, [3] score_valid,
       [4] core_ready, [5] flag_any
   * - 0x00C
     - FLAGS
     - RW1C
     - 0
     - sticky [0] early_last, [1] surplus, [2] scale_error, [3] weight_error,
       [4] frame_error
   * - 0x010
     - LAST_LENGTH
     - RO
     - 0
     - [13:0] N of the last completed request, [16] that request ended early
       on ``s_axis_tlast``
   * - 0x014
     - REQUEST_COUNT
     - RO
     - 0
     - [15:0] completed requests, wraps
   * - 0x018
     - SURPLUS_COUNT
     - RO
     - 0
     - [15:0] discarded surplus beats, saturates at 0xFFFF
   * - 0x01C
     - ERROR_COUNT
     - RO
     - 0
     - [7:0] scale errors, [15:8] weight errors, [23:16] frame errors, each
       saturating at 0xFF
   * - 0x020
     - SCORE_INDEX
     - RW
     - 0
     - [12:0] token of the score window
   * - 0x024
     - SCORE_DATA
     - RO
     - 0
     - [31:0] stored key of token SCORE_INDEX
   * - 0x030
     - BIST_SUMMARY
     - RO
     - 0
     - [11:0] done per macro, [23:12] fail per macro, [24] results valid,
       [25] running
   * - 0x040 + 4m
     - BIST_ADDR_m, m = 0 to 11
     - RO
     - 0
     - [7:0] first failing address, [8] fail

A write of K or LENGTH whose 32-bit value is outside 1 to 8,192 returns
``apb_pslverr`` and changes nothing. A legal write is sent to the core as
described under configuration. A write of SCORE_INDEX takes bits 12:0 and
ignores the rest.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set while
   * - 0
     - idle
     - the core holds a configuration, no request is in progress or waiting
       in the skid buffer, and no BIST is pending or running
   * - 1
     - config_pending
     - the core does not yet hold the values that K and LENGTH read
   * - 2
     - bist_running
     - a BIST run is in progress
   * - 3
     - score_valid
     - set from the completion of a fetch to the next SCORE_INDEX write or
       APB reset. A later request does not change SCORE_DATA.
   * - 4
     - core_ready
     - the core is out of reset and holds a configuration
   * - 5
     - flag_any
     - any FLAGS bit is set

A request is completed, and counted in REQUEST_COUNT, LAST_LENGTH and
FLAGS.early_last, at the handshake of its index beat with ``m_axis_tlast``.
The other events of a beat count when the framing takes the beat from the
skid buffer. Flags and counts reach APB as held data qualified by a
synchronized flag, so each shows its event within 16 ``pclk`` cycles. For a
beat that waited in the skid buffer, the event is the framing taking it, once
the request before it has completed and its bank clear is over. A write of 1
to a FLAGS bit clears it, and a write of 0 leaves it. Counters are cleared
only by an APB reset. STATUS.flag_any is the OR of the five FLAGS bits, with
no delay of its own. It falls with the write that clears the last set bit,
and reads 0 after an APB reset.

Configuration
-------------

The core holds a copy of K and LENGTH. After a legal write the APB side sends
both values to the core by a request and acknowledge handshake. A transfer
also starts after every APB reset, with the reset values, and after every core
reset, when the core asks for the values it has lost, so the core always ends
up with what APB reads. STATUS.config_pending is high from the write, or the
reset, until the core holds the values.

k and LENGTH are sampled at the port handshake of a request's first query
beat. The values are those that the core holds in that cycle, and they travel
with the beat through the skid buffer and stay with the request to its end. A
write reaches the core within 3 ``pclk`` cycles plus 4 ``clk`` cycles after its
access phase, when no transfer is in flight. A write made while a transfer is
in flight is carried by the next transfer, and reaches the core within twice
that bound. A request whose first query beat is taken after the bound uses the
new value, and one taken within it may use either. The core takes k and LENGTH
together, so a request never sees half of one value. Software that needs a
definite value waits for STATUS.config_pending to read 0 before it sends the
query.

Score window
------------

Every key of the last completed request can be read through APB. A write of
SCORE_INDEX clears STATUS.score_valid and starts a fetch of that token's key.
The fetch is served only while the slice is idle, that is with no request in
progress or waiting, no bank clear and no BIST. SCORE_DATA then takes the key
and STATUS.score_valid is set. While the slice is idle this takes at most 8
``pclk`` cycles from the write. SCORE_DATA keeps its previous value until the
fetch completes.

For tokens below N of the last completed request the key is the stored score
key. The unused fields of the last word of a segment read 0, and for other
tokens at or above N the value is not specified. After a BIST run every key
reads 0x00000000 until the next request completes, because the March test
leaves every word at zero. After a core reset the keys are not specified until
the next request completes.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of
``tck``. ``tap_tdo`` changes on the falling edge of ``tck``, and
``tap_tdo_en`` is high in Shift-DR and Shift-IR, from the same falling edge.
While ``tap_tdo_en`` is low the value of ``tap_tdo`` is not specified. The
instruction register captures 4'b0001, and after Test-Logic-Reset it holds
IDCODE. Registers shift bit 0 first.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 14 16 10 60

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - the revision's IDCODE, given under Revisions
   * - 4'b1000
     - BIST_START
     - 1
     - Capture-DR loads the level of the BIST request. Update-DR with 1
       raises the request if none is pending, and with 0 does nothing.
       Test-Logic-Reset, reached by ``trst_n`` or by ``tap_tms``, sets the
       request to 0.
   * - 4'b1001
     - BIST_RESULT
     - 120
     - Capture-DR loads the held results, macro m in bits [10m+9:10m]
   * - 4'b1111 and every other code
     - BYPASS
     - 1
     - captures 0

The BIST request stays high until the core has completed a run for it, so
BIST_START captures 1 while a run is pending or in progress and 0 once it has
finished.

Memory BIST
-----------

A run tests all 12 macros at the core clock. Every macro runs March C- with
all-zero and all-one words: up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0). The eight score macros run it in parallel over 256
words, in 2,560 ``clk`` cycles. The four histogram banks run it in parallel
over 64 words, writing on the write port with every mask bit set and reading
on the read port, in 640 cycles.

The banks then run four masked-write elements, one for each 16-bit field of
the word, in the order f = 0, 1, 2, 3. For every word in ascending order, the
element for field f writes ones through the mask of field f alone, reads the
word and expects ones in field f and zeros in the other three fields, and
then writes zeros through the mask of field f. The four elements take
4 x 3 x 64 = 768 cycles, so the banks are done after 1,408 cycles and the run
time is still set by the score macros' 2,560. A run leaves every word of a
fault-free macro at zero.

A run starts when the BIST request reaches the core and the slice is idle. It
takes at least 2,560 ``clk`` cycles and is followed by the 64-cycle bank
clear, after which ``s_axis_tready`` may rise. A complete run sets
BIST_SUMMARY.results_valid.

Each macro reports the address of its first read that mismatched, which for
the following faults is:

.. list-table:: First failing address
   :header-rows: 1
   :widths: 36 64

   * - Fault
     - First failing read
   * - cell stuck at 1
     - the read of 0 in up(r0, w1), at the stuck word
   * - cell stuck at 0
     - the read of 1 in up(r1, w0), at the stuck word
   * - bank write mask pin of field g stuck at 1
     - address 0 in the masked-write element of field 0, or of field 1 when
       g = 0, because a write through another field's mask also sets the
       pin's bit
   * - bank write mask pin stuck at 0
     - address 0 in March C-, in up(r0, w1) if the blocked bit holds 1 and
       otherwise in up(r1, w0), because the bit is never written

A bank failure at address 0 does not tell a mask pin from a cell of word 0.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 16 34 50

   * - m
     - Instance
     - Failing address
   * - 0 to 7
     - score buffer ``u_bank[0..7]``
     - word address, 8 bits
   * - 8 to 11
     - histogram banks ``u_hist[0..3]``
     - read port address, 6 bits zero-extended

.. list-table:: Result of macro m
   :header-rows: 1
   :widths: 30 30 40

   * - BIST_RESULT bits
     - APB
     - Content
   * - 10m
     - BIST_SUMMARY[m]
     - done
   * - 10m + 1
     - BIST_SUMMARY[12 + m], BIST_ADDR_m[8]
     - fail
   * - 10m + 9 to 10m + 2
     - BIST_ADDR_m[7:0]
     - address of the first read that mismatched, 0 without a failure

The results are held until the next run starts or the core is reset. A core
reset clears them.

Scan mode
---------

``scan_mode`` and ``scan_en`` are raised only for a scan test, which holds
``scan_mode`` high throughout. With ``scan_mode`` high, every flop except the
TAP controller, its instruction register and its BIST request flop lies on one
of the 24 chains from ``scan_in[k]`` to ``scan_out[k]``, the synchronized
resets are held inactive, and every macro is held disabled. ``scan_en`` high
shifts the chains, and ``scan_en`` low captures. The chains and the test
procedure are given in the "Bonobo-IDX integration notes" (Scan test).

Each memory wrapper has a 16-bit observation register on the chains. With
``scan_mode`` high it captures, at every ``clk`` edge, XOR groups of the
inputs that the wrapper gives its macro and of its BIST compare, and it takes
the macro's place as the source of the wrapper's read data, so the logic
behind a macro sees loaded values and not a constant. Read bit b of a score
macro comes from register bit b mod 16, and bit j of field k of a bank word
from register bit (j + 4k) mod 16. The groups are given in the "Bonobo-IDX
specification" (Test, Memory shadow). With ``scan_mode`` low the register is
not clocked and the read data is the macro's.

A scan test leaves pattern data in the flops, so every reset must be applied
after it before functional operation.

Resets
------

Each reset is asynchronous in assertion and is synchronized in its own domain
before it takes effect. The clocks of the domain must run while ``rst_n`` or
``presetn`` is low. No port accepts a transfer while the logic behind it is in
reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every core control register returns to idle: stream framing, skid
       buffer, score pipeline valid bits, sequencer, output register
       (``m_axis_tvalid`` low), BIST engine (results cleared, acknowledge
       low) and the core's copy of the configuration (invalid). An index
       stream in progress stops without ``m_axis_tlast``. After the reset the
       banks are cleared (64 cycles) and the configuration is requested from
       APB, and ``s_axis_tready`` rises when both are done. APB flags,
       counters, K, LENGTH and SCORE_DATA are kept, and so is every count
       still on its way to APB. A completion counts once its ``m_axis_tlast``
       beat is taken, even if the bank clear is still running. A beat's
       events count once the framing has taken it from the skid buffer.
       Beats still in the buffer when the reset takes effect are lost with
       their events, and whether a beat taken after ``rst_n`` falls counts
       its events is free.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``presetn`` takes effect within 6 ``pclk`` cycles of its fall. An
       access that completes before then is undone by the reset, and later
       ones wait with ``apb_pready`` low until the reset is over. APB
       registers return to their reset values, and flags and counters are
       cleared, together with the counts still on their way from the core,
       so ``clk`` must run as well. No event before ``presetn`` rises
       counts, and every event more than 6 ``clk`` cycles after the rise
       does. The reset values of K and LENGTH are then sent to the core. A
       request in progress is not affected, and keeps the values it
       sampled. A score window fetch in flight is dropped, and
       STATUS.score_valid reads 0 until the next fetch completes. The BIST
       registers show the core's held results again within 16 ``pclk``
       cycles.
   * - ``trst_n``
     - 1 ``tck`` cycle, or any time with ``tck`` stopped
     - The TAP controller goes to Test-Logic-Reset, the instruction register
       to IDCODE, the BIST request to 0 and ``tap_tdo_en`` low, all
       asynchronously. A BIST run in progress completes, and its results
       stay readable. A run that has not started within 3 ``clk`` cycles of
       ``trst_n`` falling is withdrawn.

``trst_n`` must be low at power-up, since the TAP flops are otherwise
undefined and the BIST request flop could start a run in normal operation.
The 16 ``clk`` cycles of ``rst_n`` cover the core's synchronizer and reset
pipeline with margin. The 4 ``pclk`` cycles of ``presetn`` also let the core
side of every APB handshake see the APB request fall and return to idle, which
takes about 4 ``clk`` cycles, before the APB side starts again.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one register,
memory or handshake. "Free" means that either order can occur and the bench
must accept both.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APB write of K or LENGTH against the handshake of a first query beat
     - The request uses the new value if its handshake comes after the bound
       above, and either value within it (free). The core takes k and LENGTH
       as a pair.
   * - Writes of K and then LENGTH against a first query beat
     - The request sees the old pair, the new K with the old LENGTH, or the
       new pair, according to which transfers have arrived (free).
   * - APB write of K or LENGTH during a core reset
     - The write completes on APB and the value is sent after the reset, so
       the core starts with it.
   * - SCORE_INDEX write while a fetch is in flight
     - The last written index wins. STATUS.score_valid stays low until its
       key is in SCORE_DATA, at most 16 ``pclk`` cycles after the last write
       while the slice is idle. The earlier fetch's key is never shown.
   * - Score window fetch against a request
     - The fetch waits while a request is in progress or waiting, and is
       served when the slice is idle again. It returns the key of the last
       completed request. A first query beat taken while the fetch is being
       served is not delayed, and does not change the fetched key.
   * - Score window fetch against a BIST run
     - A fetch being served completes before BIST takes the macros. A fetch
       requested while BIST is pending or running is served after the run and
       the bank clear, and returns 0x00000000. So is a fetch that still waits
       behind a request when the BIST request reaches the core. For a
       SCORE_INDEX write near the Update-DR of BIST_START either outcome can
       occur (free).
   * - Score window fetch against a core reset
     - The fetch is served after the core is idle again, and its key is not
       specified.
   * - BIST request against a request
     - A request whose first query beat has been taken completes first,
       including any beats already in the skid buffer. Once the BIST request
       reaches the core, the port takes no first query beat until the run and
       the bank clear are over. The request crosses from ``tck``, so for a
       first query beat taken near the Update-DR of BIST_START the order is
       free. No beat is lost.
   * - BIST_START with 1 while a run is pending or running
     - Nothing happens, and one run serves the pending request.
   * - TAP reset against a running BIST
     - The run completes and its results stay readable. A BIST_START issued
       after the TAP reset, while the run is still going, is answered by that
       run.
   * - Core reset against a pending or running BIST
     - A running test stops, and its results are cleared. A BIST request
       still high at the TAP after the reset starts a new run once the slice
       is idle. This includes a request whose run had completed but whose
       acknowledge the TAP had not yet seen.
   * - APB reset against BIST
     - No effect on the run. BIST_SUMMARY and BIST_ADDR_m read 0 until the
       held results are copied again.
   * - Write of 1 to a FLAGS bit in the cycle of a new event of that bit
     - The event wins and the bit stays set.
   * - Counter at its limit
     - REQUEST_COUNT wraps to 0. SURPLUS_COUNT and each field of ERROR_COUNT
       stay at their maximum.
   * - Surplus beats against the next request
     - Every beat up to and including the next ``s_axis_tlast`` belongs to
       the surplus, even a beat with ``s_axis_tuser[32]`` = 1. The next
       request begins with the following beat.
   * - Core reset during an index stream
     - ``m_axis_tvalid`` falls and the request is lost without
       ``m_axis_tlast``. It is not counted as completed.
   * - APB access during an APB reset
     - An access that completes within 6 ``pclk`` cycles of the fall of
       ``presetn`` is undone by the reset. A later one waits with
       ``apb_pready`` low until the reset is over, and then takes effect.
   * - TAP access during a core reset
     - The TAP works. BIST_RESULT captures zeros, and a BIST_START waits for
       the core.

Test vectors
------------

``python3 model/bonobo_idx_model.py vectors tests/cases`` writes one request
of 4 query beats and 512 keys with LENGTH = 512 and k = 100. The operands
cover every E2M1 code in both signs, products of 144 in magnitude, block sums
of 4,608 in magnitude, block values at the flush and saturation edges, 0xFF
scale codes on key blocks, negative weights, a weight taken as +0, ties to
even in the additions and the multiplication, exact cancellation, and three
groups of equal keys around the 100th position. Four keys give weighted
heads 0 and 1 whose sum carries out of its binade and rounds up only for a
set bit three or more places below the round bit, two with each head the
larger, while heads 2 and 3 weigh in at zero, so that the score is that sum.
The generator checks that each of these occurs. ``python3 model/bonobo_idx_model.py selftest`` checks
the FP32 rounding against exact fractions.

.. list-table:: Vector files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content, one item a line in hex
   * - ``numerics_beats.hex``
     - 80 digits a beat, {30'b0, tlast, tuser[32:0], tdata[255:0]}
   * - ``numerics_keys.hex``
     - 8 digits, the expected key of each token in token order
   * - ``numerics_indices.hex``
     - 4 digits, the expected indices in output order
   * - ``numerics_config.hex``
     - 4 digits, k on the first line and LENGTH on the second

Revisions
---------

Revision 3 is the one that this document specifies. Revision 1 is release
1.0. Revision 2, in releases 1.1 and 1.2, was made as an ECO on the release
1.0 layout and adds STATUS.flag_any. Revision 3 is built again from RTL on the
same floorplan. It has STATUS.flag_any in its RTL, adds the banks'
masked-write elements to the memory BIST, and takes the read data of every
macro from its wrapper's observation register in scan mode. The version field
of the IDCODE, bits 31:28, holds the revision number, and the part number and
manufacturer fields are the same in all three. Every other port, register and
timing, the BIST run time included, is the same in all three revisions.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 10 26 16 14 18 16

   * - Revision
     - Made as
     - IDCODE
     - STATUS bit 5
     - Bank BIST
     - Read data in scan mode
   * - 1
     - release 1.0
     - 32'h1B1D_0A5B
     - reserved, reads 0
     - March C-
     - 0
   * - 2
     - ECO on the release 1.0 layout, releases 1.1 and 1.2
     - 32'h2B1D_0A5B
     - flag_any
     - March C-
     - 0
   * - 3
     - new implementation from RTL on the same floorplan
     - 32'h3B1D_0A5B
     - flag_any
     - March C- and four masked-write elements
     - observation register
