Pictor-DTUQ specification
=========================

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip. It takes the demapped tones of every line from the
vectoring demodulator, packs them into data-frame bytes with the line's
bit-loading table, cuts the bytes into DTUs, sends each DTU to the chip's shared
Reed-Solomon decoder, takes the corrected DTUs back, puts each line's DTUs in
order again, retransmitted copies included, and hands them to the bonding
layer. It runs at 1.0 GHz in ASAP7.

The design is built as eight identical hardened partitions (``dtuq_pair``), each
serving two lines, under a top level (``dtuq``). The ports, protocols and
registers are given in *Pictor-DTUQ interface*, which is normative for anything
seen from outside. This page explains how the design works, and derives its
floorplan, clocking, sizes and margins.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Use
   * - ``clk``
     - Core clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. In ``test_mode`` the APB
       domain runs on ``clk`` instead.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin
   * - ``func``
     - Functional mode, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - Scan shift, ``scan_en`` = 1, ``test_mode`` = 1, every clock at 100 MHz

Every register is reset synchronously, because the kit's scan flops have no
asynchronous reset. Each reset pin passes a two-flop synchronizer in its own
domain. The core reset then reaches each partition through one register per
partition, placed in the west band, so that a partition's ``rst_n`` input is
already synchronous. ``presetn`` is also synchronized into ``clk`` to reset the
core side of the APB handshake. That side must keep answering while the core
is held in reset, so it cannot be reset by ``rst_n``.

A reset of one domain leaves the other running. What the ports show during and
after each reset is given in the interface page.

Data flow
---------

Each partition has five units, in data-flow order from its south edge to its
north edge.

Tone packer and table store
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The packer takes one beat of two tones a cycle. For each tone it looks up the
bit count in the line's active table half, appends that many low bits of the
tone to the line's bit queue, and emits zero to three bytes a cycle. The table
store keeps one ``fakeram_256x128`` per line. Rows 0 to 127 are half 0 and rows
128 to 255 are half 1, with 32 four-bit entries a row, so each row serves 16
beats. The packer reads the next row while the current one is in use, and its
reads always win the SRAM.

OLR words arrive for the staged half. A row is written only when its four words
have been gathered, because the SRAM has no write mask. We require that each
update rewrites the whole staged table in address order. Since the staged half
is the old active half after every switch, a partial update would bring back
entries of a table two switches old, and a bit-swap keeps the total, so the
capacity check would not see it. The store sums the entries and flags any
entry above 12 while the words are written, so the sum is ready as soon as the
last word lands and needs no SRAM reads of its own.

A switch is decided once for each symbol, when row 0 of the coming symbol is
read, which is during the last 16 beats of the line's previous symbol. At that
moment the row is read from the half that the coming symbol will use, and the
active bit, the capacity and the status change together with its first beat.
An arm that comes while the line is between bursts is decided at once, and row 0
is read again. An arm for a count already behind is dropped with a sticky
error. A line has no valid table after reset, and its symbols give no bytes
until the first switch. Otherwise the first symbol would be packed with whatever
the SRAM held at power-up, and every later DTU would be cut in the wrong place.

DTU assembler
^^^^^^^^^^^^^

The assembler writes each line's bytes into a ring of whole 16-byte rows in one
shared ``fakeram_256x128``: rows 0 to 127 for line 0 and rows 128 to 255 for
line 1. Each DTU starts on a new row, so a DTU of up to 1,020 bytes takes at most
64 rows and a ring holds two. When a DTU is complete the partition offers it to
the top's request arbiter with its word count, and streams its rows after the
grant. Row writes win over reads, because the packer cannot wait, so a packet
on the request link may hold bubbles. ``tone_ready`` falls while either ring is
too full to take the bytes that a further beat could bring.

Reorder queue
^^^^^^^^^^^^^

Each line has one ``fakeram_256x128`` cut into ``PAGES_PER_LINE`` pages. A DTU
of D rows needs G pages, and the line has W = floor(``PAGES_PER_LINE`` / G)
slots, each owning a fixed group of pages. The window is the W numbers from the
next one to release. The reorder rules are in the interface page (Reordering).
Two points deserve a word here.

* Only passing DTUs are stored. A failed DTU's header was not corrected, so its
  sequence number cannot be trusted, and a failed copy never moves the window.
* A line resynchronizes after a reset and after 81 - W failed or late DTUs in a
  row. Without that, a noise burst longer than half the number space would leave
  the far end's numbers looking "behind", and every good DTU after it would be
  dropped as a duplicate. The plan had 128 - W, but the message model found
  that a retransmitted copy clears the count while the window stays put, so a
  new number 128 ahead was still dropped. With R the far end's longest
  retransmission delay in DTUs, the count must be 129 - W - R at most and R at
  least. We take R = 48, which allows every W up to 32.

Returned words enter an 8-word buffer per line, which the decoder fills against
that line's credits. A release reads one row a cycle and has priority over
return writes on the line's SRAM, so a line's returns wait in its own buffer
while it releases, and the other line carries on.

Status port
^^^^^^^^^^^

Per-line configuration and status registers and 16-bit event counters, read and
written by the top over a 64-word port with a fixed latency of three cycles.
Word 15 of each line was kept free at RTL freeze, and the late change puts
the line's count of late copies there (see Late change).

Top level
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - Request arbiter
     - Round robin over the partitions' complete DTUs, one whole DTU per grant,
       only when the decoder's credits cover the DTU. The next grant waits for
       the current packet's last word, since bubbles make its length unknown.
   * - Return router
     - Registers the return link and delivers each word to its line's
       partition, and forwards each line's credit pulses.
   * - Output merge
     - Round robin over the partitions' releasable DTUs. Releases have no
       bubbles, so the next grant follows the word count and packets leave
       back to back.
   * - Switch-count scheduler
     - Per-line switch counts, and the arm register that sends (line, count)
       to the partition.
   * - APB registers
     - APB3 slave on ``pclk``, with a request/acknowledge handshake into the
       core domain, the top registers and the partitions' status windows.
   * - Control chain
     - One stage per column, in the channel between the rows at the column's
       west edge (stage 0 in the west band). Status requests, OLR words and
       switch arms move one column east a cycle, and status answers come back
       west, merged at each stage. No control wire then crosses more than one
       column in a cycle.
   * - Distribution
     - Tone register slices (south band, and the channel between the rows for
       row two), the OLR port slice and the reset fan-out. The slices are
       two-entry queues, so the far ``valid`` and ``ready`` wires reach only
       their pointers and never the payload enables.

The three 128-bit buses of each partition are registered in a column stage in
the north band above the partition's column, which combines the column's two
partitions. Pairs of columns are combined without a register on the way to the
root in the middle of the band. Only one packet is in flight on each bus, so
the combine is a multiplexer on the valid bits.

Release latency
---------------

The bound is 12 cycles from the cycle in which the last word of an in-order DTU
is on ``rs_ret_*`` to the cycle in which its first word is on ``dtu_out_*``,
with nothing else contending. The path has ten registers:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - t
     - Return link port register (root of the router)
   * - t+1
     - Router column stage
   * - t+2
     - Partition return input register
   * - t+3
     - SRAM write of the last word, and ``out_request`` set
   * - t+4
     - Merge grant at the root
   * - t+5
     - Partition grant input register
   * - t+6
     - SRAM read of the first word
   * - t+7
     - Partition output register
   * - t+8
     - Merge column stage
   * - t+9
     - Merge root, the ``dtu_out_*`` port register

The word is on ``dtu_out_*`` in cycle t+10, two cycles inside the bound. The
``out_request`` and ``out_grant`` wires run about 450 um between a partition and
the root in one cycle with no register, and are the longest wires in the plan.

Throughput
----------

A stream takes one beat (two tones) a cycle while its line's ring has room. The
vectored symbols are aligned, so all eight streams burst together. At 6 bits a
tone on average a stream brings 1.5 bytes a cycle, so eight give 12 bytes a
cycle against the request link's 16, which is 75% of the link. Our target is
that no stream stalls at that load with ``DTU_BYTES`` of at least 354, the
size derived below.

A DTU of B bytes is sent as D = ceil(B / 16) words, and it costs the link more
cycles than words. After the grant its partition reads a word a cycle, but row
writes take the SRAM first. The partition writes D rows for every B bytes, so
at 1.5 bytes a cycle a share r = 1.5 D / B of its cycles are writes, and the D
reads take D / (1 - r) cycles. The arbiter grants the next DTU in the cycle
after the last word reaches the root, and that DTU's first word reaches the
root 4 cycles after its grant (partition grant register, SRAM read, partition
output register, column stage), so the link stands idle for 4 cycles between
DTUs. With the credits covering the offers we therefore count each DTU as::

    link cycles per DTU = D / (1 - r) + 4
    bytes a cycle       = B / (D / (1 - r) + 4)

A 1,020-byte DTU takes 64 words with r = 0.094, so about 7 of its reads lose a
cycle to a write and it occupies the link for about 75 cycles, which carries
13.6 bytes a cycle against the 12 offered. DTUs of whole rows (B = 16 D,
r = 3/32) reach 12 bytes a cycle from D = 18 (288 bytes) up. A DTU that ends
early in its last row pays for the whole row, so some larger sizes fall short
again. 289 bytes give 11.5 bytes a cycle, and the last such size is 353 bytes
(11.97). From 354 bytes (23 words, 29.5 cycles, 12.01 bytes a cycle) every size
carries 12 bytes a cycle, which is the bound of the target. Below it the rings
can take up the shortfall of a short run of bursts, but not of a sustained one.

At 12 bits on every tone the streams offer 24 bytes a cycle. ``tone_ready``
then paces the demodulator, and each symbol's two bursts must still finish
within the 20,833-cycle symbol period at 48 kHz. They need
2 x 4,096 x 12 / 8 = 12,288 bytes a partition, or 98,304 bytes in all, which is about 7,230 link cycles at 13.6 bytes a cycle.

The return credit loop takes about 8 cycles (port, column stage, partition,
buffer, and back), so 8 words of buffer let one line take a word nearly every
cycle, and the decoder interleaves lines anyway.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - First-cut cells
   * - Tone packer and table store
     - 5,000
   * - DTU assembler
     - 4,000
   * - Reorder queue at 16 pages, with two 8-word buffers
     - 10,000
   * - Status port and counters
     - 3,000
   * - Scan, clock gates, reset fan-out
     - 2,000
   * - Partition
     - 24,000
   * - Request arbiter, return router, output merge
     - 9,500
   * - APB, handshake, scheduler, distribution
     - 4,500
   * - Top
     - 14,000

These were the planned figures. ``PAGES_PER_LINE`` (8, 16 or 32, so that pages
split the 256 rows evenly) is the parameter that moves the size most, and is
set from the count after the clock tree and hold repair, since hold buffers at
the SRAM inputs and the tree add several thousand cells after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Partition cells (trial runs)
     - 8 pages
     - 16 pages
     - 32 pages
   * - After synthesis
     - 14,379
     - 15,022
     - 16,585
   * - After the tree and hold repair, without taps
     - 19,529
     - 19,746
     - 21,767
   * - Same, with taps
     - 22,295
     - 22,512
     - 24,533

We set 32 pages, which comes nearest 24,000. The partition is then about 2,200
cells under the plan without taps, with no function left out. At 32 pages a
1,020-byte DTU takes 8 pages of 8 rows, so W stays 4, while 256-byte DTUs get
a window of 16 and DTUs of up to 128 bytes a window of 32.

The top was planned at 14,000 cells, which counted its logic only. Its
synthesized netlist has 12,913 cells, close to that, but the layout adds
about as many again for wires and timing, none of which the first cut
counted. The routed top of run 24 (``make cell-classes``) has these cells:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Origin
     - Top
     - Partition
   * - Synthesis (the netlist's own cells, resized)
     - 12,913
     - 16,469
   * - Port buffers
     - 990
     - 614
   * - Strong buffers for wires that cross a partition row
     - 2,365
     - 0
   * - Repeaters from slew and load repair
     - 3,787
     - 1,237
   * - Hold buffers
     - 5,361
     - 3,306
   * - Clock plan, tree and delay buffers, lockup latches
     - 464
     - 275
   * - Total, without taps and fill
     - 25,880
     - 21,901

The bus wires explain the top's share. Each partition's three 128-bit buses
run up to 450 um to the north band and its tones come from the south band, so
2,365 wires that cross a row of partitions get a strong buffer at their
driver, and the long ones repeaters as well. Hold buffers are
the largest single group: every bus bit between the top and a partition
crosses from one branch of the clock to another, and the input ports are
constrained from the mean clock arrival with no hold margin outside (see
``runs/013_top_clock_structure``). The planned size of the top is therefore
about 26,000 cells as placed, and the subsystem about 201,000 (eight
partitions of 21,900 and the top), against the 206,000 of the requirements.

Floorplan
---------

The partition is a 1:2 portrait rectangle. At first cut 24,000 cells take about
3,500 um\ :sup:`2` and the five SRAMs of 16.72 x 84 um take 7,022
um\ :sup:`2`, so at 53% the core is about 19,850 um\ :sup:`2`, or 100 x 200 um.
The trial synthesis with 32 pages gave 16,585 cells, 3,153 um\ :sup:`2` after
the scan swap, and the SRAMs with their halos take 8,281 um\ :sup:`2` of rows.
The core is therefore 103.68 x 207.36 um (53.2% at the start), with its edges
on multiples of 2.16 um, which is a whole number of rows and of M4 tracks, so
that SRAMs placed flush with the core have their pins on track. The die, with
a 2.16 um margin, is 108.00 x 211.68 um.
Tones enter at the south edge and the three 128-bit buses leave at the north
edge, so data moves north through the partition. The table SRAMs sit in the two
south corners and the reorder SRAMs in the two north corners, flush with the
edges. The SRAM pins are all on one long edge, so those on the west edge are
mirrored and every SRAM's pins face the logic between them. The assembler SRAM
stands in the middle with its pins facing west. Each SRAM keeps a 2 um halo. A
region of 12 x 12.5 um midway between the reorder SRAMs is kept at low density
for a later change.

The top is about 470 x 460 um. The partitions stand in two rows of four,
unmirrored, with 12 um channels between them. Partitions 0 to 3 form the south
row from west to east and 4 to 7 the north row, so column c holds partitions c
and c + 4. A row-one partition takes its tones straight from the south band.
The tones of row two climb over row one on M7 to register slices in the channel
between the rows. Every partition's buses run north on M7 into a 30 um north
band, where the column stages, the pair combines and the roots of the arbiter,
router and merge stand. No cut of the band then carries more than one set of the
three buses on each side, about 430 wires, under half of the M4 and M6 tracks.
The west band of about 24 um holds the APB logic, the scheduler, the OLR slice,
the reset fan-out and the clock and scan entry. The south band of about 14 um
holds the tone port registers.

Clock, power and test
---------------------

The core clock enters on the west edge at mid-height, runs along the channel
between the rows to the centre of the eight partition clock pins, and from
there through a balanced tree to those pins, which sit mid-height on each
partition's west edge. The insertion limit is 600 ps from the subsystem's clock
pin to any flop or SRAM, of which at most 350 ps lies inside a partition, with
at most 100 ps of skew across the flat design. The partitions' own trees aim at
320 ps, which leaves the top about 250 ps. The top's own flops are balanced
against the partitions' internal latency. SRAM clock pins join the register
tree.

The top's tree is laid out by the flow as a plan of buffers before the tree
builder runs. Two buffers at the clock pin (the port's own driver is weak)
start two trunks along the channel between the rows. The first runs to the
root at the centre of the partition clock pins, (205.9, 232.2) um, and feeds
nothing else, because the partitions' flops are the latest of the design and
wait for every stage of it. The root is a pair of buffers, one for each half of
an H-tree that reaches a node in each column, where the column's channel meets
the channel between the rows. A node is a pair of buffers too, one driving the
clock pin of the partition above straight up the channel and one that of the
partition below, so that no buffer of the plan drives two long wires. Every plan buffer is a ``BUFx24``
or ``BUFx16f`` in SLVT, since SLVT is about 15% faster than LVT at the slow
corner. The only other SLVT cells of the top are those of the late clock gates
that the balance after routing brings forward (see below). Wires on M6 and M7 cost about 0.3 ps/um
there, and each stage about 35 ps, so fewer, stronger stages serve better than
short lines. The partition clock pins come at about 300 ps at the slow corner.

The second trunk carries the top's own flops. It feeds a base buffer where it
crosses the channels of columns 0 and 1, and at the centre a line to the bases
of columns 2 and 3. Each base feeds a spine up and a spine down its column's
channel to the north and south bands, and a tap in the channel between the
rows. The west band has a tap above and one below the channel. Each of the
fifteen clock gates is moved to the middle of its 128 to 143 flops and gets a
tap of its own, from the spine that reaches it first. The tree builder then
builds the trees behind the clock gates, and after that the trees of the taps,
which see the gates' trees as delay already in place. Plan buffers on the
spines and tap lines stand at most 130 um apart.

Because buffers can only make a branch later, the balance works as a window.
The latest flop of the flat design, a tap or a partition flop at 270 ps behind
its pin, sets the end of the window, and everything must come no earlier than
90 ps before it, 10 ps inside the skew limit. Taps, partition pins and the
test-mode selection that come early get delay buffers until they are inside.
The balance runs first on a trial global route after the tree and again on
the real global route, since the plan's long wires come out 20 to 50 ps slower
on their routes than estimated from the placement.

Delay buffers lose about half their delay at the fast corner, so the taps that
reach the window through long chains of them come earlier there than the
window allows. The repair after routing therefore keeps a window at the fast
corner too, on the extraction: a tap whose earliest flop comes more than 80
ps (early arrivals, about 91 ps of late ones) before the top's latest flop
takes one more delay buffer, as long as its latest flop at the slow corner
stays inside the slow window.

The registers on port paths must also lie within 50 ps of their own mean at
every corner. The taps of column 0 and the west band hang near the clock pin
and reach the window through chains of ``BUFx2`` delay buffers, which lose
half their delay from the slow to the fast corner, where a 130 um line stage
of the plan loses a sixth. A tap whose port registers come more than 30 ps
before the port registers' mean, late at the slow corner or early at the fast
one, therefore takes further delay buffers, one at a time, and a buffer that
leaves the tap's worst offset no smaller is taken out again. This balance runs
after the window's, and once more in the repair after routing on the
extraction, because the estimates read the plan's long wires about 30 ps fast
and so hide how early these taps are.

After routing the balance also works from the late side. With the port
buffers held at their pins, the data gates of the merge root and of column 3's
request arbiter hang on the north end of column 3's spine and came about 49 ps
after the mean. A tap more than 30 ps late is brought forward, one step at a
time: the delay buffer ahead of it is taken out, its clock gate goes from RVT
to LVT and then to SLVT, and the buffers of the gate's tree go to SLVT. Each
step must lower the tap's offset without raising the largest offset of any
tap, and must keep the tap's earliest flop inside the window. Once no step is
left, the earliest tap takes a delay buffer, which moves the mean toward the
late one.

In ``test_mode`` the APB domain takes ``clk`` through the clock selection
beside the west band. Its ``clk`` input has a tap of its own, delayed so that
the APB flops shift inside the same window as the core flops.

The channels between the columns are kept free of cells other than the clock
spines, their taps and end caps. A repeater there would pull every bus wire
that crosses a row of partitions on M7 down into the channel and up again,
which overflowed the channels beside the row-two control pins. Each wire that
crosses a row of partitions therefore gets one strong buffer at its driver,
just outside the partition for a partition output.

Partitions use M1 and M2 rails with M5 and M6 straps, and their supply pins are
the M6 straps. The top adds M7 straps over everything, and M8 and M9 carry the
main grid. The static drop limit of 3% per rail is shared as 1% inside a
partition and 2% at the top, with each SRAM drawing 3 mW.

The top is fed from the chip's flip-chip bumps, which we model as feed points
on the M9 straps under each bump. Each rail has a bump every 50 um in x and y,
VDD from (12.5, 12.5) um and VSS from (37.5, 37.5) um, so the two rails form a
checkerboard. Every bump whose 16 um pad lies inside the core is used, 100 for
VDD and 81 for VSS. ``flow/dtuq/supply_grid.txt`` holds these figures and the
strap sizes. ``pdn.tcl`` builds the grid from it, and
``scripts/feed_points.py`` writes the feed points of sign-off from it (five
points 3 um apart along each M9 strap under a pad).

M9 is thin (0.4 ohm a square), so the drop is set mostly by how much M9 lies
under each pad, and the kit allows M9 straps of at most 2 um. With two 1.6 um
straps a column and an M8 strap every 25 um for each rail, the top read 2.5%
(run 18). Four 2 um straps do not fit under a pad: 1 um apart, pdngen leaves
out the inner two. Two 2 um straps a column with an M8 strap every 12.5 um for
each rail read 1.26% on VDD and 1.21% on VSS (run 19, sign-off's IR check
alone, feed points on the straps as built), which leaves 0.74 points of the
top's 2% share on the worse rail. We therefore use two 2 um straps a column,
centred 3 um either side of the bump and 4 um apart at their edges, and an M8
strap every 12.5 um for each rail, VDD's centred on its bump rows. A third
strap would still fit under the pad if the drop ever needs it.

.. list-table::
   :header-rows: 1

   * - Run
     - M9 straps a bump column
     - M8 pitch a rail
     - Drop VDD / VSS
   * - 18
     - two of 1.6 um
     - 25 um
     - 2.5% (worse rail)
   * - 19
     - two of 2 um, 5.5 um west and 0.5 um east of the bump (90 VDD bumps)
     - 12.5 um
     - 1.26% / 1.21%

With the centred straps and the generated feed points the top read 0.89%
(VDD) and 0.92% (VSS) in run 21b and 0.95% and 0.96% in run 24's whole
sign-off run.

Scan uses eight chains in each partition and four at the top, stitched by
location after the first global placement, each level balanced within 10%. In
``test_mode`` the APB flops are clocked from the core tree, and a lockup latch
sits wherever a chain passes between the two groups. At the top the 4,554 flops
give four chains of 1,138 and 1,139 flops from ``scan_in[67:64]`` to
``scan_out[67:64]``, and two of them pass between the groups, each through one
``DLLx1`` clocked by the APB side. A chain that holds APB flops starts with
them, so that every chain ends on a core flop and its scan output needs no
crossing in functional use. No chain ends on the first stage of a
synchronizer.

Clock gates use the kit's ICG cell, with its test enable on ``scan_en``. The
top's layout takes the size 4 cell for its fifteen gates, each of which drives
128 to 143 flops. Cells are LVT and RVT. SLVT is used only in the clock trees
(the partition's tree, the top's plan, and at the top the clock gates that the
balance after routing brings forward, with their trees), about 1.2% of a
partition's cells and 0.3% of the top's, against the cap of 32%.

RTL freeze
----------

The RTL is frozen at the state of ``rtl/`` and ``designs/`` in commit
``afa9355``. From here on an RTL change needs a reason from a report, a review
or a failing test, and the late change of the status port goes in as an ECO.
The routed layouts of both levels, their sign-off runs and flat timing found
no path that asks for one: the longest top path, the release request from a
south-row partition to the merge grant (about 450 um in one cycle), meets
timing with the partition's port register and the merge's register where they
are. The SRAM's Liberty is characterized at the typical corner only (0.7 V,
25 C). The slow and fast corners read that view with its arcs derated 10%, so
their timing of paths that start or end at an SRAM is an estimate.

The partition's pins are fixed in ``flow/dtuq_pair/frozen_pins.tcl``, written
from the pin placement of the partition that passed sign-off. Its port budgets
are fixed in ``flow/dtuq_pair/interfaces.sdc``, where every data port gets the
same budget, counted from the mean clock arrival at the partition's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Top's share (input or output delay)
     - Partition's share
   * - tones
     - south
     - 550 ps
     - 450 ps
   * - request, return and release buses
     - north
     - 550 ps
     - 450 ps
   * - OLR, switch count, status port, reset, scan
     - west
     - 550 ps
     - 450 ps

The partition's die is 108.00 x 211.68 um (22,861 um\ :sup:`2`), and the top's
die is 495.504 x 481.680 um (238,674 um\ :sup:`2`).

Late change
-----------

After RTL freeze, a retransmitted DTU whose number has already passed the
window (released or skipped) must be dropped and counted in its own per-line
counter, ``DTUS_LATE`` at word 15 of the line's status words. The frozen design
already drops such a copy and counts it in ``DTUS_DUPLICATE``; the change adds
the count and leaves every other outcome as it was. The interface page (Late
copies) gives the counting rules.

Each line gets one event register for the late decision, a second one that
carries it to the counter in the same cycle as the other event counters, and
the 16-bit counter. The status port gets one select register per line for
word 15. That is 38 flops and about 150 gates in all, about 27 um\ :sup:`2` after
the scan swap in a trial synthesis of the added logic. They fit in the region
of 12 x 12.5 um that the partition's floorplan keeps at low density midway
between the reorder SRAMs. The gates that merge the count into the status
answer are placed beside the answer register. The late decision is already present as the
behind case of the duplicate decision.

The frozen RTL and scripts stay as they are, so that ``make`` still rebuilds
the frozen database. The change is a patch in ``eco/`` to the RTL, the
reference model and the testbench, which ``make`` applies to a copy of the
tree. The layout change is a scripted stage on the frozen partition's routed
database. It adds the cells in the kept region, clocks them from the nearest
leaf of the existing tree, stitches the new flops into the partition's scan
chains, and routes and repairs incrementally. The pins and the outline do not
move, so all eight instances take the change and the top's own cells stay
where they are. Each level has its own sign-off configuration for the changed
state, with the frozen database as reference.

The patched bench has two runs of its own. ``late`` works through the cases
of the Late copies table on six lines. ``late_status`` treats the counter as a
register on lines 10 and 12: reads swept across the cycle in which it moves,
core resets 0 to 8 cycles after a late copy, and line 10's count read at
4,095 and 4,096, at 32,767 and 32,768, and at 65,535, 0 and 1. Line 10 drops
no copy in the window, so its ``DTUS_DUPLICATE`` wraps in the same cycle as
``DTUS_LATE`` and is read beside it.

The wrap sets the length of ``late_status``. A late copy is at least four
words on the return link (a 64-byte DTU), so the 61,440 copies from 4,096 to
65,536 take at least 245,760 cycles, and the run spends 259,777 on them.
Sign-off allows twelve runs of a bench and the patched design files already
list twelve, so the wrap extends ``late_status`` rather than adding a run.
