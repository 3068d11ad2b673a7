Bonobo-IDX integration notes
============================

Bonobo-IDX is one token-selection slice, and the attention cluster places 32
of them in a row on its shared stream bus. These notes give the cluster owner
what the slice needs from its surroundings and how it is tested. The interface
specification defines the behavior at the ports, and the specification gives
the floorplan and the power grid. Timing, power and IR figures of the built
block are not repeated here, since they come from the run records in
``runs/``.

Clocks and resets
-----------------

.. list-table:: Clocks to provide
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - core clock, also for BIST
   * - ``pclk``
     - 100 MHz
     - APB clock
   * - ``tck``
     - up to 50 MHz
     - TAP clock, may be stopped outside test

The three clocks are asynchronous to each other, and every crossing is inside
the block. In scan shift all three are driven at 100 MHz from one tester
source.

.. list-table:: Resets to provide
   :header-rows: 1
   :widths: 14 26 60

   * - Port
     - Minimum low time
     - Notes
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` must run during the reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk`` must run during the reset
   * - ``trst_n``
     - 1 ``tck`` cycle, or any time with ``tck`` stopped
     - must be low at power-up

The resets may be released in any order. ``trst_n`` must be low at power-up,
because the TAP flops, among them the BIST request, are cleared only by it. It
may be held low in functional operation, which keeps the TAP in
Test-Logic-Reset. ``scan_mode`` and ``scan_en`` must be tied low outside scan
test.

After ``rst_n`` is released the slice clears its histogram banks and fetches
k and LENGTH from its APB registers before ``s_axis_tready`` rises. The
stream source and sink need no other start-up sequence.

Pins and timing
---------------

Both streams leave the south edge in the cluster's shared-bus order, so that
the slices line up on the bus. The key stream pins run in dimension order, the
bits of element 0 first, across the score lanes. The index stream pins lie at
the south-east corner, under the compactor. APB, TAP, scan, the clocks and the
resets are on the west edge. The flow places the pins from
``flow/pin_order.tcl`` and writes the resulting pin order with the hand-off
views.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 28 44

   * - Interface
     - External budget
     - Notes
   * - key stream
     - 450 ps in and out
     - ``s_axis_tready`` comes from a flop
   * - index stream
     - 400 ps in and out
     - ``m_axis_tready`` is used in the same cycle
   * - APB
     - 5 ns
     -
   * - TAP
     - 10 ns
     - ``tap_tdo`` from the falling edge, see below
   * - scan
     - 4 ns in shift, 250 ps in the other modes
     - each scan port has a buffer at its pin

``tap_tdo`` is launched on the falling edge of ``tck``, as IEEE 1149.1
requires, and is sampled by the tester on the next rising edge, half a period
later. Its 10 ns budget is counted from the falling launch edge. The TDO flop
sits at its pin, and the time left to the outside is 10 ns less its
clock-to-pin delay, which the run records give. ``tap_tdo_en`` follows the
same edge. The two TDO flops take ``scan_en`` from a buffer of their own,
since in shift they capture half a cycle after the tester drives it.

Scan test
---------

The block has 24 scan chains between ``scan_in[23:0]`` and
``scan_out[23:0]``, stitched in placement order, with 307 or 308 flops each
at two score lanes (about 7,400 scan flops). A chain that crosses between clock
domains does so through a lockup latch clocked by the launching domain, and
every chain ends in the ``core_clk`` domain, against whose clock the scan
ports are timed. The TAP controller, its instruction register and its BIST
request flop are off the chains. ASAP7's scan flops have only an inverted
output, so each chain inverts once per flop, and the chain list gives the
polarity of each chain.

Chain 15 starts with the two TDO flops, which are clocked on the falling edge
of ``tck``. They capture ``scan_in[15]`` at the falling edge of the cycle in
which it is driven, so that chain delivers its first bit after 307 shift
cycles although it holds 308 flops.

1. Hold ``trst_n`` low and ``scan_mode`` high for the whole test. The
   synchronized resets are then inactive and the macros' outputs are forced
   to known values.
2. Set ``scan_en`` high and shift at 100 MHz on ``clk``, ``pclk`` and
   ``tck`` together.
3. Set ``scan_en`` low and apply the capture pulses. Capture is timed at
   1.0 GHz on ``clk``, 100 MHz on ``pclk`` and 50 MHz on ``tck``. The three
   clocks are asynchronous in capture, so each capture cycle pulses one clock
   only, and a path from one domain into another is not captured.
4. Set ``scan_en`` high and shift out while the next pattern shifts in.

The scan step writes the chain list (chain, position, instance, domain) with
the netlist, and ``scripts/scan_report.tcl`` prints the lengths, the spread
and each lockup latch from the final database.

Memory BIST
-----------

BIST tests all 12 macros with March C- at 1.0 GHz. It is started from the TAP
and runs only while the slice is idle, so no stream traffic should be sent
during it. ``scan_mode`` and ``scan_en`` stay low, and ``clk`` runs at full
speed.

1. Reset the TAP with ``trst_n`` or five TCK cycles with ``tap_tms`` high.
2. Load the instruction register with BIST_START (4'b1000).
3. Shift a 1 into the one-bit data register and pass through Update-DR.
4. Poll by capturing BIST_START until it reads 0, or wait at least 4 us.
5. Load BIST_RESULT (4'b1001) and shift out its 120 bits. Each macro m has
   bits [10m+9:10m] holding its first failing address, its fail flag and its
   done flag.

A pass has every done flag at 1 and every fail flag at 0. The same results
can be read through APB in BIST_SUMMARY and BIST_ADDR_0 to BIST_ADDR_11.
Continue polling until BIST_START reads 0 before ``tck`` is stopped, or
pulse ``trst_n`` afterwards. A request still held by a stopped TAP would
otherwise start another run after the next core reset.

Hand-off views
--------------

The views describe the final layout as the cluster's top level sees it.
``make views`` writes them into ``build/bonobo_idx/views/`` after ``make
signoff``, because the timing models are computed on the parasitics that
sign-off extracts. ``flow/views.tcl`` writes each timing model in an OpenROAD
session of its own, with only that corner's Liberty and parasitics loaded.
With several corners in one session the fast model would take the slow
clock-to-output delays and hide hold misses at the top.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bonobo_idx.gds``
     - the final layout
   * - ``bonobo_idx.lef``
     - abstract with every pin at its position in the layout (west pins on
       M4, south pins on M5), ``VDD`` and ``VSS`` on the M9 straps, and M1 to
       M9 obstructed over the block
   * - ``bonobo_idx_SS.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``bonobo_idx_TT.lib``
     - timing model at TT, 0.70 V, 25 C
   * - ``bonobo_idx_FF.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``bonobo_idx.v``
     - netlist without fill, tap and decap cells
   * - ``bonobo_idx_SS.spef`` and the same for TT and FF
     - sign-off's parasitics, named as in the netlist
   * - ``bonobo_idx.sdc``
     - the functional constraints as the timer holds them

The models are written in functional mode from ``constraints/views.sdc``,
which reads the same clocks, case analysis, budgets and exceptions as
``constraints/func.sdc`` but leaves out the driving cell and the port loads.
``write_timing_model`` would count a driving cell on ``clk`` into every arc
(about 22 ps at SS), and it sets port loads aside anyway. Each model gives
the setup and hold of every input against ``clk``, ``pclk`` and ``tck``, the
clock-to-output delay of every output as a table over its load, and the
shortest and longest clock tree latency of each clock. ``tap_tdo`` and
``tap_tdo_en`` launch on the falling edge of ``tck``, and their arcs say so.

Every session fails unless the parasitics annotate every driven net, the
model reads back in a fresh ``sta``, its ports are the layout's, ``clk``,
``pclk`` and ``tck`` are its only clocks with the arcs above, and the TT and FF
clock-to-output delays of ``s_axis_tready``, ``apb_pready`` and ``tap_tdo``
lie below the SS ones. The slow session also checks that every pin of the
abstract matches the layout in layer and position and that the supplies lie
on M9 alone.

The views leave out the following, and the top level must allow for it:

- The macros have a typical Liberty view only, so every path through them
  carries typical delays at all three corners and is an estimate.
- ``write_timing_model`` writes no power, so the models carry none. The
  block's power is in the run records.
- The models carry no on-chip variation. The tool sets the SDC's derates
  aside, including the 10% on the macros, so the top applies its own.
- The clock-to-output arcs hold the late delay of their corner. Hold at the
  top is checked with the FF model.
- Only the functional mode has a model. Scan shift, scan capture and BIST
  are timed flat, with the netlist, the parasitics and the block's own
  constraints for those modes.
- The Liberty view lists ``VDD`` and ``VSS`` as inputs without arcs, since
  the tool writes no power pins. The abstract gives their use.

``scripts/tdo_delay.tcl`` prints the clock-to-pin delay of ``tap_tdo`` and
``tap_tdo_en`` from the fall of ``tck`` at the block's pin, per corner, with
sign-off's parasitics, the functional constraints and their 10 fF load.
