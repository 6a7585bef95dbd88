Pictor-DTUQ design review
=========================

The plan was reviewed against the requirements alone, by reviewers who had no
part in it, working concrete cases through it. A second review of the plan
added S1 to S6. Each row gives the failing case, its severity, the fix, and the
test or run that covers it. "Planned" marks a test that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 16 pages a 1,020-byte DTU takes 4 pages, but the window admitted 16
       numbers. With the head missing, the next four fill every page and the
       fifth blocks the return link, so the retransmitted head never arrives.
     - serious
     - W = floor(pages / pages per DTU) slots with fixed page groups, and a
       window of W numbers.
     - Murphi models; bench reorder case with the head held back and W+1 later
       DTUs returned (planned)
   * - R2
     - A shared return buffer lets one line's release stall the other line and
       then the whole return link.
     - serious
     - An 8-word buffer and a credit counter per line; words of different lines
       interleave on the link.
     - Murphi model; bench case with line 0 releasing while line 1 returns
       (planned)
   * - R3
     - A failed DTU's uncorrected number moved the window and made good DTUs
       late.
     - serious
     - Failed DTUs are dropped and counted, never stored, and never move the
       window.
     - Murphi model; bench case with a failed DTU 20 numbers ahead (planned)
   * - R4
     - The timeout fired while a retransmitted copy of the head was being
       written in place.
     - serious
     - No in-place overwrite. A slot is valid at its copy's last word, and the
       timeout waits for a copy of the head that is being written.
     - Murphi pipeline model; bench sweep of the retransmission time against the
       timeout (planned)
   * - R5
     - The switch was decided at two moments, so one symbol could be packed
       with both tables.
     - serious
     - One decision per symbol, at the row-0 read, with the active bit, capacity
       and status changing together.
     - Bench table cases, and an assertion that a symbol's rows come from one
       half (planned)
   * - R6
     - A 32-bit OLR word written alone into a maskless SRAM overwrote 24 other
       entries.
     - serious
     - OLR rows of four words are gathered and written whole. With S5 the table
       is written in address order, so no read-modify-write is needed.
     - Bench table cases: full download in order, and out of order refused at
       the arm (planned)
   * - R7
     - Aligned bursts offer more than the request link carries.
     - serious
     - Target: no stall up to 75% of the link; above that ``tone_ready`` paces
       the demodulator within the symbol period.
     - Bench ``workload`` (``tone_stall_cycles``) and ``full_load`` (planned)
   * - R8
     - A number skipped by the timeout was treated as released.
     - serious
     - A number counts as passed once the window has passed it, released or
       skipped. The frozen design drops it as a duplicate, and the late change
       gives it its own counter.
     - Bench case: timeout skip, then the late copy (planned)
   * - R9
     - Top chains longer than partition chains.
     - minor
     - Chains are balanced per level; the spread over all 68 is reported.
     - Chain check in CI, scan shift simulation (planned)
   * - R10
     - The size was counted at synthesis but is required as placed.
     - minor
     - ``PAGES_PER_LINE`` is set from a trial run through clock tree and hold
       repair.
     - Runs table (planned)
   * - R11
     - A top clock root at the die centre cost most of the top's insertion
       share.
     - minor
     - Root at the centre of the eight partition clock pins.
     - Top clock tree run, insertion-delay script (planned)
   * - R12
     - The north band was short of horizontal tracks beside the root.
     - minor
     - Columns are combined in pairs before the root.
     - Top global route overflow (planned)
   * - R13
     - An APB access reported an error although the core had carried it out.
     - minor
     - The core side returns the outcome with its acknowledge.
     - Bench ``apb_reset`` run (planned)
   * - R14
     - In test mode the APB flops were clocked far earlier than core flops.
     - minor
     - The test clock comes from the core tree, with lockup latches between
       the groups.
     - Shift-mode timing at the fast corner, scan shift simulation (planned)
   * - S1
     - After reset the first symbol was packed with an unwritten table, and
       every later DTU was cut in the wrong place.
     - serious
     - A per-line ``table_valid`` bit, set by the first switch. Until then
       symbols give no bytes.
     - Bench table case: first symbol after reset (planned)
   * - S2
     - Early grants on the request link collided with a DTU that bubbles had
       lengthened.
     - serious
     - The next request grant waits for the current packet's last word.
     - Bench ``workload`` and ``full_load``, with the request-link protocol
       checker (planned)
   * - S3
     - After an error burst of more than half the number space, or a core reset
       while the far end kept counting, good DTUs were dropped as duplicates.
     - serious
     - Resynchronization after reset and after 81 - W failed or behind DTUs in
       a row. The message model showed that 128 - W fails when the far end
       repeats a number late, so the count allows for a repeat up to 48 DTUs
       late.
     - Murphi model; bench reorder case with a long error burst (planned)
   * - S4
     - A switch armed between bursts was dropped although its symbol was still
       far away.
     - serious
     - An arm between bursts is decided at once and row 0 is read again.
     - Bench table case: arm between bursts (planned)
   * - S5
     - A second bit-swap written as a partial update brought back entries of an
       older table.
     - serious
     - Every update rewrites the whole staged table in address order, and an
       arm on an incomplete table is refused.
     - Bench table case: partial and out-of-order updates refused (planned)
   * - S6
     - An APB access hung while the core reset was held.
     - serious
     - The core side of the handshake is reset from ``presetn`` and answers
       with an error while the core is in reset.
     - Bench ``core_reset`` run (planned)

Cases the review did not reach are taken up by the specification and the first
runs: the packer's recovery after a core reset in mid-burst, bursts of the wrong
length, the credit round trip against the eight return words, hold on the
top-to-partition buses under 100 ps of skew, a track count of the north band,
and chain balance after the late change.
