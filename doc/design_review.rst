Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets, and every fault below was shown with a failing
case and then fixed in the plan.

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
