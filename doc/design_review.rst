Pictor-DTUQ design review
=========================

The plan was reviewed against the requirements alone, by reviewers who had no
part in it, working concrete cases through it. A second review of the plan
added S1 to S6. Each row gives the failing case, its severity, the fix, and the
test or run that covers it. "Planned" marks a test or run that has not happened yet.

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
     - Both Murphi models (the variant with more numbers than slots fails);
       bench ``reorder``: head held back and W+1 later DTUs returned, for W of
       4 to 32
   * - R2
     - A shared return buffer lets one line's release stall the other line and
       then the whole return link.
     - serious
     - An 8-word buffer and a credit counter per line; words of different lines
       interleave on the link.
     - Murphi message model; bench ``reorder``: lines 14 and 15, the
       returning line takes 193 cycles with and without the other releasing
   * - R3
     - A failed DTU's uncorrected number moved the window and made good DTUs
       late.
     - serious
     - Failed DTUs are dropped and counted, never stored, and never move the
       window.
     - Murphi message model (the variant where a failed DTU moves the window
       fails); bench ``reorder``: failed DTU 20 numbers ahead
   * - R4
     - The timeout fired while a retransmitted copy of the head was being
       written in place.
     - serious
     - No in-place overwrite. A slot is valid at its copy's last word, and the
       timeout waits for a copy of the head that is being written.
     - Murphi pipeline model; bench ``timeout``: copy started 64 to 1 cycles
       before the timeout
   * - R5
     - The switch was decided at two moments, so one symbol could be packed
       with both tables.
     - serious
     - One decision per symbol, at the row-0 read, with the active bit, capacity
       and status changing together.
     - Bench ``table_switch``: arms from 303 cycles before to 41 cycles after
       the end of the previous symbol, each symbol's bytes against the model;
       assertion in the table store
   * - R6
     - A 32-bit OLR word written alone into a maskless SRAM overwrote 24 other
       entries.
     - serious
     - OLR rows of four words are gathered and written whole. With S5 the table
       is written in address order, so no read-modify-write is needed.
     - Bench ``table_switch`` (downloads in address order during bursts) and
       ``table_errors`` (out-of-order downloads refused on all lines)
   * - R7
     - Aligned bursts offer more than the request link carries.
     - serious
     - Target: no stall up to 75% of the link; above that ``tone_ready`` paces
       the demodulator within the symbol period.
     - Bench ``workload``: 0 stall cycles; ``full_load``: 7,724 cycles for a
       symbol's bursts
   * - R8
     - A number skipped by the timeout was treated as released.
     - serious
     - A number counts as passed once the window has passed it, released or
       skipped. The frozen design drops it as a duplicate, and the late change
       gives it its own counter.
     - Bench ``timeout``: late copy of a skipped number counted as a
       duplicate
   * - R9
     - Top chains longer than partition chains.
     - minor
     - Chains are balanced per level; the spread over all 68 is reported.
     - Partition: 8 chains of 697 to 698 flops (run 4). Top chains and the
       shift simulation are planned
   * - R10
     - The size was counted at synthesis but is required as placed.
     - minor
     - ``PAGES_PER_LINE`` is set from a trial run through clock tree and hold
       repair.
     - Run 2: 21,767 cells at 32 pages after the tree and hold repair
   * - R11
     - A top clock root at the die centre cost most of the top's insertion
       share.
     - minor
     - Root at the centre of the eight partition clock pins.
     - Top clock tree run (planned)
   * - R12
     - The north band was short of horizontal tracks beside the root.
     - minor
     - Columns are combined in pairs before the root.
     - Top global route (planned)
   * - R13
     - An APB access reported an error although the core had carried it out.
     - minor
     - The core side returns the outcome with its acknowledge.
     - Bench ``apb_reset``: 42 writes racing 3 to 15 ns core reset pulses,
       both outcomes seen, none illegal
   * - R14
     - In test mode the APB flops were clocked far earlier than core flops.
     - minor
     - The test clock comes from the core tree, with lockup latches between
       the groups.
     - Shift-mode timing and scan shift simulation (planned)
   * - S1
     - After reset the first symbol was packed with an unwritten table, and
       every later DTU was cut in the wrong place.
     - serious
     - A per-line ``table_valid`` bit, set by the first switch. Until then
       symbols give no bytes.
     - Bench ``table_switch``: symbol 0 gives no bytes before the first
       table
   * - S2
     - Early grants on the request link collided with a DTU that bubbles had
       lengthened.
     - serious
     - The next request grant waits for the current packet's last word.
     - Bench ``workload`` and ``full_load`` with the request-link checker
   * - S3
     - After an error burst of more than half the number space, or a core reset
       while the far end kept counting, good DTUs were dropped as duplicates.
     - serious
     - Resynchronization after reset and after 81 - W failed or behind DTUs in
       a row. The message model showed that 128 - W fails when the far end
       repeats a number late, so the count allows for a repeat up to 48 DTUs
       late.
     - Murphi message model; bench ``timeout``: exact threshold, behind DTUs
       counted, a store clears the count, a number 200 ahead released
   * - S4
     - A switch armed between bursts was dropped although its symbol was still
       far away.
     - serious
     - An arm between bursts is decided at once and row 0 is read again.
     - Bench ``table_switch``: arms between bursts, including during the
       other line's burst
   * - S5
     - A second bit-swap written as a partial update brought back entries of an
       older table.
     - serious
     - Every update rewrites the whole staged table in address order, and an
       arm on an incomplete table is refused.
     - Bench ``table_errors``: out-of-order and partial downloads refused on
       all 16 lines
   * - S6
     - An APB access hung while the core reset was held.
     - serious
     - The core side of the handshake is reset from ``presetn`` and answers
       with an error while the core is in reset.
     - Bench ``core_reset``: APB accesses during the held core reset end with
       ``apb_pslverr``
   * - M1
     - A late retransmitted copy cleared the resynchronization count while the
       window stayed put, so after 128 - W further failures a new number 128
       ahead still read as behind and was dropped (message model trace).
     - serious
     - The count is 81 - W, which allows a repeat up to 48 DTUs late.
     - Murphi message model with the fix; the frozen count kept as a failing
       variant; bench ``reorder``: the trace at full size (synchronized after
       76 failures at W = 4, not after 77), and its converse
   * - M2
     - An ahead DTU decided in the cycle the head copy's last word was written
       skipped that head (pipeline model).
     - serious
     - A head is empty only when it holds no DTU and no copy of its number is
       being stored.
     - Murphi pipeline model; bench ``reorder``: an ahead DTU right behind the
       head copy's last word, at W = 4, 16 and 32
   * - M3
     - The timeout expired in the cycle in which a copy of the head's first word
       was accepted (pipeline model).
     - serious
     - The head also counts as being stored while its first word is decided.
     - Murphi pipeline model; bench ``timeout``: the copy's first word swept
       cycle by cycle from 4 before to 4 after the expiry

Rows M1 to M3 come from the Murphi models of the reorder queue, which were run
against the reviewed plan before its RTL was written.

Cases the review did not reach are taken up by the specification and the first
runs: the packer's recovery after a core reset in mid-burst, bursts of the wrong
length, the credit round trip against the eight return words, hold on the
top-to-partition buses under 100 ps of skew, a track count of the north band,
and chain balance after the late change.

The late change (``DTUS_LATE``) was reviewed in the same way against the frozen
RTL of the reorder queue and the status port. Its cases were worked cycle by
cycle, and the doubtful ones were simulated on the frozen modules with 64-byte
DTUs at 32 pages (W = 32). Cycles below are those of the partition's ports.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A copy of the head comes while the head is released. The Late copies
       table counts a copy decided in the release cycle as an in-window
       duplicate only. The line decides nothing in that cycle, because the
       release read holds its SRAM until the last word is read. The copy is
       decided after the reads against the advanced ``next`` and counts as
       late. With ``out_grant`` in cycle 30, a copy whose first word is on
       ``ret_*`` in cycle 28 is an in-window duplicate, and one in cycles 29
       to 33 is decided in cycle 35 as late.
     - serious
     - The RTL stays. The row is reworded: no copy is decided during a
       release, a copy decided before it is an in-window duplicate and one
       decided after it is late. With the line's buffer empty, the copy's
       first word must be on ``ret_*`` two cycles before ``out_grant`` to be
       dropped in the window.
     - Bench ``late`` (late change): a copy of the head sent 0 to 5 cycles
       after the head's last word, ``DTUS_DUPLICATE`` + 1 at every offset and
       ``DTUS_LATE`` + 1 from the first late offset on
   * - L2
     - ``TIMEOUT`` is 20, head 11 is empty and 12 is held. A duplicate of 12
       is followed back to back by a copy of 11. In the expiry cycle the
       copy's first word is in the return input register, but the front
       register holds the duplicate's last word, so 11 is skipped and the
       copy is decided one cycle later as late. Sent alone at the same time,
       the copy is stored. Reordering promises no skip while the copy's first
       word is at the line's input, and Late copies gives that as the reason
       why a skip and a decision never meet.
     - minor
     - No RTL change. The timer is held only for a start word that is the
       next word the line takes, which still keeps every skip apart from
       every decision. Reordering and the Late copies row are reworded to
       say so.
     - Bench ``late`` (late change): a copy of a number skipped by the
       timeout counts as lost, then as duplicate and late. The copy right
       behind a dropped duplicate, swept across the expiry, is not run
   * - L3
     - After a core reset the line stores DTU 10 and then takes a copy of 9,
       which is behind. The first read of ``DTUS_LATE`` after the reset
       returns 1, while Late copies says that it returns 0.
     - minor
     - The sentence is reworded: after the reset the counter reads 0 until
       the first late copy is counted.
     - Bench ``late_status`` (late change): resets 0 to 8 cycles after a late
       copy, the first read after each returns 0 and counting starts again
       from 0
   * - L4
     - The Late change section counts about 100 gates. A trial synthesis of
       the added logic alone at the slow corner (both event registers and
       the select register of each line, the two counters, the word 15
       decode and the merge into the read data) gave 38 flops and 146
       gates, 24.2 um\ :sup:`2`, or 26.9 um\ :sup:`2` after the scan swap. In the routed
       partition of run 11 the kept region is 12 x 12.5 um midway between the
       reorder SRAMs, where the Floorplan section says beside them. The
       status port's answer register lies about 100 um away at the west
       edge.
     - minor
     - The estimate becomes 38 flops and about 150 gates. They still fill
       the region to under a quarter once its fill and decap cells are
       removed. The 16 gates that merge the count into the read data are
       placed beside the answer register, outside the region.
     - ECO run (``runs/014_pair_eco``): 181 cells added, the read-path gates
       beside the answer registers and the rest in the kept region
