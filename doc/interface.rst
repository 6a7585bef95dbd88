Pictor-DTUQ interface
=====================

This page gives what is seen at the ports and registers of the subsystem ``dtuq``
and of its partition ``dtuq_pair``, fully enough to build a testbench from. The
design itself is described in the specification (*Pictor-DTUQ specification*).
All core-domain signals are sampled on the rising edge of ``clk``, and the APB
signals on the rising edge of ``pclk``. "Cycle k" is the clock period that ends
with the k-th rising edge, so a signal driven from a register in cycle k is
sampled by its receiver at the end of cycle k.

Subsystem ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 8 10 22

   * - Interface
     - Ports
     - Dir
     - Edge
     - Budget (``func``)
   * - Tones
     - ``tone_valid[7:0]``, ``tone_line[7:0]``, ``tone_last[7:0]``, ``tone_data[255:0]``
     - in
     - south
     - 450 ps
   * -
     - ``tone_ready[7:0]``
     - out
     - south
     - 450 ps
   * - RS request
     - ``rs_req_valid``, ``rs_req_sop``, ``rs_req_eop``, ``rs_req_line[3:0]``, ``rs_req_data[127:0]``
     - out
     - north
     - 400 ps
   * -
     - ``rs_req_credit``
     - in
     - north
     - 400 ps
   * - RS return
     - ``rs_ret_valid``, ``rs_ret_sop``, ``rs_ret_eop``, ``rs_ret_line[3:0]``, ``rs_ret_seq[7:0]``, ``rs_ret_pass``, ``rs_ret_data[127:0]``
     - in
     - north
     - 400 ps
   * -
     - ``rs_ret_credit[15:0]``
     - out
     - north
     - 400 ps
   * - DTU output
     - ``dtu_out_valid``, ``dtu_out_sop``, ``dtu_out_eop``, ``dtu_out_line[3:0]``, ``dtu_out_seq[7:0]``, ``dtu_out_data[127:0]``
     - out
     - north
     - 550 ps
   * - OLR updates
     - ``olr_valid``, ``olr_line[3:0]``, ``olr_addr[8:0]``, ``olr_data[31:0]``
     - in
     - west
     - 500 ps
   * -
     - ``olr_ready``
     - out
     - west
     - 500 ps
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - west
     - 4.5 ns, ``pclk``
   * -
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - west
     - 4.5 ns, ``pclk``
   * - Clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - in
     - west
     - resets asynchronous
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[67:0]``
     - in
     - west
     - ``shift`` mode
   * -
     - ``scan_out[67:0]``
     - out
     - west
     - ``shift`` mode

In functional use ``scan_en`` and ``test_mode`` are held low. Chains
``scan_in[8p+7:8p]`` to ``scan_out[8p+7:8p]`` run through partition p and
chains 64 to 67 through the top logic.

Tone streams
------------

Stream p (bits ``[p]`` of the control ports and ``tone_data[32p+31:32p]``) feeds
partition p, which serves lines 2p and 2p+1. A beat is transferred in a cycle in
which both ``tone_valid[p]`` and ``tone_ready[p]`` are high. Each beat carries
two tones: tone 2k in ``tone_data[11:0]`` and tone 2k+1 in ``tone_data[27:16]``
of the stream's word, with bits 15:12 and 31:28 ignored. ``tone_line[p]``
selects line 2p + ``tone_line[p]``.

A symbol burst delivers the 4,096 tones of one symbol of one line in 2,048
beats, tones in increasing order, with ``tone_last`` on beat 2,047. The beats of
a burst need not be consecutive, but a burst of one line must end before a burst
of the other line of the same stream starts. A burst that breaks these rules is
handled as follows, and counted in the line's ``SYMBOL_ERRORS``:

* ``tone_last`` on a beat other than 2,047 ends the symbol there.
* Beat 2,047 without ``tone_last`` ends the symbol as if it had been set, and the
  next beat of the line starts a new symbol.
* A beat of the other line while a burst is in progress ends the burst in
  progress there, and starts a burst of the new line.

``tone_ready[p]`` is low while either line's DTU ring lacks room for the bytes
that a further beat could bring, while a table row that the next beat needs is
being read, during reset and for a few cycles after it. The demodulator must hold
a beat until it is taken. The sustained target is that ``tone_ready`` never falls
while the total load stays within 75% of the request link, with ``DTU_BYTES`` of
at least 354 on every line (see the specification, Throughput).

Bit-loading tables
------------------

Each line has two table halves of 4,096 four-bit entries. Entry t gives the bit
count of tone t, from 0 to 12; a value of 13 to 15 is an error. One half is
active (used by the packer) and the other is staged (written over the OLR
stream).

OLR updates
^^^^^^^^^^^

A beat is transferred when ``olr_valid`` and ``olr_ready`` are both high. It
writes word ``olr_addr`` (0 to 511) of the staged half of line ``olr_line``.
Word w holds the entries of tones 8w to 8w+7, tone 8w+i in bits 4i+3 to 4i.

A staged table is complete when words 0 to 511 have been written in address
order since the line's last switch or reset, with no other word between them.
A word at address 0 always restarts the count. A word at any other address
that is not the next expected one marks the staged table incomplete until the
next word 0. The running sum of the entries of every word taken since the last
word 0, switch or reset is readable as ``STAGED_CAPACITY``, with a flag for an
entry above 12. Both are cleared at a switch.

While a switch is armed on the line, OLR words for that line are discarded
(taken from the port, not written) and counted in ``UPDATES_DISCARDED``.

``olr_ready`` may fall for a few cycles at a time. It is low during reset.

Switches
^^^^^^^^

Symbols of each line are numbered from 0 after reset by ``SYMBOL_COUNT``, which
counts completed symbols (short and interrupted ones too), so the symbol being received, or the next one between
bursts, has number ``SYMBOL_COUNT``. Software writes the target symbol number
to ``SWITCH_COUNT[l]`` and then writes l to ``ARM``.

An arm is refused, and counted in ``SWITCH_ERRORS`` with the sticky
``switch_error`` flag set, when the staged table is incomplete or holds an entry
above 12. Otherwise the line is armed with count C, replacing any earlier arm.

The switch takes effect at the first beat of symbol C. The decision is made
once for that symbol:

* at the read of row 0 for symbol C, which takes place during the last 16
  beats of symbol C - 1, or
* if the line is armed, or re-armed, between the end of symbol C - 1 and the
  first beat of symbol C, at once. Row 0 is then read again from the new half,
  and ``tone_ready`` may fall for a few cycles meanwhile.

An arm that lands after the row-0 read and before the end of symbol C - 1 is
decided as one between bursts, once the burst has ended.

At a switch the active half, ``ACTIVE_CAPACITY`` and ``table_valid`` change
together with the first beat of symbol C, the arm is cleared, and the new
staged half (the old active half) becomes incomplete. An arm whose count is
already behind the coming symbol (C - S mod 65,536 at or above 32,768, with S
the coming symbol's number) is dropped at the next decision, with
``SWITCH_ERRORS`` counted and ``switch_error`` set. An arm ahead of S waits.

Until a line's first switch after reset, ``table_valid`` is low and its symbols
are accepted and counted but produce no bytes.

Data-frame bytes
^^^^^^^^^^^^^^^^

For each beat, the line's bit queue receives the low b(2k) bits of tone 2k,
then the low b(2k+1) bits of tone 2k+1, least significant bit first, where b(t)
is the active table's entry for tone t. Bytes are cut from the queue in order,
with the first bit in a byte's bit 0. At the end of a symbol the bits left over
(capacity mod 8) are dropped, so each symbol gives exactly floor(capacity / 8)
bytes, where capacity is the sum of the active table's entries.

DTUs
----

Each line's byte stream is cut into DTUs of ``DTU_BYTES`` bytes (64 to 1,020).
DTU boundaries follow the byte count only, across symbol boundaries. A DTU is
sent as ceil(``DTU_BYTES`` / 16) words of 16 bytes, byte i of a word in bits
8i+7 to 8i, and the last word is padded with zero bytes. Change ``DTU_BYTES``
only while the line carries no traffic, since the DTU in progress and the
reorder window take the size that is current when they use it.

RS request link
^^^^^^^^^^^^^^^

The subsystem sends each complete DTU as one packet: ``rs_req_valid`` on each
word, ``rs_req_sop`` on the first and ``rs_req_eop`` on the last, with
``rs_req_line`` constant. Words of one DTU may have cycles without
``rs_req_valid`` between them (bubbles), and packets never interleave. DTUs of
a line are sent in the order in which they were cut.

The subsystem holds a credit count, 128 words after reset. It starts a DTU
only when the count covers all its words, and takes them all at once, so a
started DTU never waits for credit. Each cycle with ``rs_req_credit`` high
returns one word of credit. The decoder must return each word's credit within
64 cycles of taking the word. The count never exceeds 128. While the core is in
reset no packet is started and the count is held at 128.

DTUs from the eight partitions are served round robin, one whole DTU per turn,
among the partitions whose offered DTU the credit count covers. With slower
credit return a large DTU can wait behind smaller ones without bound, since
they keep the count below what it needs.

RS return link
^^^^^^^^^^^^^^

The decoder returns each DTU as a packet: ``rs_ret_valid`` on each word,
``rs_ret_sop`` on the first, ``rs_ret_eop`` on the last, ``rs_ret_line`` on
every word, and ``rs_ret_seq`` and ``rs_ret_pass`` on the first word. Words of
packets of different lines may interleave, but the packets of one line follow
one another whole. A packet has ``ceil(DTU_BYTES/16)`` words.

Each line has its own credit. The decoder starts with 8 credits for every line
after the core reset, spends one for each word of the line, and gets one back
for each cycle in which ``rs_ret_credit[l]`` is high. The decoder must not send
a word without a credit. While the core is in reset ``rs_ret_credit`` is low
and returned words are ignored.

Reordering
^^^^^^^^^^

Sequence numbers are 8 bits and are compared modulo 256. Each line has a
window of W numbers starting at ``next``, the next number to release::

    rows per DTU      D = ceil(DTU_BYTES / 16)
    rows per page     R = 256 / PAGES_PER_LINE
    pages per DTU     G = ceil(D / R)
    window            W = floor(PAGES_PER_LINE / G)

For a passing number s, d = (s - ``next``) mod 256. It is in the window when
d < W, ahead when W <= d < 128, and behind when d >= 128. A returned packet is
handled at its first word:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Packet
     - Outcome
   * - ``rs_ret_pass`` low
     - Dropped, ``DTUS_FAILED`` + 1. Its number is not used.
   * - Passing, line not synchronized since reset
     - ``next`` := s, then stored as below. The line is synchronized.
   * - Passing, in the window, number not held and no copy being written
     - Stored. It becomes releasable at its last word.
   * - Passing, in the window, number held or a copy being written
     - Dropped, ``DTUS_DUPLICATE`` + 1.
   * - Passing, ahead
     - Held at the input while heads are released (valid) or skipped (empty,
       ``DTUS_LOST`` + 1 each) until s is in the window, then stored. An ahead
       DTU at the front skips empty heads also while a release is read, and is
       stored once the reads end.
   * - Passing, behind
     - Dropped, ``DTUS_DUPLICATE`` + 1 and ``DTUS_LATE`` + 1.

Each line counts packets in a row that failed or were behind. When the count
reaches 81 - W, the line is no longer synchronized: every passing number that
is not in the window then counts as ahead, whatever its distance. Storing a
packet clears the count and restores synchronization. In-window duplicates
leave the count as it is. Until the first passing number after the core reset
sets ``next``, failed packets leave the line waiting for it. The threshold
assumes that the far end sends a retransmitted copy of a number at most 48 DTUs
of the line after its first copy. With a longer delay a late copy can arrive
after the line has left synchronization, look far ahead, and flush the queue.

A head is empty, for the ahead rule and for the timeout, only when it holds no
DTU and no copy of its number is being stored or being decided at the line's
input.

The head is released when it is valid. When the head is empty and another
number in the window is held, a per-line timer counts cycles. It restarts
whenever the head changes or that condition ends. When it reaches ``TIMEOUT``
(0 turns it off), the head is skipped (``DTUS_LOST`` + 1) in the next cycle,
unless a copy of the head's number is being stored or the next word the line
takes is a start word (at the front of the line's buffer, or in the return
input register while that buffer is empty). A copy of the head's number that is
being stored is therefore released, not skipped. A copy that waits behind other
words of the line does not hold the skip back.

A write to ``DTU_BYTES`` that changes the pages per DTU empties the line's
slots without counting them and drops a copy being stored; ``next`` and the
synchronization are kept.

DTU output
^^^^^^^^^^

Released DTUs leave on ``dtu_out_*``, one packet per DTU, ``dtu_out_sop`` with
``dtu_out_seq`` on the first word, ``dtu_out_eop`` on the last and
``dtu_out_line`` on every word, with no bubble between the words of a packet.
Packets never interleave, and while further DTUs are releasable the next
packet follows the last word of the previous one with no idle cycle. For each
line the numbers on ``dtu_out_seq`` increase (modulo 256), and a number that
was skipped shows as a gap. The output has no back-pressure. Partitions are
served round robin, one DTU per turn.

Release latency: when a DTU is the head of its line and no other DTU is
contending for the same partition or the output (no packet of the same
partition within 8 cycles, and no failed or dropped packet of the same line
just before it, which adds one cycle), its first word is on
``dtu_out_*`` 10 cycles after the cycle in which its last word was on
``rs_ret_*``. The specification's bound is 12.

APB
---

An APB3 slave on ``pclk``. ``apb_pready`` is low in the access phase until the
core domain has carried out the access, which takes a few ``pclk`` cycles
because the request crosses to ``clk`` and the answer back. ``apb_paddr[1:0]``
are ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Target
   * - 0x000 to 0x0FF
     - Top registers. Unlisted words read 0 and ignore writes.
   * - 0x100 + 0x100 p to 0x1FF + 0x100 p
     - Partition p (0 to 7) status port, word (``paddr`` - 0x100 - 0x100 p) / 4
   * - 0x900 to 0xFFF
     - No target. ``apb_pslverr`` is set, reads return 0.

Bits that a register table does not list read 0.

An access that the core domain cannot carry out because the core is in reset
completes with ``apb_pslverr`` and has no effect. An access that was carried out
never reports an error. An APB reset abandons an access in progress; a write in
progress may or may not take effect.

Top registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x44545551
   * - 0x004
     - ``CONFIG``
     - RO
     - [5:0] ``PAGES_PER_LINE``
   * - 0x008
     - ``ARM``
     - WO
     - A write arms line ``pwdata[3:0]`` with ``SWITCH_COUNT`` of that line. Reads 0.
   * - 0x00C
     - ``REQ_CREDITS``
     - RO
     - [7:0] credit count of the RS request link
   * - 0x040 + 4 l
     - ``SWITCH_COUNT[l]``
     - RW
     - [15:0] target symbol number for line l, reset 0

Partition registers
^^^^^^^^^^^^^^^^^^^

Word ``32 j + i`` of partition p belongs to its local line j (line 2p + j). The
counters are 16 bits, count up from 0 after reset, wrap, and ignore writes.
Unlisted words read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - i
     - Name
     - Access
     - Contents
   * - 0
     - ``DTU_BYTES``
     - RW
     - [9:0] DTU size in bytes (Q x N), reset 1,020. A written value (all 32 bits, unsigned) outside 64 to 1,020 is stored as the nearer bound.
   * - 1
     - ``TIMEOUT``
     - RW
     - [19:0] head timeout in cycles, 0 = off, reset 0
   * - 2
     - ``SWITCH_STATUS``
     - RO, W1C
     - [0] active half, [1] ``table_valid``, [2] armed, [3] staged table complete, [4] ``switch_error`` (sticky, write 1 to clear), [31:16] count of the last accepted arm
   * - 3
     - ``ACTIVE_CAPACITY``
     - RO
     - [15:0] bits per symbol of the active table
   * - 4
     - ``STAGED_CAPACITY``
     - RO
     - [15:0] sum of the staged entries written so far, modulo 65,536, [16] an entry above 12 was written
   * - 5
     - ``SYMBOL_COUNT``
     - RO
     - [15:0] completed symbols
   * - 6
     - ``DTUS_SENT``
     - RO
     - DTUs sent on the RS request link
   * - 7
     - ``DTUS_RELEASED``
     - RO
     - DTUs released on the output
   * - 8
     - ``DTUS_FAILED``
     - RO
     - returned DTUs with the pass flag low
   * - 9
     - ``DTUS_LOST``
     - RO
     - numbers skipped, by an ahead number or the timeout
   * - 10
     - ``DTUS_DUPLICATE``
     - RO
     - passing copies dropped (number held, being stored, or behind), late copies included
   * - 11
     - ``SYMBOL_ERRORS``
     - RO
     - bursts of the wrong length or interrupted
   * - 12
     - ``UPDATES_DISCARDED``
     - RO
     - OLR words dropped while armed
   * - 13
     - ``SWITCH_ERRORS``
     - RO
     - arms refused and switches dropped
   * - 14
     - ``WINDOW``
     - RO
     - [7:0] ``next``, [8] synchronized, [21:16] W
   * - 15
     - ``DTUS_LATE``
     - RO
     - passing copies dropped because their number is behind (late change; reads 0 in the frozen design)

Late copies
^^^^^^^^^^^

The far end can retransmit a DTU after its number has already left the window.
A number has passed once ``next`` has moved beyond it, whether its DTU was
released or the number was skipped (by an ahead number or the timeout). A
passing copy of such a number arrives behind the window and is dropped. The
late change counts these copies per line in ``DTUS_LATE`` (word 15), a 16-bit
counter that counts up from 0 after the core reset, wraps, and ignores writes.

``DTUS_DUPLICATE`` keeps its meaning: every passing copy that is dropped, in the
window or behind it. A late copy is therefore counted in both, and
``DTUS_DUPLICATE`` - ``DTUS_LATE`` is the number of copies dropped in the
window. No other drop touches ``DTUS_LATE``. The cases at the edges are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Counted as
   * - Copy of a skipped number, after the skip
     - Behind, so ``DTUS_DUPLICATE`` + 1 and ``DTUS_LATE`` + 1, as for a released number.
   * - Copy arriving while its number is released
     - A line decides no copy while its SRAM is read for a release, which starts in the cycle in
       which ``next`` moves past the number. A copy decided before that cycle is dropped in the
       window, ``DTUS_DUPLICATE`` + 1 only. A copy decided after it is late, ``DTUS_DUPLICATE`` + 1
       and ``DTUS_LATE`` + 1. With no other word of the line waiting, a copy whose first word is on
       the partition's ``ret_*`` two or more cycles before ``out_grant`` of its number is dropped
       in the window, and a later one is late.
   * - Copy of a number in the cycle the number is skipped
     - Cannot happen. The timeout does not skip while the next word the line takes is a start
       word, and an ahead skip happens only while the front register holds the ahead number. A copy
       whose first word waits behind other words of the line at the skip is decided later, as
       behind.
   * - Passing copy while the line is not synchronized
     - Never late: every number outside the window counts as ahead, and the first passing number
       after the core reset sets ``next``.
   * - Late copy that ends synchronization
     - Counted as late, then the line leaves synchronization as for any other behind copy.
   * - Both lines at once
     - Each line has its own counter and its own decision, so both count in the same cycle.

A copy decided in cycle d is included in both counters from cycle d + 3 on.
A status read requested in cycle k returns the count of cycle k + 2, so a
read of ``DTUS_LATE`` in the cycle in which the counter moves returns the old
or the new count by that rule, never a mixture. The core reset clears the
counter with the other counters, and a copy whose count has not reached the
counter when the reset begins is not counted. After the reset the counter
reads 0 until the first late copy after the reset is counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Table SRAM: packer read, row-0 re-read, OLR row write
     - The packer's reads win. A gathered OLR row waits, and ``olr_ready`` falls
       while it waits and a further word would need the buffer. No tone beat
       ever waits for an OLR write.
   * - Arm and an OLR word in the same cycle at a partition
     - The word comes first, and the arm is checked after it. Later words for
       an armed line are discarded.
   * - Arm and the first beat of its line in the same cycle
     - The arm comes first. The beat waits one cycle while the arm is checked.
   * - Arm and the row-0 read in the same cycle
     - The arm is taken after the read, so the decision for that symbol is the
       "between bursts" one, made once the burst has ended.
   * - OLR word and a tone beat of one line
     - The order at the partition is free when they reach ``olr_*`` and
       ``tone_*`` within 4 cycles of each other. A word passes two to five
       registers on its way to its partition (one more for each column east)
       and a beat one or two (one more for the north row), so the two paths
       differ by up to 4 cycles, at partition 3.
   * - ``switch_error`` set and cleared in the same cycle
     - It stays set.
   * - Assembler SRAM: row write and request read
     - The write wins, and the request packet shows a bubble.
   * - Reorder SRAM: release read and return write of one line
     - The release wins. Return words wait in the line's buffer and its credits
       stop.
   * - Reorder: timeout and a copy of the head being stored
     - The timer waits and the copy is released.
   * - Reorder: two copies of one number
     - The first stored (or being stored) copy wins, the later one is a duplicate.
   * - Output merge and request arbiter: several partitions ready
     - Round robin from the partition after the last one served.
   * - APB access and a core reset
     - An access that reaches the core while it is in reset ends with
       ``apb_pslverr`` and no effect. An access carried out before the reset
       ends without error.
   * - APB access and an APB reset
     - The access is abandoned and ``apb_pready`` stays low until a new one.
       A write may or may not have taken effect.

Resets
------

``rst_n`` resets the core domain: every partition, the arbiter, router, merge,
scheduler, top registers, and the core side of the APB handshake's outcome.
The SRAM contents are not cleared. ``rst_n`` must be held low for at least 3
``clk`` cycles and ``presetn`` for at least 3 ``pclk`` cycles, since each passes
a two-flop synchronizer. After a core reset, registers read their reset values:
0 unless the register table says otherwise (the active half is 0 and
``ACTIVE_CAPACITY`` is 0). While the core is in reset, and until its
synchronizer and fan-out have released it (at most 4 ``clk`` cycles after
``rst_n`` rises), ``tone_ready``, ``olr_ready`` and ``rs_ret_credit`` are low,
no RS request or output packet starts, and returned words are ignored. A packet
cut off by the reset is not completed. These outputs are low from the 9th
``clk`` edge after ``rst_n`` falls. The decoder may send its first return word
in the cycle ending with the 5th ``clk`` edge after ``rst_n`` rises. The first access after the core reset
ends is carried out normally.

``presetn`` resets the APB slave and the handshake registers on both sides. The
core keeps running, so traffic on the tone, RS and output links is not
disturbed. While the core is held in reset and ``presetn`` is high, APB
accesses complete with ``apb_pslverr``.

Partition ports
---------------

These are the internal ports between the top and each partition, given for
integration. Every partition port is registered inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 14 56 8 22

   * - Group
     - Ports
     - Dir
     - Edge
   * - Tones
     - ``tone_valid``, ``tone_line``, ``tone_last``, ``tone_data[31:0]``
     - in
     - south
   * -
     - ``tone_ready``
     - out
     - south
   * - Request
     - ``req_grant``
     - in
     - north, west third
   * -
     - ``req_pending``, ``req_words[6:0]``, ``req_valid``, ``req_sop``, ``req_eop``, ``req_line``, ``req_data[127:0]``
     - out
     - north, west third
   * - Return
     - ``ret_valid``, ``ret_sop``, ``ret_eop``, ``ret_line``, ``ret_seq[7:0]``, ``ret_pass``, ``ret_data[127:0]``
     - in
     - north, middle third
   * -
     - ``ret_credit[1:0]``
     - out
     - north, middle third
   * - Release
     - ``out_grant``
     - in
     - north, east third
   * -
     - ``out_request``, ``out_words[6:0]``, ``out_valid``, ``out_sop``, ``out_eop``, ``out_line``, ``out_seq[7:0]``, ``out_data[127:0]``
     - out
     - north, east third
   * - Control
     - ``olr_valid``, ``olr_line``, ``olr_addr[8:0]``, ``olr_data[31:0]``, ``sw_valid``, ``sw_line``, ``sw_count[15:0]``, ``stat_valid``, ``stat_write``, ``stat_addr[5:0]``, ``stat_wdata[31:0]``
     - in
     - west
   * -
     - ``olr_ready``, ``stat_rvalid``, ``stat_rdata[31:0]``
     - out
     - west
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``
     - in
     - west
   * -
     - ``scan_out[7:0]``
     - out
     - west

``rst_n`` of a partition is already synchronous to ``clk``. Line fields are the
local line (0 or 1); the top adds and strips the partition number.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Handshake
     - Timing at the partition's ports
   * - Tones
     - A beat transfers in a cycle with ``tone_valid`` and ``tone_ready`` high.
       ``tone_ready`` comes from a register.
   * - Request
     - ``req_pending`` high offers a complete DTU of line ``req_line`` with
       ``req_words`` words; the offer does not change until it is granted.
       ``req_line`` gives the offer's line while ``req_valid`` is low and the
       packet's line on each packet word.
       ``req_grant`` is a one-cycle pulse. If it is high in cycle k, the packet
       starts in cycle k+3 or later and may hold bubbles. From cycle k+2 on,
       ``req_pending`` describes the next DTU. The top grants no other DTU
       before this packet's ``req_eop`` has reached it.
   * - Return
     - Packets as on ``rs_ret_*``, with the local line. ``ret_credit[j]`` pulses
       once for each word that leaves line j's 8-word buffer.
   * - Release
     - ``out_request`` high offers a releasable DTU with ``out_words`` words.
       ``out_grant`` is a one-cycle pulse. If it is high in cycle k, the packet
       is on ``out_*`` in cycles k+3 to k+2+``out_words``, with no bubble.
       From cycle k+2 on, ``out_request`` describes the next DTU. A grant may
       come in the last cycle of the previous packet's reads (cycle
       k + ``out_words`` at the earliest), and the packets then follow each
       other with no gap.
   * - OLR
     - A word transfers in a cycle with ``olr_valid`` and ``olr_ready`` high.
   * - Switch
     - ``sw_valid`` is a one-cycle pulse that arms line ``sw_line`` with
       ``sw_count``.
   * - Status
     - ``stat_valid`` in cycle k gives ``stat_rvalid`` in cycle k+3, with
       ``stat_rdata`` for a read and 0 for a write. Accesses may follow each
       other in every cycle.
