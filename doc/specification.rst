Bonobo-IDX specification
========================

Design
------

Bonobo-IDX is one token-selection slice of the attention cluster of an LLM
inference accelerator. The chip has 32 slices in a row on a shared bus, and
each slice serves one decode request at a time over a context segment of up to
8,192 tokens. A request is a query of four indexer heads followed by one key
per beat. The slice scores every key against the query, keeps the segment's
scores in SRAM, finds the k-th largest score by a radix search over the score
bytes, and returns the indices of the surviving tokens in token order. Merging
the segments of several slices happens outside the block.

The block is built in ASAP7 and signed off at 1.0 GHz at the SS corner (0.63 V,
100 C). It is one level, ``bonobo_idx``, implemented flat. At about 50,000
cells and 12 macros a flat run fits the machine, and a partition would add
views, budgets and a flat-timing step without relieving either of the two
one-cycle loops described below. Synthesis keeps the module hierarchy so that
placement can be guided by module.

What is seen at the ports and registers, including the bit-exact numerics, is
specified in the "Bonobo-IDX interface specification". The reference model
``model/bonobo_idx_model.py`` implements the same rules and generates the
numerics vectors in ``tests/cases/``.

Data flow and units
-------------------

A query beat carries one head of 64 E2M1 elements with two E8M0 block scales
and a BF16 head weight. The stream input unit captures the four query beats
and then fans every key beat out to the score lanes. Each lane forms the 64
products of its head, sums each 32-element block exactly, scales the two block
sums, adds them in FP32, applies ReLU and multiplies by the head weight. The
head sum adds the four weighted heads as (h0 + h1) + (h2 + h3) and turns the
score into an order-preserving 32-bit key. The key goes to the score buffer,
and its top byte updates a histogram. After the last key the radix search
finds the threshold key, and the compactor emits the surviving indices.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 20 38 13 15

   * - Unit
     - Module
     - Function
     - First estimate
     - Plan
   * - Stream input
     - ``stream_in``
     - skid buffer, beat decode and framing, query capture, per-lane key copies
     - 4,000
     - 3,286
   * - Score lanes
     - ``score_lane`` (``SCORE_LANES`` copies)
     - one head a cycle: 64 FP4 products, two block sums, block scaling,
       block add in FP32, ReLU, head weight
     - 7,500 a lane
     - 12,927 and 13,005
   * - Head sum
     - ``head_sum``
     - FP32 sum of the four weighted heads, score key
     - 2,500
     - 6,369
   * - Score buffer
     - ``score_buffer``
     - packing of four keys a word, eight ``sram_256x128`` wrappers, read
       multiplexer, X-bounding in scan
     - 1,500
     - 5,117
   * - Radix search
     - ``radix_select``
     - four histogram update pipelines with same-bucket forwarding, four
       ``regfile_64x64`` wrappers, bucket search, pass control
     - 3,000
     - 5,805
   * - Compactor
     - ``compactor``
     - threshold and tie selection, four-way prefix count, output packing
     - 1,500
     - 2,403
   * - Sequencer
     - ``seq_ctrl``
     - request state machine: query, keys, passes, compaction, bank clear,
       score window and BIST arbitration
     - 500
     - 971
   * - Control
     - ``apb_regs``, ``cdc_handshake``, ``sync_cell``, ``reset_sync``
     - APB registers, score window, configuration and status crossings,
       resets
     - 2,000
     - 2,957
   * - Memory BIST
     - ``mbist_ctrl``
     - March C- on all 12 macros, per-macro results
     - 3,000
     - 943
   * - TAP
     - ``tap_ctrl``
     - IEEE 1149.1 controller, IDCODE, BYPASS, BIST instructions
     - 500
     - 858
   * - Clock gates
     - ``clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``, 8 in the stream input and one in
       each macro wrapper
     - 500
     - 20, counted in their units
   * - Top level
     - ``bonobo_idx``
     - buffers and inverters between the units
     -
     - 25
   * - Total
     -
     -
     - 34,000 at two lanes
     - 54,666

``SCORE_LANES`` is the sizing parameter. Four lanes give one token per cycle
and were planned first. Two or three lanes share the heads and take one token
per two cycles, which is allowed if the first synthesis runs over. The value
was set once the first synthesis had been counted, to the one whose count of
standard cells comes nearest 50,000. The first synthesis, at four lanes,
counted 78,659 cells, and the same netlist at two lanes 54,760 (both with the
12 macros and the clock gates). ``SCORE_LANES`` is therefore 2, the lowest
setting that the requirements allow. Three lanes would still need two passes
over the four heads, so they run no faster than two and leave one lane idle.
The RTL supports 2 and 4 only.

The plan column is the block's cell budget. It is the count of standard cells
per unit in the synthesized netlist of the frozen RTL (commit ``74cacbb``),
from ``make synth`` in the release run, whose netlist equals those of the
clean rebuild and the third layout but for source paths, and the 12 macros
come on top. The requirements estimate about 50,000 cells, and the plan is 9%
above that. The first estimate was made before the RTL, and at two lanes it
comes to 34,000. No function was added to reach the plan and none was removed
to meet the estimate. The units that grew did so for the following reasons,
read from the RTL and the cell counts of each module.

.. list-table:: Units above the first estimate
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Cause
   * - Score lanes
     - Each lane holds two block sum units (``block_dot``) of about 4,450
       cells. Each forms its 32 products as 9-bit one's-complement rows,
       reduces them through four levels of 14-bit 4:2 compressors with about
       1,050 XOR and XNOR cells, keeps the eight partial-sum rows between the
       second and third level as registers of their own, and normalizes the
       sum with a leading-zero count and a shifter. The lane's FP32 adder
       takes 1,923 cells and its BF16 weight multiplier 1,435. Sharing four
       heads over two lanes adds 665 cells of head-select multiplexers, with
       the select's eight-stage delay line, to each lane. A lane holds 719
       flops.
   * - Head sum
     - Its three FP32 adders (``fp32_add``) take 1,923 cells each, 5,769 in
       all, against 2,500 for the whole unit in the estimate. An adder is a
       four-stage pipeline of 199 flops with a 50-bit alignment shifter, a
       28-bit add, a leading-zero count with its normalizing shifter and
       rounding to nearest even. At two lanes the unit also holds the first
       two heads of each token for a cycle (64 flops).
   * - Score buffer
     - The 128-bit datapath is repeated at each of the eight macros. Each
       wrapper (``sram_256x128``, 421 cells) multiplexes the BIST data and
       address onto the macro's 136 write data and address pins, forces the
       128 read bits to 0 in scan and compares the read word with all zeros
       or all ones for BIST. The unit itself (1,749 cells) holds the 128-bit
       packing register, the 128-bit read register and the eight-way read
       merge.
   * - Radix search
     - The unit holds 1,039 flops. Each of the four update pipelines keeps
       the 56-bit bank word, its bucket over four stages and three 14-bit
       counts for forwarding (about 140 flops). The bucket search adds the
       four banks' counts of four buckets in pipelined stages with 21 adders
       of 14 bits and holds the sums, prefixes and levels (about 400 flops).
       Each bank wrapper (``regfile_64x64``, 237 cells) adds the BIST
       multiplexers on the 64-bit write data, the mask and both addresses,
       the scan forcing of the read word and the BIST compare.
   * - Compactor
     - The unit holds 392 flops, among them the eight-entry queue of index
       groups (128 flops) and the 64-bit output register. Each of the four
       lanes compares its 32-bit key with the threshold for greater and for
       equal, and the output packing places up to four 13-bit indices behind
       up to three held over from the last beat.
   * - Sequencer
     - Besides the state machine it holds the request's k, last token, total
       and word counters and the score window's 32-bit key, selected from the
       128-bit read word (130 flops).
   * - Control
     - The unit keeps a 120-bit copy of the BIST results for APB, the event
       counts on both sides of their crossing (the core's pending counts and
       their held snapshot), the score window's index and key, and the
       configuration handshake's holding and destination registers. Its read
       multiplexer selects among 23 registers. The unit holds 571 flops.
   * - TAP
     - The 120-bit BIST_RESULT and 32-bit IDCODE shift registers take most
       of its 169 flops.

Revision 3 adds the memory shadow logic of the Test section. Its synthesis
at commit ``5cdc472`` counts 58,192 cells, 3,514 or 6.4% more than revision
2's 54,678, and 7,490 um2 of standard cells by the project's utilization
script, for 53.33% of the kept core. A score wrapper grows from 421 to
722 cells, of which 180 form the input select, 349 the read select with the
compare reductions and 191 the observation register with its XOR trees
over 155 inputs. A bank wrapper grows from 237 to 447 cells. The plan
expected 1,600 to 2,000 cells. The difference is the read select, whose
multiplexer takes an AND-OR cell and an inverter where the former bound took
one AND gate, and the compare reductions, which now stop at 16 bits. The
bank BIST adds 19 flops for its field and expected-value registers.

The memory BIST is below its estimate because each macro's compare sits in
its wrapper and counts in the score buffer or the radix search. The stream
input is below because two lanes need two key copies, not four, and because
the query registers and key copies are held inverted, which removed their
output inverters.

Only control state (valid bits, state machines, counters, configuration) is
reset. Datapath registers have no reset and are qualified by the valid bits,
which keeps about 8,000 reset gates out of the count.

Memories
--------

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 28 22 24

   * - Instance
     - Macro
     - Organization
     - Mapping
   * - ``u_score_buffer.u_bank[0..7]``
     - ``fakeram_256x128``, 16.72 by 84.00 um
     - 256 words of four 32-bit keys
     - token t in macro t[12:10], word t[9:2], field t[1:0]
   * - ``u_radix.u_hist[0..3]``
     - ``fakeregfile_64x64``, 8.36 by 28.00 um, one read and one write port
     - 64 words of four 16-bit counts
     - lane t mod 4, word bucket[7:2], field bucket[1:0], 14-bit count

Every macro sits behind a wrapper (``sram_256x128``, ``regfile_64x64``) that
holds its clock gate, the BIST multiplexers, the BIST compare and, from
revision 3, the scan-mode observation register and read data source described
under Test. The project
keeps its own behavioral model of each macro, since the kit's model of the
register file has different ports and its 256x128 model ORs its writes. Each
model can hold stuck cells chosen by plusargs, one at 0 or 1 in a named
macro, or one in every macro with a second stuck at 1 in each odd-numbered
one, which is how the testbench injects BIST faults on every netlist. Both macros have only a typical
Liberty view, so their paths carry a 10% derate, and every figure that rests on
them is an estimate.

A histogram count reaches at most 8,192, which needs 14 bits of the 16-bit
field. A block sum reaches at most 32 x 144 = 4,608 in magnitude, which needs
14 bits with the sign.

Selection
---------

Pass 0 runs while the keys arrive. The top byte of each key updates the
histogram of bank t mod 4, and the keys are written to the score buffer one
word every four tokens. The last word of a segment whose length is not a
multiple of four is written with key 0 in its unused fields, and every later
pass masks the fields at and above the segment length.

After each pass the bucket search reads the 64 words of the four banks at one
address per cycle, adds the four banks' counts of each bucket, and scans from
bucket 255 down to the bucket that holds the k-th largest remaining key. It
writes zero back to every word that it reads, so the banks are clear for the
next pass. Passes 1 to 3 read the score buffer at one word (four keys) per
cycle, keep the keys whose upper bytes equal the prefix found so far, and
histogram the next byte, each lane into its own bank. After pass 3 the
threshold key T and the count of keys above it are exact.

The compaction pass reads the buffer once more. It emits every index whose key
is above T, and the first k minus that count of the indices whose key equals
T, in token order, four to a beat. A request with k at or above the segment
length skips the search. Its banks are cleared by the same read-and-zero sweep
while the compaction runs, so that every request leaves the banks at zero.

Two loops close in one cycle by design. In the histogram, a read of a bucket
word that the previous update is still writing takes the forwarded count
instead (bucket compare, select, 14-bit increment). In the compactor, the
output pointer advances by the prefix count of the four selected lanes
(four-way prefix count and add). Each holds about 800 ps of logic. Both are
kept free of test points, and their scan flops and forwarding multiplexers are
in the first timing runs.

Cycle budget
~~~~~~~~~~~~

The requirement is 12,000 cycles for 8,192 tokens and k = 2,048, counted from
the handshake of the last key beat to the handshake of the index beat with
``m_axis_tlast``, with ``m_axis_tready`` held high.

.. list-table:: Cycle budget for N = 8,192 and k = 2,048
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Count
     - Cycles
   * - score pipeline drain after the last key
     - 1
     - 20
   * - bucket search (64 reads and about 8 cycles of pipeline)
     - 4
     - 4 x 72 = 288
   * - passes 1 to 3 and compaction (8,192 / 4 reads and 10 cycles of fill)
     - 4
     - 4 x 2,058 = 8,232
   * - output drain
     - 1
     - 10
   * - Total
     -
     - about 8,550

The compactor reads four keys per cycle and emits at most four indices per
cycle, which is one index beat, so the index stream is never the bottleneck.
The testbench prints ``FIGURE select_cycles N`` in every run of 8,192 tokens
with k = 2,048 and in no other run. Its score sets include one in which most
ReLU outputs are zero, so that every pass updates one bucket on every lane in
every cycle.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 14 14 54

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - datapath, macros, sequencer, BIST
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - APB registers
   * - ``tap_clk``
     - ``tck``
     - 20 ns
     - TAP controller and its registers

The three clocks are mutually asynchronous in function. Setup uncertainty is
3% of the period and hold uncertainty 8 ps. Control state has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` and
``presetn`` each pass through a two-flop synchronizer of their own domain and
are then distributed as pipelined synchronous resets (``reset_sync``).
``presetn`` also passes a second one in the core domain, which clears the
core's side of the count snapshot, so a core reset alone keeps the counts
that are on their way to APB. In ``scan_mode`` the synchronized resets are
held inactive so that capture tests the logic.

The TAP controller, its instruction register, the TAP's BIST request flop and
the ``tap_tdo_en`` flop are cleared asynchronously by ``trst_n``
(``DFFASRHQNx1_ASAP7_75t_R``) as IEEE 1149.1 requires, so that a reset with
TCK stopped takes effect and no BIST can start from a power-up state. The
instruction register, the request and ``tap_tdo_en`` change on the falling
edge of TCK, and since ASAP7 has no falling-edge flop with an asynchronous
clear, they are clocked through an inverter on TCK. These flops are test
control, stay off the scan chains and are listed by the scan step. The rest of
the TAP domain resets synchronously from a synchronized ``trst_n``.

The crossings follow three patterns. The configuration crosses from APB to the
core by a request and acknowledge handshake, and the core samples it at the
port handshake of the first query beat of each request. Status, counts and
BIST results cross back as held data qualified by a synchronized flag. The
BIST start crosses from TCK to the core as a level request that the TAP side
holds until it sees the synchronized acknowledge. A reset of one side alone
then returns that side to idle without making a false request. The minimum
length of each reset and its effect alone are given in the interface
specification.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 16 20 34 30

   * - Mode
     - Core, APB, TCK periods
     - Held by case analysis
     - Purpose
   * - ``func``
     - 1, 10, 20 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0, BIST select = 0
     - normal operation
   * - ``bist``
     - 1, 10, 20 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0, BIST select = 1
     - March C- at speed
   * - ``scan_capture``
     - 1, 10, 20 ns
     - ``scan_mode`` = 1, ``scan_en`` = 0
     - at-speed capture, test points on
   * - ``scan_shift``
     - 10, 10, 10 ns
     - ``scan_mode`` = 1
     - shift at 100 MHz, ``scan_en`` timed

Each mode is closed at the SS and FF corners. In ``scan_shift`` the three
clocks come from one tester source and are timed as related clocks, so that
every lockup latch path is checked. The BIST select is the output of the BIST
engine's multiplexer select register. Its case analysis in ``func`` and
``bist`` is an exception with a written reason in the constraints. It is left
free, and so timed, in ``scan_capture``.

Test
----

Scan
~~~~

Full scan replaces every flop with a scan flop, except the TAP flops listed
above. The flops are stitched in placement order into 24 chains whose lengths
differ by at most 1%. Revision 3 has 7,603 scan flops, so a chain holds 316
or 317 and the spread allows 3 flops. A chain that passes from one clock domain to another
does so through a lockup latch (``DLLx1_ASAP7_75t_R``) clocked by the
launching domain. The chains start and end at the west edge, and none ends on
the first stage of a synchronizer. Shift runs at 100 MHz on all three clocks.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``clock_gate``, with the
test enable on ``scan_en``, so every gated flop shifts. Each macro's clock is
gated by its own access enable, which also keeps the macro power that the
Liberty views charge to real accesses.

Memory shadow
~~~~~~~~~~~~~

Scan cannot see through a macro, so each wrapper makes the logic in front of
and behind its macro observable and controllable in ``scan_mode``. This logic
is new in revision 3 and does not change function or BIST while ``scan_mode``
is low. The observation registers then hold their value, but their XOR trees
follow the macro inputs and so draw some power in function, which the power
figure of the sign-off workload includes.

Each wrapper has a 16-bit observation register, ``observation``, whose flops
capture XOR groups of every input that the wrapper gives its macro. These are
the address, write data and write mask pins and the enables before their
scan-mode gating. The input select and the read select of each wrapper are
modules of their own, so that synthesis keeps the macro input nets that the
groups tap and the read multiplexer that bounds the read data. Within one
module it folded each group's XOR through the BIST multiplexers, since the
group's even number of BIST write bit copies cancel, and the groups then
observed the functional inputs instead of the pins. The register has its own clock gate, enabled by
``scan_mode`` with the test enable on ``scan_en``, so in functional and BIST
operation it neither clocks nor toggles, while in scan it shifts and captures
on ``core_clk`` like any other flop. The twelve registers add 192 scan flops.
Their capture paths start at the BIST registers, whose clock leaves the tree
below the level of the observation gates, so the layout delays the gated
clock of score banks 0, 1, 2, 4 and 6 by one to four SLVT BUFx12 behind the
gate.

A net that reaches several macro pins of one wrapper would cancel in a group
that holds an even number of its pins. The grouping therefore gives every such
net an odd number of pins in at least one group, or taps it once at its stem.

.. list-table:: Observation groups
   :header-rows: 1
   :widths: 30 35 35

   * - Input
     - ``sram_256x128`` (138 pins)
     - ``regfile_64x64`` (142 pins)
   * - Write data bit
     - bit i to group i mod 16
     - bit j of field k to group (j + k) mod 16, so the four copies of a count
       bit land in four groups
   * - Write mask bit
     - none
     - bit j of field k to group (j + 4k + 2) mod 16, one pin of each field in
       every group
   * - Address bit
     - bit i to group i
     - read address bit i to group i, write address bit i to group 6 + i
   * - Enables
     - access request to group 8, write request to group 9
     - read request to group 12, write request to group 13
   * - BIST write bit, tapped at its stem
     - group 10
     - group 14
   * - Compare reductions
     - OR of slice m to group m, AND of slice m to group 8 + m
     - AND of field k to group k, OR of field k to group 8 + k

In ``scan_mode`` the read data comes from the observation register in place of
the macro. A multiplexer replaces the former AND gate, so the functional read
path keeps its depth. Each read bit takes one register bit, spread so that
neighbouring bits come from different register bits. In the score wrapper bit
b comes from register bit b mod 16. In the bank wrapper bit j of field k comes
from register bit (j + 4k) mod 16, so the four count fields of a word also
differ. The source is registered, so no combinational path runs from a
wrapper's read data back to its own inputs, although the histogram update
reads a count, adds one and writes it back to the same bank.

The BIST compare reduces the read word, an AND for expected ones and an OR for
expected zeros. A fault on one leg needs that bit alone to differ, which bits
sharing a register source cannot give. The compare is therefore built from
partial reductions over bits with distinct sources, 16-bit slices in the score
wrapper and the four fields in the bank, and each partial reduction joins an
observation group. A fault that the ATPG still cannot test in the compare, for
example on a leg of the final OR of the slice reductions, is a limit of the test
logic and counts as untested, not as redundant.

X-bounding
~~~~~~~~~~

In ``scan_mode`` the macros' enables are held off and their read data is
replaced by the observation register, so no macro output reaches a flop,
the BIST compare flops included. The ATPG of revision 2 reported the eight
score banks' ``bist_error`` flops able to capture an unknown, and the patterns
left them unobserved. No unknown reaches them. Synthesis had rebuilt each
compare from the raw macro outputs and moved the scan-mode bound into the
gate that also takes the expected value, which then reaches the flop's input
gate on two paths. In ``scan_mode`` the flop's next state is the check flag
and the expected value alone, which the solver proves, but the model's
three-valued pass takes a gate's inputs as independent and so marked it
unknown. In revision 3 the read select is a module of its own, the compare
reads the multiplexed data, and the ATPG observes those flops. Its model
proves or clears every point that its three-valued pass marks unknown, and
fails on any flop that can capture one. The synchronized
resets are held inactive, and the BIST select register is on a chain like any
other control flop.

Stuck-at coverage
~~~~~~~~~~~~~~~~~

The scan patterns aim at a stuck-at test coverage of at least 95% over the
whole block, counted on every input and output pin of every cell of the final
netlist. A production scan pattern set is usually accepted from 95% up, and the
chip's test program relies on this block's patterns and its memory BIST alone.
Test coverage counts detected faults against all faults less those proven
undetectable. The figure is measured on the final netlist of the handed-off
layout with the capture procedure of the integration notes, so the macros are
black boxes behind the scan-mode X-bounding and their pins count as untested by
scan.

Revision 2 reached 91.42% in release 1.2, and the memory shadow logic of
revision 3 is there to close the gap. Revision 3 is expected at 96.5% to
97.5%. What stays lost is the macro pins and macro clocks, which memory BIST
tests and scan does not credit, the macro side of each read multiplexer with
any buffer on those nets, the TAP's untestable faults while it is held in
reset during capture, and the open-clock faults of the lockup latches. The
ATPG step of ``make signoff`` fails when the test coverage is below 95%.

Test points
~~~~~~~~~~~

No test point is planned. If ATPG leaves hard-to-control cones, such as the
ReLU zero-detect behind a wide block sum, control points may be added by the
method of "Test Point Insertion Using Functional Flip-Flops to Drive Control
Points" (section 3). Each control point is driven by an existing functional
flop that is logically close to it (section 3.1), keeps the path inversion
parity and avoids illegal reconvergence (section 3.3), and is gated by a test
point enable that blocks it when low (section 3.2). Here that enable is
``scan_mode``, so every point is inert in functional mode and no flop is
added. Candidates are chosen as in "Double Filtration Test Point Selection
Strategy for LBIST" (abstract): first the points with the best coverage for
their area, then dropping those whose detected faults coincide with another
point's. Test points stay off the two one-cycle loops, and each one is timed in
``scan_capture``.

The ATPG of release 1.2 confirmed the decision. It reached 91.42% stuck-at
test coverage over the block, short of the 95% aim, but every unit without a
macro reached 99.5% to 100%, the head sum with its ReLU zero-detect at 100%,
and no random-resistant cone was left. The loss lies in the macro shadow,
29,960 faults seen only at macro inputs or between a macro and its
X-bounding, which control points do not reach. Revision 3 recovers them with
the memory shadow logic above, which observes the macro inputs and gives the
read data a scan-loaded source, and still plants no control point.

Memory BIST
~~~~~~~~~~~

The BIST engine runs March C- at 1.0 GHz with all-zero and all-one words:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). The eight
score macros run in parallel over 256 words, which takes 10 x 256 = 2,560
operation cycles. The four banks run in parallel over 64 words, with writes on
the write port and reads on the read port, which takes 640.

March C- writes whole words with the bank's write mask forced to ones, so a
mask pin stuck at 1 would pass it, and scan cannot see past the pin. The banks
therefore run four masked-write elements after March C-, one for each field f.
Each word, in ascending order, gets ones written through field f's mask alone,
then a read that expects ones in field f and zeros in the other three fields,
then zeros written through field f's mask. A mask pin stuck at 1 in any other
field writes ones into that field and fails the read, at address 0 of the first
element whose field differs from the pin's, the same address as a stuck cell
in word 0, from which only the failing element would tell it apart. A mask pin
stuck at 0 already fails March C-. The elements take 4 x 3 x 64 = 768
cycles, so the banks finish after 1,408 cycles, inside the score macros' 2,560,
and the BIST run time does not change. The compare of a bank takes the
expected value by field. Each macro
records a done flag, a fail flag and the address of its first mismatching
read. The run starts only while the slice is idle, holds ``s_axis_tready`` low,
and is followed by the 64-cycle bank clear. The results are readable from a
TAP data register and from APB.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register, since the block has no pads. It has IDCODE (selected after
Test-Logic-Reset), BYPASS, BIST_START and BIST_RESULT. ``tap_tms`` and
``tap_tdi`` feed the state machine and the shift registers directly, and
``tap_tdo`` changes on the falling edge of TCK from a flop at its pin.

Floorplan
---------

The outline is a 1.5:1 rectangle with the long edge south, sized for a
starting utilization of 52%. Utilization is the standard-cell area of the
synthesized netlist plus the macro area, over the core area.

.. list-table:: Core size
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - eight score macros, 8 x 16.72 x 84.00 um
     - 11,236 um2
   * - four banks, 4 x 8.36 x 28.00 um
     - 936 um2
   * - macros
     - 12,172 um2
   * - standard cells (estimate)
     - 6,000 to 7,500 um2
   * - core at 52%
     - 34,950 to 37,830 um2
   * - core, 1.5 x H by H
     - 229 by 153 to 238 by 159 um

The core is planned at about 230 by 155 um (35,650 um2), which the measured
cell area then confirms or corrects. The synthesis of the frozen RTL set it at
578 rows, 236.25 by 156.06 um (36,869 um2), inside a die of 240.57 by
160.38 um. Revision 3 keeps that outline, since the cluster's row of slices is
laid out with its abstract, and adds its memory shadow logic on it, so it
measures 53.33% and the floorplan check holds it to 53.4%.

::

                                 north
        +-------------------------------------------------------------+
        | [S0]  [S1] [S2]  [S3] [S4]  [S5] [S6]  [S7]   [H0][H1]      |
        |    14 um      14 um      14 um      14 um     [H2][H3]      |
        | read multiplexer and BIST compare at the channel mouths     |
   west |-------------------------------------------------------------|
   APB  | stream input, key copies,               | radix  | compactor|
   TAP  | score lanes 0..3, head sum              | search | out regs |
   scan +-------------------------------------------------------------+
          key stream pins, elements 0 to 63 in order     index stream
                                 south

The eight score macros stand along the north edge in four mirrored pairs
whose pins face a 14 um channel, so each pair with its channel is 47.4 um
wide and the row takes about 190 um. The four banks form a two-by-two block
of 16.7 by 56 um at the east end of the row, above the radix logic. The read
multiplexer and the BIST compare sit at the mouths of the channels. The
macro row is 84 um deep and leaves about 71 um of the core's height for the
logic.

The key stream pins run along the south edge in dimension order across the
score lanes, so that each key nibble reaches its products over a short
distance. The index stream pins lie at the south-east under the compactor.
The south edge carries 367 pins (292 for the key stream and 75 for the index
stream), about 0.63 um apart on average over 230 um. The west edge carries
the clock and reset, APB, TAP and scan ports, 141 pins. The team writes the
pin order, in the attention cluster's shared-bus order, and the flow places
the pins from it. The macros' 267 and 208 pins are on M4, and signals cross
over the macros on M5 to M7.

Power grid and IR drop
----------------------

Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5 and
M6, and a mesh on M8 and M9 that carries only power.

The supply is fed from bumps on one shared 50 um array in which VDD and VSS
alternate, so bumps of the same rail are about 71 um apart on the diagonal.
Sign-off is given only the points under each bump's footprint on M9. A core
of 230 by 155 um holds about 15 sites of the array, seven or eight for each
rail.

Static IR drop must stay within 3% of the supply at 1.25 times the power of
full-rate scoring with histogram updates, or of scan shift if that is higher.
Static drop is linear in current, so the limit at the workload's own power is
3% / 1.25 = 2.4%, or 15.1 mV at 0.63 V. The workload's window for power is
marked by ``FIGURE score_start_ns`` and ``FIGURE score_end_ns`` around the key
stream of the workload run. Each 256x128 macro is taken as 3.0 mW and each
bank as 1.5 mW, 30 mW together, on top of what the kit's views charge for the
gated accesses (about 3 mW over the twelve), which errs toward more drop. A
project script compares the power of a scan shift simulation with the
workload's, and the grid is designed for the higher of the two.

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - Budget
     - Measured by
   * - Core period
     - 1.0 ns, setup uncertainty 30 ps, 5% OCV, placed WNS within 50 ps
       before routing
     - sign-off, flow reports
   * - Stream ports
     - 450 ps on the key stream and 400 ps on the index stream, which
       leave 520 ps and 570 ps inside
     - sign-off port budgets in ``func``
   * - APB, TAP, scan ports
     - 5 ns, 10 ns, 4 ns
     - sign-off port budgets
   * - Size
     - 54,666 standard cells and 12 macros, planned per unit above (the
       requirements estimate about 50,000), within the size check, which
       plans 100,000 and allows 150,000
     - synthesis count
   * - Throughput
     - 12,000 cycles for 8,192 tokens and k = 2,048, with 8,550 planned
     - ``bench_max_select_cycles``
   * - SLVT share
     - at most 28% of cells
     - project script
   * - Utilization
     - 52% at the floorplan at RTL freeze, 53.4% at most for revision 3 on the kept outline
     - project script
   * - Chains
     - 24, spread at most 1%, lockup latch at each domain change
     - project script on the final netlist
   * - IR drop
     - 2.4% at the workload power
     - sign-off
   * - Layers
     - signals M1 to M7, power alone on M8 and M9
     - sign-off

The stream port margins are the 1.0 ns period less the external budget and
the 30 ps uncertainty. ``m_axis_tready`` drives the output register's load
enable and the compactor stall directly, so its 570 ps carry real logic.
