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

Revision 3 is the one handed off. It keeps the function of revision 2, with
STATUS bit 5 (``flag_any``) now in its RTL, and adds test logic around the
twelve macros: an observation register in each memory wrapper, which lets scan
test the logic in front of and behind the macro, and four masked-write
elements in the BIST of the histogram banks, which test the banks' write
mask. It is implemented again from RTL on the floorplan of the earlier
revisions, with the same outline, macro placement, pins, pin order and power
pins. ``make signoff`` compares its abstract with that of release 1.1 and
fails on any difference in the outline or a pin, so the floorplan of the
cluster's row of slices stays as it is.

.. list-table:: Changes with revision 3
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Change
   * - Abstract: outline, pins, pin order, power pins
     - none
   * - Ports, registers, clocks, resets and port budgets
     - none, apart from the IDCODE
   * - IDCODE
     - 32'h3B1D_0A5B
   * - Memory BIST
     - the same procedure and run time, and a bank write mask pin stuck at 1
       or 0 now fails, at address 0
   * - Scan chains
     - 24 chains of 316 or 317 flops, given in a new scan chain view
   * - Scan patterns
     - a new pattern set (STIL view), which replaces that of release 1.2
   * - Netlist, SPEF, timing models, SDC and GDS
     - new views of the revision 3 layout
   * - Timing, power and IR figures, sign-off verdict
     - from the revision 3 sign-off run, in the README's table of targets and
       measured results

Revision 1 is release 1.0. Revision 2, in releases 1.1 and 1.2, was made from
it as an ECO on its layout. Each release is rebuilt by ``make release`` at its
own commit.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 12 18 40 30

   * - Revision
     - IDCODE
     - Built by
     - Views
   * - 1
     - 32'h1B1D_0A5B
     - ``make release`` at ``bead341`` (release 1.0)
     - ``build/bonobo_idx/views`` of that commit
   * - 2
     - 32'h2B1D_0A5B
     - ``make release`` at ``fabdb51`` (release 1.1) or ``d8ccdc1``
       (release 1.2), as an ECO on the revision 1 database
     - ``build/eco1/views`` of that commit
   * - 3
     - 32'h3B1D_0A5B
     - ``make signoff`` or ``make release`` on the current sources, from RTL
     - ``build/bonobo_idx/views``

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
     - ``pclk`` and ``clk`` run during the reset. It passes the same
       synchronizer and pipeline in the APB domain, and a second one in the
       core domain that clears the counts on their way to APB.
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
the layout of release 1.0 (commit ``bead341``), which every later revision
keeps, and ``bonobo_idx.pins`` lists every pin.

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
pins. Their clock-to-pin delay from the fall of ``tck`` is measured at SS and
FF in ``make signoff``, and the figures of revision 3 are recorded in the
README's table of targets and measured results.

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
block's share is its drop at the workload power scaled by 1.25, and the rest
of the 3% is left for the levels above. The workload power is that of
full-rate scoring with histogram updates, or of scan shift if that is higher,
and ``make signoff`` compares the two.

The drop of each rail at the workload power, the workload power and the shift
power of revision 3 come from its sign-off run and are recorded in the
README's table of targets and measured results. In revision 3 the XOR groups
of the memory wrappers' observation logic toggle with the macro inputs in
functional operation, although their registers are not clocked, so the
workload power includes them. The macros' power is the specification's stated
figure, 3.0 mW for each score macro and 1.5 mW for each bank, on top of what
their views charge.

Hand-off views
--------------

The views describe the final layout and carry sign-off's parasitics.
``make signoff`` writes those of revision 3 to ``build/bonobo_idx/views/``,
with a SHA-256 of each file in ``build/bonobo_idx/views.sha256``.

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
   * - ``bonobo_idx_lockup.txt``
     -
     -
     - lockup latches, with each one's chain, position and location, and its
       launching and capturing flops with their clocks
   * - ``bonobo_idx.stil``
     -
     - ``scan_capture``, ``scan_shift``
     - stuck-at pattern set, described under Scan patterns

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
inactive, holds the macros disabled, takes their read data from the memory
wrappers' observation registers and leaves the BIST select free, and the
tester pulses one clock at a time. The ``func`` models therefore serve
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
instruction register and its BIST request flop are off the chains. Revision 3
has 7,603 scan flops, 213 more than revision 2, so each chain holds 316 or 317
(the "Bonobo-IDX specification", section Test). The new flops are the
observation registers of the twelve memory wrappers, the bank BIST's added
state and the flops that the mends of the revision 3 RTL added.

ASAP7 scan flops have only an inverted output and the lockup latches do not
invert, so a chain with an odd number of flops delivers the complement of its
data. Each lockup latch is clocked by the launching domain. The chain that
starts with the ``tap_tdo`` flop, which is clocked on the falling edge of
``tck``, captures its ``scan_in`` bit at the falling edge of the cycle in
which it is driven, and so delivers its first bit one cycle early. The scan
chain view gives each chain's length, domains in shift order, lockup latches,
shift cycles and polarity for the built layout. The spread of the chain
lengths and the result of the scan shift simulation through every chain of
the final netlist are recorded in the README's table of targets and measured
results.

.. list-table:: Scan procedure
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Hold ``scan_mode`` high for the whole test, with ``trst_n`` low and
       ``rst_n`` and ``presetn`` high. The synchronized resets are then
       inactive and the macros are disabled. Each memory wrapper's read data
       comes from its observation register, which is on the chains, so the
       logic behind the macros sees loaded values. The shift simulation also
       holds ``tap_tms`` high and the functional inputs at 0.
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

``bonobo_idx.stil`` (IEEE 1450) holds the stuck-at pattern set of revision 3,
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
       the first ``scan_in`` bit, then one shift cycle of 10 ns for each
       shift cycle of the longest chain, with ``clk``, ``pclk`` and ``tck``
       pulsed together (rising at 2 ns, falling at 7 ns), ``scan_in``
       applied at 4 ns and ``scan_out`` strobed at 1 ns. With chains of 317
       flops this is 317 shift cycles, 318 tester cycles in all. The
       functional inputs keep their last values.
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

The pattern count, the tester cycles and the tester time at 100 MHz shift,
and the stuck-at test and fault coverage of revision 3 are recorded in the
run record "Stuck-at ATPG" and in the README's table of targets and measured
results, from the ``make signoff`` run that wrote the view. The ATPG step of
``make signoff`` fails below 95% test coverage. The same run replays every
pattern of the file on the final netlist in simulation, without faults and
with a sample of faults, and the record gives the result. The macros
themselves are not tested by these patterns, which memory BIST covers, but
the logic in front of and behind them is.

Memory BIST
-----------

BIST tests all 12 macros with March C- at 1.0 GHz, followed in the histogram
banks by four masked-write elements that test the write mask, and is
controlled from the TAP. The elements are given in the "Bonobo-IDX interface
specification" (Memory BIST). A run starts once the slice is idle. A request
whose first query beat was taken completes first, and the key port then stays
closed until the run and the following bank clear are over, so stream traffic
may be offered throughout. ``scan_mode`` and ``scan_en`` stay low and ``clk``
runs at full speed.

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
     - 32'h3B1D_0A5B in revision 3, selected after Test-Logic-Reset
       (32'h1B1D_0A5B and 32'h2B1D_0A5B in revisions 1 and 2)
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
``test=bist`` runs every step on clean models, and ``test=bist_fault`` and
``test=bist_fault_every`` run them with stuck cells and a stuck mask pin.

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

The project's behavioral macro models can hold cells stuck at 0 or 1, and
the bank models can hold a write mask pin stuck at 1. The runs below name the
faulty macro and its address. A stuck-at-1 cell fails at the first read of 0
and a stuck-at-0 cell at the first read of 1, in both cases at the stuck word,
and a macro reports its first failing address only. A mask pin stuck at 1
fails at address 0, in the masked-write element of the first field other than
its own. A mask pin stuck at 0 fails March C- at address 0, but is not run,
because the model's memory starts unknown and the compare would see an
unknown and record no failure.

.. list-table:: Stuck-cell and mask-pin runs
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Fault
     - Result
   * - ``test=bist_fault +stuck_macro=5 +stuck_addr=77 +stuck_bit=93
       +stuck_value=1 +stuck_mask_macro=9 +stuck_mask_bit=31``
     - macro 5 (``u_score_buffer.u_bank[5]``), word 77, bit 93, at 1, and
       write mask pin 31 (field 1) of macro 9 (``u_radix.u_hist[1]``) at 1
     - macro 5 fails at address 77 and macro 9 at address 0, and the other
       10 pass. BIST_ADDR_5 reads 0x14D, BIST_ADDR_9 0x100 and BIST_SUMMARY
       0x0122_0FFF
   * - ``test=bist_fault_every +stuck_every``
     - one cell in every macro m, at word a = (37m + 19) modulo its depth,
       bit (23m + 7) modulo its width, stuck at m modulo 2, and in each odd m a
       second cell of that bit at word (a + depth) / 2, stuck at 1
     - every macro fails at its stuck word, which is 19, 56, 93, 130, 167,
       204, 241, 22, 59, 32, 5 and 42 for m = 0 to 11

Sign-off's gate simulation check runs every testbench run, these three
included, on the synthesized and the final netlist, from three random start
states and from all ones, with the project's macro models. The memory shadow
run (``test=scan_shadow``), which reads inside the wrappers, runs on RTL only.
The result of the revision 3 sign-off run is recorded in the README's table of
targets and measured results.
