Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets, and every fault below was shown with a failing
case. Faults in the plan were fixed in the plan before design work went on.
Revision 3 was reviewed twice, once as a change to the plan and once as a
detailed design, and the second of these left two findings open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The sink drops ``m_axis_tready`` in the cycle of a handshake. If the
       ready only reaches a boundary flop, the output register cannot tell at
       the edge whether its beat was taken, and a beat is lost or repeated.
     - high
     - ``m_axis_tready`` drives the output register's load enable and the
       compactor stall in the same cycle, within the 570 ps left after the
       400 ps budget and the 30 ps uncertainty.
     - ``+test=backpressure``, ``m_axis_tready`` paths in the ``func``
       timing report
   * - 2
     - With ``tap_tms`` and ``tap_tdi`` registered at the boundary, the TAP
       runs one TCK behind the tester. IDCODE comes out one bit late and
       BYPASS is two bits long.
     - high
     - TMS and TDI feed the state machine and the shift registers directly,
       with 10 ns of the 20 ns period left inside.
     - ``+test=bist`` (IDCODE and a one-bit BYPASS after reset)
   * - 3
     - A request that skips the search, because k is at least the segment
       length or ``s_axis_tlast`` came early, leaves its pass-0 counts in the
       banks. With LENGTH = 8,192, k = 2,048 and ``s_axis_tlast`` on key
       1,500, the next request counts 1,500 stale entries and returns 548
       indices.
     - high
     - A skipped search runs the 64-word read-and-zero sweep during the
       compaction, so every request leaves the banks at zero.
     - ``+test=framing``, ``+test=edges`` (a searched request right behind
       each skipped search)
   * - 4
     - A ``trst_n`` that passes through a TCK synchronizer cannot reset the
       TAP while TCK is stopped, which is the usual case at power-up. The
       first TMS values after the release are lost and BIST_START is never
       loaded.
     - medium
     - The TAP controller and instruction register are cleared
       asynchronously by ``trst_n``, stay off the chains and are listed.
     - ``+test=resets`` (``trst_n`` pulsed with TCK stopped, then
       BIST_START)
   * - 5
     - After a BIST run, a reset of the TAP alone or of the core alone turns
       a toggle-based start into a false start. The port then stays closed for
       about 2,600 cycles and unread results are overwritten.
     - medium
     - The start is a level request held until the synchronized acknowledge
       is seen, so a reset of either side returns it to idle.
     - ``+test=resets`` (each domain reset alone after a run, then a request
       in the first cycle allowed)
   * - 6
     - With LENGTH = 4,096 and 8,192 keys ending in ``s_axis_tlast``, the
       keys after the 4,096th are taken as the next request, which is then
       misframed.
     - medium
     - Beats after the LENGTH-th key, up to and including the one with
       ``s_axis_tlast``, are taken, discarded and counted.
     - ``+test=framing``
   * - 7
     - A segment whose length is not a multiple of four, such as N = 5 after
       a full request, keeps the previous keys in the unused fields of its
       last word, and tokens beyond the segment can be selected.
     - medium
     - The last word is written with key 0 in its unused fields, and every
       pass masks the fields at and above the segment length.
     - ``+test=edges`` (N = 1 to 7 after a full request and after BIST)
   * - 8
     - No port shows a score, and the testbench may not look inside the
       design, so a rounding fault in a score below the threshold changes no
       output and goes unseen.
     - medium
     - An APB score window (SCORE_INDEX and SCORE_DATA, served while idle)
       shows every stored key.
     - ``+test=scores``, ``+test=window``, ``+test=numerics``
   * - 9
     - ``tap_tdo`` is launched on the TCK fall and sampled on the next rise,
       so a 10 ns budget against that rise leaves nothing inside. Taken
       against the fall, the constraint alone would show about 9 ns of slack.
     - medium
     - The budget is counted from the falling launch edge, the TDO flop sits
       at its pin, and the run records give its clock-to-pin delay, so the
       time left outside is stated. The integration notes give this reading.
     - ``tap_tdo`` in the ``func`` timing report, integration notes
   * - 10
     - With free-running macro clocks the kit's views charge about 2.7 mW per
       clock pin at 1 GHz on top of the 3.0 and 1.5 mW per macro, so the
       banks read 4.6 times their figure and IR misses its limit near them.
     - medium
     - Each macro's clock is gated by its own access enable, so the views
       charge only real accesses (about 3 mW over the twelve), and the
       specification's figures are added on top.
     - sign-off power and IR checks, power per macro in the run record
   * - 11
     - A synchronous reset on every flop adds about 8,000 cells that the
       estimate does not show, and ``stream_in`` alone needs about 2,800
       flops against 2,500 planned cells.
     - medium
     - Only control state is reset, and datapath registers are qualified by
       valid bits. ``stream_in`` is planned at 4,000 cells and the total at
       about 49,000.
     - first synthesis count per module, four-state reset simulation

The review recomputed and confirmed the 14-bit block sums and counts, the
token-to-macro mapping, 12,172 um2 of macros and a core of about 230 by
155 um at 52%, the macro row and its channels, the 267 and 208 macro pins on
M4, 367 pins on the south edge and 141 on the west, the cycle budget of about
8,550 against 12,000, the 520 ps and 570 ps left on the stream port paths,
about 800 ps of logic in each one-cycle loop, about 333 flops a chain, and the
2.4% IR limit at the workload's power.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - With TCK stopped, the TAP's BIST request flop is never reset. It can
       power up high and start a BIST run in normal operation, which closes
       the port and overwrites the results.
     - high
     - The request flop is cleared asynchronously by ``trst_n`` and listed
       with the other off-chain TAP flops. ``trst_n`` must be low at
       power-up.
     - ``+test=resets`` (``trst_n`` with TCK stopped, then traffic without a
       BIST start), ``+test=bist``
   * - 13
     - The IR analysis assumed twice as many bumps as a 50 um pitch gives,
       with each rail on its own 50 um array.
     - medium
     - VDD and VSS alternate on one shared 50 um array, so bumps of one rail
       are about 71 um apart, and sign-off is given only those points.
     - sign-off IR check
   * - 14
     - After a core reset alone, APB still reads the written k and LENGTH,
       while the core has gone back to its reset values and uses them.
     - high
     - The configuration is sent again after every core reset and every APB
       reset, and after a core reset ``s_axis_tready`` stays low until it
       has arrived.
     - ``+test=resets``, ``+test=config``
   * - 15
     - When the skid buffer already holds the next request's first query
       beat, it is unclear whether k and LENGTH are taken at the port or when
       the beat leaves the buffer, so a write in between has no defined
       outcome.
     - medium
     - k and LENGTH are sampled at the port handshake of the first query beat
       and travel with that beat.
     - ``+test=config``

Revision 3
----------

Revision 3 adds test logic to the two memory wrappers and a masked-write
element to the bank BIST, and is implemented again from RTL on the same
floorplan. Its section of the plan was reviewed before design work by one
reviewer who had no part in it and was given the requirements, the plan, the
memory wrappers with their users and the release 1.2 ATPG record. No timing,
loop or inertness fault could be shown, and the five findings below were fixed
in the plan and then built.

.. list-table::
   :header-rows: 1
   :widths: 8 36 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - 16 (R3-1)
     - With 16 register bits feeding 128 read bits, read bit 1 shares its
       scan-mode source with bits 17, 33 and so on up to 113. The BIST
       compare's OR leg of bit 1 stuck at 0 needs bit 1 alone high, which no
       load gives, so the solver proves it redundant, and about 4,200 compare
       faults would leave the coverage count without being tested.
     - medium
     - The compare is built from partial reductions over bits with distinct
       sources, 16-bit slices in the score wrapper and the four fields in a
       bank, and each partial reduction joins an observation group. A compare
       fault that is still untestable counts as untested, not as redundant.
     - ATPG of revision 3, with its untestable faults listed by cone, and
       ``+test=scan_shadow`` at RTL
   * - 17 (R3-2)
     - A count bit drives four bank pins (bits j, 16 + j, 32 + j and 48 + j)
       and a field enable drives sixteen mask pins. In one XOR group their
       flips cancel, so a count-bit gate stuck at 0 or a field enable stuck
       at 1 is never seen, while in function it corrupts the counts and the
       threshold.
     - medium
     - Bit j of field k goes to group (j + k) mod 16 and mask bit j of field
       k to group (j + 4k + 2) mod 16, so every net that reaches several pins
       of a wrapper has an odd number of them in some group. The BIST write
       bit, which has an even number in every group, is tapped once at its
       stem. Row 30 gives the one case that these groups still miss.
     - ATPG of revision 3, with no untestable fault in a wrapper's input
       cone, and ``+test=scan_shadow`` at RTL
   * - 18 (R3-3)
     - March C- writes the banks with the mask forced to ones, so mask pin 20
       of bank 1 stuck at 1 passes BIST, and scan does not see past the pin.
       In function, a pass-0 update of one bucket also overwrites the count
       of its neighbour.
     - medium
     - After March C- the banks run four masked-write elements, one for each
       field. Each word gets ones written through that field's mask, a read
       against that field's expected value and zeros written through the same
       mask. The elements take 768 cycles, so the banks finish after 1,408,
       inside the score macros' 2,560.
     - ``+test=bist_fault`` with ``+stuck_mask_macro=9 +stuck_mask_bit=31``,
       which expects bank 1 to fail at address 0, on RTL and in sign-off's
       gate simulation
   * - 19 (R3-4)
     - About 235 to 400 um2 of new cells on the kept core give a utilization
       of 52.7% to 53.1%, while the floorplan check holds it to 52%.
     - low
     - The core keeps the 578 rows that 52% sized at RTL freeze, so the
       abstract does not change. The floorplan check holds revision 3 to
       53.4%, the 53.33% that its synthesis at commit ``5cdc472`` measures,
       rounded up, and the flow settings give the reason.
     - floorplan check (``scripts/utilization.tcl``) at 53.4%
   * - 20 (R3-5)
     - The coverage estimate counted redundant logic as lost, although
       faults proven redundant leave the count. It did not name the about
       3,840 faults on the macro side of the read multiplexers or the TAP's
       207, and it put the TAP at 99.5%, where release 1.2 measured 94.15%.
     - low
     - The specification names what stays lost by class and expects 96.5% to
       97.5%. The ATPG report counts a fault proven untestable in the
       wrappers' test logic as untested.
     - ATPG of revision 3, coverage by unit and by cause in its record

The reviewer recomputed and found consistent: 138 inputs per score macro and
142 per bank, about 1,500 XOR cells and 96 to 192 observation flops, the
revision 2 coverage arithmetic, the 6,204 macro pin and clock faults, the
one-for-one swap of the read gate for a multiplexer, the absence of a
combinational loop, and no change to the one-cycle loops or to BIST and
functional behaviour with ``scan_mode`` low.

Detailed design of revision 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed design was then reviewed by one reviewer who had no part in it,
was given the requirements, the specification and the plan's change, and ran
the project's synthesis and structural scripts on the synthesized netlists,
but no ATPG, simulation or layout of revision 3. Its coverage figures are
therefore structural estimates scaled by the release 1.2 fault classes.

.. list-table::
   :header-rows: 1
   :widths: 8 36 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - 21 (F1)
     - Synthesis does not keep the nets that the observation relies on. In
       the project's synthesis of the first revision 3 RTL, the XOR groups
       were computed from the wrapper's write data inputs, so 117 of the 128
       write data pins of each score macro and 50 of the 64 of each bank had
       the macro as their only load. The compare reductions read every bank
       output and a quarter of each score macro's outputs directly. By
       structural count about 10,400 faults stay unobserved on the input
       side and about 13,900 see an unknown on the read side, for an
       estimated test coverage near 93.6%, under the 95% aim.
     - high
     - Each wrapper's input select and read select are modules of their own
       (``sram_input_select``, ``sram_read_select``,
       ``regfile_input_select``, ``regfile_read_select``), and synthesis
       keeps the hierarchy. The macro pin nets are then outputs of the input
       select that the groups read, and every macro output net has the read
       select as its one load.
     - ATPG of revision 3, faults by wrapper cone in its record
   * - 22 (F2)
     - Placement repair and hold fixing buffer the long nets from the channel
       mouths to the macro pins. In the release 1.2 netlist 664 buffers drive
       only macro input pins and carry 2,614 faults that ATPG classed
       ATPG-untestable, which count against coverage. In revision 3 they lie
       past the XOR taps, and the specification's list of what stays lost left
       them out, about 0.6% of coverage.
     - medium
     - The class is named in the ATPG record, with its count.
     - ATPG record of revision 3, coverage by cause
   * - 23 (F3)
     - The stuck-at-1 mask pin of row 18 could not be run, because the macro
       models held stuck cells only. A mask pin stuck at 0 could not be run
       either, because the bank model's memory starts unknown, so the cell
       behind the pin stays unknown through March C- and the compare records
       no failure that silicon would show.
     - medium
     - The bank model holds a named write mask pin at 1
       (``+stuck_mask_macro``, ``+stuck_mask_bit``), and ``+test=bist_fault``
       expects the failure at address 0 of that bank. A mask pin stuck at 0
       is not run, since the model's memory starts unknown.
     - ``+test=bist_fault`` with ``+stuck_mask_macro=9 +stuck_mask_bit=31``,
       which fails on the bank BIST of revision 2
   * - 24 (F4)
     - The interface specification and the integration notes, which are
       handed off, still described revision 2: March C- alone, read data at 0
       in scan, chains of 307 and 308 flops, the pattern set of release 1.2
       and no IDCODE 32'h3B1D_0A5B. A testbench written from the interface
       specification could not predict a bank failure at address 0.
     - medium
     - Both documents describe revision 3: the masked-write elements and the
       failures that they report, the scan-mode read data source, chains of
       316 or 317 flops and the IDCODE. The pattern figures are left to the
       ATPG record of the revision 3 run.
     - the interface specification and the integration notes
   * - 25 (F5)
     - The plan expected 1,600 to 2,000 more cells and 52.7% to 53.1%. The
       project's synthesis counted 58,434 cells for the first revision 3 RTL,
       6.9% over revision 2's 54,678, at about 53.3%, and 59,599 for a trial
       of the fix of row 21, at about 53.7%. The specification's unit counts
       and the score wrapper's cause text still described revision 2.
     - low
     - The specification gives the synthesis of revision 3 at commit
       ``5cdc472``, 58,192 cells and 53.33% of the kept core, with the growth
       of each wrapper, and the floorplan check holds 53.4%.
     - synthesis count, floorplan check (``scripts/utilization.tcl``)
   * - 26 (F6)
     - Synthesis adds 211 flops, not 192: the 192 observation flops and 19
       in the bank BIST's sequencer, field mask and expected values. The
       7,601 scan flops make chains of 316 or 317, not 312 to 316, and a load
       takes 318 tester cycles. The specification still gave the estimate of
       about 8,000 flops and 333 a chain.
     - low
     - The specification gives 7,601 scan flops and 316 or 317 a chain,
       which the 1% spread allows.
     - ``scripts/scan_report.tcl`` on the final netlist
   * - 27 (F7)
     - Only the observation register is gated. The 1,472 XOR and XNOR cells
       of the groups toggle with their inputs in function and BIST, all eight
       score trees on every write word, since write data and address reach
       every score wrapper, and the bank trees on every histogram write. That
       is about 0.5 to 1 mW, 1% to 2% of the workload power, against a
       statement that the logic draws no power in function.
     - low
     - The specification says that the trees toggle, and the power figure is
       taken from sign-off with revision 3's workload activity. Gating the
       trees would cost about one gate per input and is not done.
     - sign-off power and IR checks
   * - 28 (F8)
     - In ``scan_mode`` the eight 16-bit slices of a score wrapper read the
       same 16 register bits, so their eight reductions are one function. A
       leg of the final OR or AND of the compare stuck at its
       non-controlling value needs one slice to differ, which no load gives,
       about 20 faults a score wrapper. Proven untestable, they would be
       classed redundant and leave the count.
     - low
     - Open. The legs stay untestable. The ATPG report counts a fault proven
       untestable in the wrappers' test logic as untested, so these faults
       lower the coverage and are listed by cone.
     - ATPG record of revision 3
   * - 29 (F9)
     - The specification gave revision 2's unknown at the score banks'
       ``bist_error`` flops an RTL cause, but revision 2's RTL compare already
       read the bounded data and synthesis had restructured it as in row 21.
       A three-valued evaluation of those cones in the release 1.2 netlist,
       with ``scan_mode`` high, macro outputs unknown and 2,000 random loaded
       states, gave no unknown, so the report was probably pessimism of the
       ATPG model's three-valued pass.
     - low
     - The ATPG model keeps every point that its three-valued pass marks
       unknown under observation, the engine proves with the solver whether
       a macro output can reach it, and the step fails if one can. With the
       read select module no reduction reads raw macro data.
     - ATPG model step of revision 3, with no point left unproven, in the
       ATPG record
   * - 30 (F10)
     - Every observation group holds exactly one mask pin of each bank
       field. A fault that moves the one-hot field select, such as a stem on
       ``bucket3[1:0]`` that feeds the ``write_fields`` decode, flips one pin
       in each of two fields in every group and cancels everywhere. It is
       seen today only through ``bucket3``'s other loads, and BIST bypasses
       the functional decode.
     - low
     - Open. Tapping three of the four field mask nets once each at their
       stems, in three different groups, would close it and is not built.
     - none
   * - 31 (F11)
     - The plan gave about 512 cycles for the masked-write elements, where
       the RTL takes 768 and the banks finish after 1,408. The specification
       did not say that a mask pin stuck at 0 fails March C- at address 0. A
       bank failure at address 0 cannot tell a mask pin from a cell of word
       0.
     - low
     - The specification gives 768 and 1,408 cycles, and the interface
       specification gives both mask-pin failures at address 0. BIST_ADDR_m
       has no separate flag for a failure in a masked-write element.
     - text

The reviewer found consistent: no cancellation in the stated groups apart
from row 30, no combinational path from read data back to a macro input, no
change to function or to BIST with ``scan_mode`` low apart from the new
elements, the masked-write elements' detection of a mask pin stuck at 1 at
address 0 with the compare in step and every word left at zero, and the
revision 2 coverage arithmetic (91.42% over 424,032 faults). The TAP, the APB
registers and the rest of the interface specification were not part of this
review, and the wrappers' RTL was not read line by line.
