Runs 12 to 19: the top's clock plan, repair after routing, the supply grid
===========================================================================

Run 10 left the top routed with four kinds of sign-off miss: insertion over
600 ps, hold at the fast corner, slew at the far ends of bus wires, and
port-register skew. Each top run from synthesis to GDS takes 8 to 13 minutes.

Insertion
---------

In run 10 the partition clock pins came at 360 to 387 ps (slow corner, with
the routed layout extracted as sign-off does it), and the partition's own tree
adds up to 270 ps. The path to a pin had seven BUFx16f stages of 37 to 46 ps
and 120 ps of wire. The plan's non-default rule asks for double width, but the
router writes it at single width on this kit (``tools/README.rst``), so the
plan's wires cost about 14 ohm/um on M7 whatever the rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition pins, slow (ps)
     - Latest flop, slow (ps)
   * - 10
     - seven-stage lines, LVT
     - 360 to 387 (extracted)
     - about 650
   * - 12
     - one trunk to the root, H-tree with no buffer at the pins, LVT
     - 342 (global route)
     - 612
   * - 13
     - the same plan in SLVT
     - 284 to 298 (extracted)
     - 568
   * - 14
     - second trunk for the top's flops, root as a pair of buffers
     - 277 to 297 (global route)
     - 567
   * - 15
     - nodes as pairs of buffers, partition tree in SLVT (run 11)
     - 243 to 357 (flow's report)
     - 518
   * - 16
     - all taps aimed at one mean
     - 245 to 347 (flow's report)
     - 561
   * - 18
     - as run 15, with the repair's fixes
     - 281 to 402 (flat check)
     - 623 (flat check)
   * - 19
     - partition latency taken in context (199 to 251 ps)
     - 238 to 291 (flow's report)
     - 560 (flat check)

Shorter, lighter stages did not help: a wire of 200 um on M6 costs about 45
to 60 ps at the slow corner, about what a buffer costs. What helped was
faster buffers (SLVT, about 15% faster at the slow corner), no buffer driving
two long wires, and the faster partition tree. From run 15 on, the latest
partition pins are those that the balance delays: with the partition's tree at
164 to 214 ps, the top's gated taps set the end of the 90 ps window.

Repair after routing
--------------------

The router's extraction reads no via resistance, and on run 10 its figures
put hold on the tone inputs of ``u_pair4`` at +8.3 ps where sign-off read
-17.6 ps. ``flow/dtuq/routed_repair.tcl`` now runs after detailed routing. In
each round it writes the routed DEF, extracts it with OpenROAD and the
platform's rules (``flow/common/extract.tcl``, whose SPEF equals sign-off's),
splits each data wire over the slew aim with a buffer halfway along it,
repairs hold and routes the changed nets again. On run 15::

    Round 1: setup 12.2 ps, hold -40.6 ps, 173 slew violations; 159 split buffers, 258 hold buffers, 662 nets routed again, 83 s.
    Round 2: setup 12.9 ps, hold 5.6 ps, 5 slew violations; 5 split buffers, 0 hold buffers, 10 nets routed again, 58 s.
    Round 3: setup 12.9 ps, hold 5.7 ps, 2 slew violations; 2 split buffers, 0 hold buffers, 4 nets routed again, 67 s.

Sign-off's slack check then passed in both modes at every corner (setup
+13.1 ps, hold +5.7 ps), and its electrical check found two pins over 320 ps
(366 ps). The repair now aims at 90% of the limit. About 80 of the split
buffers stand in the channel between columns 2 and 3, which the plan keeps
free of repeaters, beside wires that already run down it.

The worst setup path is the release request: ``u_pair3/out_request`` to the
merge grant register in the north band, 450 um of wire in one cycle with the
round-robin logic behind it, at +13.1 ps.

Port-register skew and the balance
----------------------------------

Sign-off wants the registers on port paths within 50 ps of the mean clock
arrival of the top's flops at every corner. The OLR slice misses at the fast
corner (59 to 61 ps in runs 15 to 18)::

    fail port_skew/func/FF/clk: 0.061446 ns (at most 0.05),
    u_olr_slice.u_slice.entry[1][26]$_DFFE_PP_/CLK at 0.2553, mean 0.3167

Its tap in the channel between the rows sits behind 13 delay buffers, and
buffers gain more from slow to fast than the long wires of the north band's
taps do, so a balance on the slow corner leaves it early at the fast one.
Aiming every tap at one mean (run 16) changed nothing there and cost 1,300
cells. Balancing on the mean of the slow late and the fast early arrival
(run 17) made the taps' delays worse at the slow corner: the first round
after routing read setup -54.9 ps and hold -102.9 ps, and 1,367 hold buffers
did not bring setup back. Both were dropped, and the miss stays listed.

Insertion and skew in context
-----------------------------

Run 18's flat clock check read 623.3 ps to a flop of ``u_pair3`` and 170.9 ps
of skew. The balance had used the partition's own latency (164 to 214 ps, a
sharp edge and no derate), but with the top's edge at its pin and the derates
a partition's flops lie 199 to 251 ps behind it. The balance then thought the
partitions early, delayed the clock pin of ``u_pair3`` to 402 ps, and set the
top's taps too early. Run 19 takes the figures in context: no partition pin
is delayed, and the pins come at 238 to 291 ps.

Supply grid
-----------

Run 18's whole sign-off run read 3.25% of static drop on VSS (22.8 mV at
``u_pair3``) against the top's 2% share, and 1.92% on VDD. The drop lay at
the partitions, which each draw 34.5 mW, and the feed points were one a
strap under each bump. With five points a strap along the 16 um pad the same
layout read 2.5%. M9 is thin (0.4 ohm a square) and M8 and M9 take at most
2 um, so run 19 has four 2 um straps under each rail's bump column, in place
of two of 1.6 um, and an M8 strap every 12.5 um for each rail, in place of 25.

Run 19
------

Run 19 (commit ``28e97ec``) carries both changes. The repair after routing
ended with setup +3.9 ps and hold +8.1 ps on its own timing, and one data net
over its 288 ps aim. The project's own checks on the routed layout, with
sign-off's parasitics for the top and the partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 19
   * - Flat setup, func, slow
     - +20.3 ps
     - +4.2 ps
   * - Flat hold, func, fast
     - +5.2 ps
     - +7.7 ps
   * - Flat hold, shift, fast
     - +5.2 ps
     - +7.7 ps
   * - Insertion, pin to any flop or SRAM, slow
     - 623.3 ps
     - 560.2 ps
   * - Inside a partition, slow
     - 251.0 ps
     - 248.2 ps
   * - Skew, slow / fast
     - 170.9 ps / not run
     - 78.3 ps / 113.8 ps
   * - Scan shift, 68 chains
     - not run
     - all clean, 1,203 cycles

The worst flat setup path is the core reset's fan-out register to
``u_pair7``'s reset register (+4.2 ps, 286 ps of wire). At the fast corner
the skew lies between the top's own flops: a north-band register behind a
spine's long wires at 408.6 ps and a reset register on a tap delayed by
buffers at 294.8 ps. The specification sets its targets at the slow corner,
where skew is 78.3 ps, so this stays listed as the check's fast-corner miss.

The whole sign-off run of run 19 (``build/signoff/dtuq.full``, 94 minutes at
eight jobs, most of it DRC on 490 windows) ends::

    SIGNOFF FAIL dtuq (not signed off): 26 passed; failed: ir, clocks;
    open: electrical

Slack passes in both modes at every corner (setup +4.2 ps at the slow corner,
hold +8.9 ps at the fast one), and DRC, LVS, levels and goals pass. Clocks
failed only on its pending row, since the port-register skew that the row
described is now met; the row is gone. The IR check stopped on its first feed
point: ``pdn.tcl`` asks for four M9 straps under each bump column, but pdngen
takes the offsets as strap centres and leaves out the two inner straps, whose
spacing is too narrow, so two 2 um straps a column were built, 1 um west of
their planned places, and half the configured points lie beside them.
Electrical keeps its one pin, the ``apb_prdata[23]`` output buffer at 407 ps.

With the feed points moved onto the straps as built, the IR check alone
(``build/signoff/dtuq.ir19c``) passes on run 19: 1.26% on VDD and 1.21% on
VSS against the top's 2%, where run 18's grid read 1.92% and 3.25%.
