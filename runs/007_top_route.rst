Runs 7 to 9: top scan, clock tree and routing
=============================================

The top went from its placement through the scan swap and stitch, the clock
tree, global and detailed routing, fill, extraction and the GDS merge, with
views of the routed partition (6_final, its extracted SPEF, one corner per
session).

Scan
----

The swap after the floorplan and the stitch after the first global placement
now come from one set of procedures shared with the partition. The stitch at
the top reports::

    [INFO FLW-0952] Stitched 4554 scan flops into 4 chains of 1138 to 1139,
    with 2 lockup latches; 1 chain ends moved off a flop that feeds only a flop.

The first run stopped at the supply check, because the new latches had no
supply pins on their nets. The stitch now connects supplies when it adds a
latch. The partition adds none, so its result is unchanged (its chains and
swapped cells were compared with the old scripts on its own databases).

Clock tree
----------

The tree builder alone, started from the pin, wandered: the path to a
partition clock pin ran west, east and back through ten levels, and a gated
bus register in the north band was reached through fourteen.

.. list-table::
   :header-rows: 1

   * - Tree, estimates after the tree, slow corner
     - Partition pins (ps)
     - Top flops (ps)
   * - Tree builder from the pin
     - 345 to 406
     - 546 to 670
   * - Plan of buffers, taps finished by the tree builder, balanced
     - 243 to 282
     - 427 to 546

Its figures after the tree promised more than the routes gave. The plan's long
wires came out 20 to 50 ps slower on the global route, and the fast corner
showed hold misses of 50 ps into the partitions, where the top's flops had been
balanced to estimates. The balance now runs on a trial global route after the
tree and again on the real one. A stage of the plan costs 40 to 50 ps at the
slow corner. Shorter stages (50 um) made every path slower (target 673 ps),
and lines from the root straight to each node left the pins further apart than
the H-tree. Both were taken back.

Routing
-------

Run 7 was the first global route. It ended after 30 rounds with::

    [INFO GRT-9038] Overflow: 30796 tracks on 29047 gcell edges, 15208 edges short of tracks.
    [WARNING GRT-1285] 1517 nets must cross the edge of the area from (372.8, 237.7)
    to (385.9, 448.6) um, but at these settings the router counts 1066 tracks across it

The nets in the worst places were bus wires of the row-one partitions between
two repeaters, one at each end of the channel beside column 3. Placement repair
had put 2,154 repeaters into the channels between the columns, the nearest free
rows to the wires over the partitions, and every such wire left M7 to reach
them. The channels between the columns are now blocked row by row around their
fixed cells, and each of the 2,369 wires that cross a row of partitions gets one
strong buffer at its driver. The first global route then left 2 gcell edges
over their free tracks.

Run 8 stopped in the repair on global-route parasitics, which asked for sharper
edges on 8,296 nets near the partitions::

    [INFO RSZ-9972] Found 8296 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 22159 buffers in 15286 nets.

The channels could not hold these, and the incremental route stayed at 1,349
tracks of overflow. That repair is skipped now. After global routing our own
step balances the clock again, gives larger drivers to the nets whose edges
break the slew limit, and repairs hold. Setup repair after the tree only sizes
and swaps cells, because with buffering it had added 10,000 buffers for three
near misses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
   * - Stage reached
     - global route
     - global route repair
     - GDS
   * - Overflow after global route
     - 30,796 tracks
     - 1,349 tracks
     - 2 gcell edges
   * - Cells, without taps and fill
     - 22,692
     - 44,851
     - 24,159
   * - Router violations
     -
     -
     - 0

Run 9 at extraction: setup +3.4 ps at the slow corner (TNS 0), hold +12.3 ps
at the fast corner, 4,116.6 um\ :sup:`2` of cells, 3,854 hold buffers, 506
clock buffers. The partition clock pins see 300.6 to 359.3 ps and the top's
flops 477.5 to 601.5 ps at the slow corner. With the partition's own 212 to
270 ps behind its pins, the latest partition flop comes at about 629 ps, over
the 600 ps limit, and the top's latest flop at 601.5 ps. The latest tap (the
gated bus registers of columns 2 and 3) sets the window, and the partition
pins are delayed into it. 65 pins still break the slew limit at the slow
corner, most at the far end of bus wires that run down the channel beside
column 3 from a repeater in the north band.
