Bonobo-IDX integration notes
============================

Bonobo-IDX is one token-selection slice of the attention cluster, delivered as
a hard block of 240.57 by 160.38 um in ASAP7 with ``SCORE_LANES`` = 2 built
in. The cluster places 32 copies in a row on its shared stream bus along their
south edges. The behavior at the ports and registers is defined in the
"Bonobo-IDX interface specification", and the floorplan, clocking and power
grid in the "Bonobo-IDX specification".

Revisions
---------

Revision 2 is the one handed off. It was made as an ECO on the layout of
release 1.0, and differs from revision 1 only in STATUS bit 5 (``flag_any``)
and the IDCODE, as the "Bonobo-IDX interface specification" gives under
Revisions. The ECO added three logic cells and 24 hold buffers with fill,
moved no cell and left every port, pin, clock and macro where it was. Hold at
FF is +12.0 ps in revision 2 against +5.4 ps in revision 1. Both revisions
are signed off. The abstract of revision 2 is the same file as that of
revision 1, so the floorplan of the top does not change. The netlist, SPEF, timing models and GDS change and must
be taken from revision 2.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 15 25 30 30

   * - Revision
     - IDCODE
     - Built by
     - Views
   * - 1
     - 32'h1B1D_0A5B
     - ``make`` to ``build/bonobo_idx/final.odb``
     - ``build/bonobo_idx/views``
   * - 2
     - 32'h2B1D_0A5B
     - ``make eco1`` on that database, to ``build/eco1/final.odb``
     - ``build/eco1/views``

Instantiation
-------------

The netlist has no parameters and no supply ports. ``VDD`` and ``VSS`` are
connected in the layout through the M9 pins of the abstract.

.. code-block:: verilog

   bonobo_idx u_slice (
       // clocks and resets
       .clk           (core_clk),
       .rst_n         (core_rst_n),
       .pclk          (apb_clk),
       .presetn       (apb_rst_n),
       .tck           (jtag_tck),
       .trst_n        (jtag_trst_n),

       // key stream
       .s_axis_tdata  (key_tdata),       // [255:0]
       .s_axis_tuser  (key_tuser),       // [32:0]
       .s_axis_tvalid (key_tvalid),
       .s_axis_tlast  (key_tlast),
       .s_axis_tready (key_tready),

       // index stream
       .m_axis_tdata  (index_tdata),     // [63:0]
       .m_axis_tkeep  (index_tkeep),     // [7:0]
       .m_axis_tvalid (index_tvalid),
       .m_axis_tlast  (index_tlast),
       .m_axis_tready (index_tready),

       // apb
       .apb_psel      (apb_psel),
       .apb_penable   (apb_penable),
       .apb_pwrite    (apb_pwrite),
       .apb_paddr     (apb_paddr),       // [11:0]
       .apb_pwdata    (apb_pwdata),      // [31:0]
       .apb_prdata    (apb_prdata),      // [31:0]
       .apb_pready    (apb_pready),
       .apb_pslverr   (apb_pslverr),

       // tap
       .tap_tms       (jtag_tms),
       .tap_tdi       (jtag_tdi),
       .tap_tdo       (jtag_tdo),
       .tap_tdo_en    (jtag_tdo_en),

       // scan
       .scan_mode     (scan_mode),
       .scan_en       (scan_en),
       .scan_in       (scan_in),         // [23:0]
       .scan_out      (scan_out)         // [23:0]
   );

``scan_mode`` and ``scan_en`` must be low in functional operation and during
BIST.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 18 54

   * - Port
     - Clock
     - Frequency
     - Use
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz
     - datapath, macros, sequencer and BIST
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz
     - APB registers
   * - ``tck``
     - ``tap_clk``
     - up to 50 MHz
     - TAP, may be stopped outside test

The three clocks are asynchronous to each other, and every crossing between
them is inside the block. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps. In scan shift all three are driven at 100 MHz from one
tester source.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 22 66

   * - Port
     - Minimum low time
     - Conditions
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` runs during the reset. A two-flop synchronizer and a two-stage
       distribution pipeline put the core in reset within 6 cycles of the
       fall.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` runs during the reset. It passes the same synchronizer and
       pipeline in the APB domain.
   * - ``trst_n``
     - 1 ``tck`` cycle, or any time with ``tck`` stopped
     - Clears the TAP controller, its instruction register and the BIST
       request asynchronously. It must be low at power-up.

The resets may be released in any order, and the effect of each one alone is
given in the interface specification (section Resets). The testbench applies
them at these minimum lengths, alone and together, in its ``test=resets`` run.
``trst_n`` must be low at power-up because the TAP flops are cleared only by
it, and an undefined BIST request could otherwise start a run. Its release is
not timed against ``tck``, so it must rise with ``tck`` stopped, with
``tap_tms`` high, or at a falling edge of ``tck``, as the testbench does. With
``tap_tms`` high the controller stays in Test-Logic-Reset whatever the timing
of the next ``tck`` edge. ``trst_n`` may be held low in functional
operation.

After ``rst_n`` is released the slice clears its histogram banks (64 cycles)
and fetches k and LENGTH from its APB registers before ``s_axis_tready``
rises. The stream source and sink need no other start-up sequence.

Pin order
---------

The south edge carries both streams in the cluster's shared-bus order, the
same in every slice, so that each bus bit meets every slice at the same
offset. The west edge carries the scan, clock and reset, APB and TAP pins.
South pins are on M5 and west pins on M4, each 0.024 by 0.192 um at the die
edge. The positions below are pin centres from the die's lower-left corner in
the release layout (commit ``bead341``), and ``bonobo_idx.pins`` lists every
pin.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 52 20 28

   * - Pins, in order
     - x (um)
     - Group
   * - ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``
     - 5.1 to 144.1
     - key data, element i in bits 4i+3 to 4i, above the lane products that
       read it
   * - ``s_axis_tuser[0]`` to ``s_axis_tuser[32]``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tready``
     - 144.5 to 159.8
     - key stream control
   * - ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``, ``m_axis_tkeep[0]`` to
       ``m_axis_tkeep[7]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - 185.5 to 230.7
     - index stream, under the compactor

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 52 20 28

   * - Pins, in order
     - y (um)
     - Group
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and
       so on to ``scan_out[23]``
     - 3.1 to 19.3
     - scan chains, each chain's two ports together
   * - ``scan_en``, ``scan_mode``
     - 20.2 to 21.7
     - scan control
   * - ``clk``, ``rst_n``
     - 31.1 to 32.5
     - core clock and reset
   * - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``,
       ``apb_pready``, ``apb_pslverr``
     - 39.1 to 62.0
     - APB
   * - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
       ``tap_tdo_en``
     - 64.0 to 68.8
     - TAP

The west pins stay below the score buffer macros, which fill the north 84 um
of the block.

Port budgets
------------

Each budget is the part of the period that lies outside the block, as input
or output delay. It counts from the mean arrival of the clock at the block's
registers at each corner, so the top must deliver its clock to the block's
registers at the latency that the timing model gives. Every minimum delay is
0, which means that the block meets hold for data that changes at the clock
edge. The block was closed with a ``BUFx4_ASAP7_75t_R`` driving every input,
5 fF on the stream outputs and 10 fF on the APB, TAP and scan outputs.

.. list-table:: Port budgets, outside the block
   :header-rows: 1
   :widths: 16 30 12 21 21

   * - Interface
     - Ports
     - Clock
     - ``func``, ``bist``, ``scan_capture``
     - ``scan_shift``
   * - key stream
     - ``s_axis_*``
     - ``core_clk``
     - 450 ps in and out
     - 4 ns
   * - index stream
     - ``m_axis_*``
     - ``core_clk``
     - 400 ps in and out
     - 4 ns
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 5 ns
     - 4 ns
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - ``tap_clk``
     - 10 ns
     - 4 ns
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``
     - ``core_clk``
     - 250 ps, ``scan_en`` constant
     - 4 ns
   * - resets
     - ``rst_n``, ``presetn``, ``trst_n``
     - none
     - asynchronous
     - asynchronous

With the 30 ps setup uncertainty the key stream leaves 520 ps inside the
block and the index stream 570 ps (the specification, section Budgets).
``s_axis_tready`` comes from a flop. ``m_axis_tready`` drives the output
register's load enable and the compactor's stall in the same cycle.
``scan_mode`` is constant in every mode. The resets are taken as
asynchronous and are bounded to 1 ns from the pin inside the block.

``tap_tdo`` and ``tap_tdo_en`` are launched on the falling edge of ``tck``, as
IEEE Standard for Test Access Port and Boundary-Scan Architecture (IEEE
1149.1) requires, and the tester samples them on the next rising edge. Their
budget therefore counts from the falling edge. The TDO flops sit at their
pins, and their clock-to-pin delay from the fall of ``tck`` was 0.260 ns at SS
and 0.138 ns at FF in the release run (``make release`` at commit
``bead341``).

Power
-----

``VDD`` and ``VSS`` are pins of the abstract on M9. They are the block's
vertical M9 straps, 1.6 um wide, which alternate between the rails every
2.7 um, so that each rail has one strap every 5.4 um. The first ``VSS`` strap
starts at x = 3.4 um and the first ``VDD`` strap at x = 6.1 um, and there are
45 of ``VSS`` and 44 of ``VDD``. The straps run from y = 2.2 um nearly to the
north edge. M8 and M9 carry power only.

The static IR analysis fed the straps from a bump array that the chip must
match. The bumps are on a 50 um pitch, with the first bump 25 um from the
die's lower-left corner in both directions, and the rails alternate in both
directions with ``VDD`` on that first bump. Each bump was taken as a 16 um
square pad feeding its own rail's straps under it, which gives 270 source
points for ``VDD`` and 230 for ``VSS``. If the chip's bumps lie otherwise
over the block, the analysis must be repeated.

.. list-table:: Bumps over the block, centres from the lower-left corner (um)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Row
     - x = 25
     - x = 75
     - x = 125
     - x = 175
     - x = 225
   * - y = 125
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - y = 75
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - y = 25
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``

The "Bonobo-IDX requirements" (Targets) allow 3% of static drop per rail at
1.25 times the workload power, and the levels above the block share that limit
with it, since their drops add. Static drop is linear in current, so the
block's share is its drop at the workload power scaled by 1.25. The workload
power is that of full-rate scoring with histogram updates, because scan shift
draws less (10.82 mW, 0.176 of the workload's).

.. list-table:: Static IR drop of the block, release run
   :header-rows: 1
   :widths: 12 24 20 20 24

   * - Rail
     - At the workload power, 61.46 mW
     - At 1.25 times
     - Share of the 3%
     - Left for the levels above
   * - ``VSS``
     - 1.72%
     - 2.15%
     - 72%
     - 0.85%
   * - ``VDD``
     - 0.87%
     - 1.09%
     - 36%
     - 1.91%

These figures and the shift power above come from the release run
(``make release`` at commit ``bead341``), which held the drop at the workload
power to 2.4%. The worst ``VSS`` drop is at the north-east histogram bank and the worst
``VDD`` drop near the north-east corner. The macros' power is the
specification's stated figure, 3.0 mW for each score macro and 1.5 mW for
each bank, on top of what their views charge.

Hand-off views
--------------

The views describe the final layout and carry sign-off's parasitics.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 16 16 34

   * - File
     - Corner
     - Mode
     - Contents
   * - ``bonobo_idx.gds``
     -
     -
     - final layout
   * - ``bonobo_idx.lef``
     -
     -
     - abstract with every pin at its position in the layout, M1 to M7
       obstructed over the block, and M8 and M9 where the block's grid
       runs, with ``VDD`` and ``VSS`` as pins on the M9 straps
   * - ``bonobo_idx.v``
     -
     -
     - netlist with the names of the SPEF, without fill, tap and decap cells
   * - ``bonobo_idx_SS.spef``, ``bonobo_idx_TT.spef``, ``bonobo_idx_FF.spef``
     - SS, TT, FF
     -
     - sign-off's parasitics, one extraction named for each Liberty corner
   * - ``bonobo_idx_func.sdc``
     -
     - ``func``
     - the block's constraints as the timer holds them
   * - ``bonobo_idx_bist.sdc``
     -
     - ``bist``
     - the same for BIST
   * - ``bonobo_idx_scan_capture.sdc``
     -
     - ``scan_capture``
     - the same for scan capture
   * - ``bonobo_idx_scan_shift.sdc``
     -
     - ``scan_shift``
     - the same for scan shift
   * - ``bonobo_idx_func_SS.lib``, ``bonobo_idx_func_TT.lib``,
       ``bonobo_idx_func_FF.lib``
     - SS, TT, FF
     - ``func``
     - timing model
   * - ``bonobo_idx_scan_shift_SS.lib``, ``bonobo_idx_scan_shift_FF.lib``
     - SS, FF
     - ``scan_shift``
     - timing model
   * - ``bonobo_idx.pins``
     -
     -
     - pin order, with the edge, order, layer and position of every pin
   * - ``bonobo_idx.scan``
     -
     -
     - scan chains, with each chain's ports, length, lockup latches, shift
       cycles and polarity, and its flops in shift order with their clocks
       and edges

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. Each model gives the setup and hold of every input against its
clock, the clock-to-output delay of every output as a table over its load, and
the shortest and longest clock tree latency of each clock. ``tap_tdo`` and
``tap_tdo_en`` launch on the falling edge of ``tck``, and their arcs say so.

``bist`` and ``scan_capture`` have no timing model, because at the block's
ports they time as ``func`` does. Their constraints set the same clocks,
periods, port budgets, driving cell and loads as ``func``, and differ only in
case analysis whose effect lies inside the block. In ``bist`` the BIST select
register is held high, so the engine drives the macros at ``core_clk``, while
the key port is closed and only the TAP and APB are in use. In
``scan_capture`` ``scan_mode`` is high, which holds the synchronized resets
inactive, forces the macros' read data and leaves the BIST select free, and
the tester pulses one clock at a time. The ``func`` models therefore serve
both modes at the top, and the block's own paths in these modes are closed at
SS and FF in its sign-off. ``scan_shift`` has its own models, since it times
all three clocks at 10 ns from one source with 4 ns budgets on every port.

The top must allow for the following in the models:

- The macros have a typical Liberty view only. Every arc that rests on a
  macro's timing carries typical delays at all three corners and is an
  estimate.
- Each model is written in a session of its own, with only its corner's
  Liberty and parasitics loaded, from the mode's constraints without the
  driving cell and the port loads. A driving cell on a clock port would be
  counted into every arc, and the loads are tabulated instead. The top applies
  its own drivers and loads.
- The models are written under the mode's derates, 5% early and late and 10%
  on the macros' own delays. The clock-to-output arcs hold the late delay of
  their corner, so hold at the top is checked with the FF model.
- The SDC views are flattened by the timer in the units of the ASAP7 Liberty,
  picoseconds and femtofarads, and carry no ``set_units`` line.
- The models carry no power. ``VDD`` and ``VSS`` appear as inputs without
  arcs, and the abstract gives their use.

Scan test
---------

The block has 24 scan chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
in placement order and ending at the west edge. The TAP controller, its
instruction register and its BIST request flop are off the chains. ASAP7 scan
flops have only an inverted output and the lockup latches do not invert, so a
chain with an odd number of flops delivers the complement of its data. The
chains of the release layout are below. Their lengths spread by 0.32%, and
the release run shifted a pattern through every chain of the final netlist
with all 24 passing.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 10 34 14 24

   * - Chains
     - Flops
     - Domains in shift order
     - Lockup latches
     - Polarity
   * - 0 to 14, 17 to 21
     - 308
     - ``core_clk``
     - 0
     - true
   * - 15
     - 308
     - ``tap_clk`` falling (2), ``tap_clk`` (162), ``apb_clk`` (143),
       ``core_clk`` (1)
     - 3
     - true, first bit out after 307 cycles
   * - 16
     - 308
     - ``apb_clk`` (226), ``core_clk`` (82)
     - 1
     - true
   * - 22, 23
     - 307
     - ``core_clk``
     - 0
     - complement

Each lockup latch is clocked by the launching domain. Chain 15 starts with the
two TDO flops, which are clocked on the falling edge of ``tck``. They capture
``scan_in[15]`` at the falling edge of the cycle in which it is driven, so that
chain delivers its first bit one cycle early.

.. list-table:: Scan procedure
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Hold ``scan_mode`` high for the whole test, with ``trst_n`` low and
       ``rst_n`` and ``presetn`` high. The synchronized resets are then
       inactive and the macros are disabled with their read data at 0. The
       shift simulation also holds ``tap_tms`` high and the functional inputs
       at 0.
   * - 2
     - Set ``scan_en`` high and shift with ``clk``, ``pclk`` and ``tck``
       driven together at 100 MHz from one source. The shift simulation
       changes ``scan_in`` 2 ns after each rising edge and strobes
       ``scan_out`` 1 ns before the next, inside the 4 ns budgets.
   * - 3
     - Set ``scan_en`` low and capture. Each capture cycle pulses one clock
       only, at up to its functional frequency (1.0 GHz on ``clk``, 100 MHz
       on ``pclk``, 50 MHz on ``tck``), so a path from one domain into another
       is not captured.
   * - 4
     - Set ``scan_en`` high and shift out while the next pattern shifts in.

Scan patterns
~~~~~~~~~~~~~

``bonobo_idx.stil`` (IEEE 1450) holds the stuck-at pattern set of revision 2,
made by the project's ATPG from the netlist view and the scan chain view. Its
ScanStructures give the 24 chains with their lengths and the ScanCells of
each in shift order, whose values are those of the scan flops' QN pins. The
procedures follow the scan procedure above.

.. list-table:: STIL procedures
   :header-rows: 1
   :widths: 22 78

   * - Procedure
     - Action
   * - ``test_setup``
     - ``scan_mode`` 1, ``trst_n`` 0, ``rst_n`` and ``presetn`` 1, clocks
       low, ``tap_tms`` 1 and the other functional inputs 0
   * - ``load_unload``
     - one 10 ns cycle with ``scan_en`` 1 and the clocks low, which places
       the first ``scan_in`` bit, then 308 shift cycles of 10 ns with
       ``clk``, ``pclk`` and ``tck`` pulsed together (rising at 2 ns,
       falling at 7 ns), ``scan_in`` applied at 4 ns and ``scan_out``
       strobed at 1 ns, 309 tester cycles in all. The functional inputs keep
       their last values.
   * - ``capture_clk``, ``capture_pclk``, ``capture_tck``
     - one 40 ns cycle with ``scan_en`` 0, the functional inputs applied at
       0 ns, the outputs strobed at 15 ns and the one named clock pulsed
       from 20 to 30 ns

Pattern 0 is a chain test that shifts 0011 through every chain with no
capture. Each later pattern loads the chains, applies one capture and
unloads while the next pattern loads, so ATPG pattern k of the records is
STIL pattern k + 1. The TAP stays in reset, and the flops
of the clocks that are not pulsed keep their loaded values, which the unload
compares.

.. list-table:: Pattern set of release 1.2
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Patterns
     - 2,715 (the chain test and 2,714 captures: 2,436 on ``clk``, 267 on
       ``pclk``, 11 on ``tck``)
   * - Tester cycles
     - 841,959
   * - Tester time at 100 MHz shift
     - 8.50 ms
   * - Stuck-at test coverage
     - 91.42% (fault coverage 87.97%)

The release run replayed every pattern of the file on the final netlist in
simulation without a mismatch, and the coverage, its losses and the fault
injection are in the ATPG record of the release. The macros are not tested
by these patterns, which memory BIST covers.

Memory BIST
-----------

BIST tests all 12 macros with March C- at 1.0 GHz and is controlled from the
TAP. A run starts once the slice is idle. A request whose first query beat was
taken completes first, and the key port then stays closed until the run and
the following bank clear are over, so stream traffic may be offered
throughout. ``scan_mode`` and ``scan_en`` stay low and ``clk`` runs at full
speed.

.. list-table:: TAP instructions, shifted bit 0 first
   :header-rows: 1
   :widths: 16 14 10 60

   * - Instruction
     - IR
     - DR bits
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - 32'h1B1D_0A5B in revision 1 (release 1.0) and 32'h2B1D_0A5B in
       revision 2, selected after Test-Logic-Reset
   * - BIST_START
     - 4'b1000
     - 1
     - Capture-DR reads the BIST request, which stays 1 until the run has
       completed. Update-DR with 1 raises the request.
   * - BIST_RESULT
     - 4'b1001
     - 120
     - Capture-DR loads the held results
   * - BYPASS
     - 4'b1111 and every other code
     - 1
     - captures 0

Capture-IR loads 4'b0001. Macro m is ``u_score_buffer.u_bank[m]`` for m = 0
to 7 and ``u_radix.u_hist[m-8]`` for m = 8 to 11.

.. list-table:: BIST_RESULT bits of macro m
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Content
   * - 10m
     - done
   * - 10m + 1
     - fail
   * - 10m + 9 to 10m + 2
     - address of the first failing read, 0 without a failure (a bank's
       6-bit address is zero-extended)

The procedure below is the one that the testbench's BIST runs drive.
``test=bist`` runs every step on clean models, and ``test=bist_fault_ram``
and ``test=bist_fault_every`` run them with stuck cells.

.. list-table:: BIST procedure
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Reset the TAP with ``trst_n``, or with five ``tck`` cycles at
       ``tap_tms`` high, and go to Run-Test/Idle. ``test=bist`` does both,
       the first with ``tck`` stopped.
   * - 2
     - Load the instruction register with BIST_START (4'b1000).
   * - 3
     - Shift a 1 into the one-bit data register and pass through Update-DR
       back to Run-Test/Idle. This raises the BIST request.
   * - 4
     - Poll. Load BIST_START again and repeat one-bit data register scans
       with ``tap_tdi`` low, each 6 ``tck`` cycles from Run-Test/Idle back to
       it, until the captured bit is 0. The testbench waits no fixed time,
       and fails if the bit is still 1 after 401 polls (about 48 us at
       50 MHz). A run takes at least 2,560 ``clk`` cycles.
   * - 5
     - Load BIST_RESULT (4'b1001) and shift out its 120 bits.
   * - 6
     - The same results can be read through APB in BIST_SUMMARY (0x030) and
       BIST_ADDR_0 to BIST_ADDR_11 (0x040 + 4m). After step 4 the testbench
       waits for BIST_SUMMARY to read results valid and not running, for at
       most 40 reads.

A pass has every done bit at 1 and every fail bit and address at 0, and
BIST_SUMMARY then reads 0x0100_0FFF. ``test=bist`` also shows a run asked for
while a request is in progress, that BIST_START with 0 starts nothing, and
that neither ``trst_n`` nor ``rst_n`` after a run starts another. Polling
should continue until BIST_START reads 0 before ``tck`` is stopped, or
``trst_n`` should be pulsed afterwards. A request still held by a stopped TAP
would otherwise start another run after the next core reset.

The project's behavioral macro models can hold cells stuck at 0 or 1. The
two runs below name the faulty macro and its address. A stuck-at-1 cell fails
at the first read of 0 and a stuck-at-0 cell at the first read of 1, in both
cases at the stuck word, and a macro reports its first failing address only.

.. list-table:: Stuck-cell runs
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Stuck cell
     - Result
   * - ``test=bist_fault_ram +stuck_macro=5 +stuck_addr=77 +stuck_bit=93
       +stuck_value=1``
     - macro 5 (``u_score_buffer.u_bank[5]``), word 77, bit 93, at 1
     - macro 5 fails at address 77 and the other 11 pass, BIST_ADDR_5 reads
       0x14D and BIST_SUMMARY 0x0102_0FFF
   * - ``test=bist_fault_every +stuck_every``
     - one cell in every macro m, at word a = (37m + 19) modulo its depth,
       bit (23m + 7) modulo its width, stuck at m modulo 2, and in each odd m a
       second cell of that bit at word (a + depth) / 2, stuck at 1
     - every macro fails at its stuck word, which is 19, 56, 93, 130, 167,
       204, 241, 22, 59, 32, 5 and 42 for m = 0 to 11

Sign-off's gate simulation check runs every testbench run, these three
included, on the synthesized and the final netlist, from three random start
states and from all ones, with the project's macro models. In the last
``make signoff`` every run passed on both netlists.
