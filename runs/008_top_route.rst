Runs 8 to 10: top scan, clock tree and routing
==============================================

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

Run 8 was the first global route. It ended after 30 rounds with::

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

Run 9 stopped in the repair on global-route parasitics, which asked for sharper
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
     - Run 8
     - Run 9
     - Run 10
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
     - 25,333
   * - Router violations
     -
     -
     - 0

After global routing our step also repairs hold twice: in functional mode with
10 ps more margin than before the routes, because extraction read up to 16 ps
less hold than the global routes on paths from the return link's inputs, and
in shift mode, where the APB flops take the core clock. Sizing then wins back
the setup slack that hold buffers took on the tone inputs. A first sign-off
run on the routed top also found six n-wells with no tap beside the partition
clock pins: the channel blockages had kept fill out of the channels, so fill
is now placed with them open.

Run 10 at extraction: setup +49.5 ps at the slow corner (TNS 0), hold +8.3 ps
at the fast corner, 25,333 cells and 4,231.7 um\ :sup:`2` without taps and
fill, 5,084 hold buffers, 502 clock buffers, 0 router violations.

.. list-table::
   :header-rows: 1

   * - Clock arrival, slow corner, extracted (ps)
     - Earliest, early derate
     - Latest, late derate
   * - Partition clock pins
     - 296.8
     - 354.1
   * - Top flops
     - 461.4
     - 605.9
   * - Partition flops, with the partition's 212 to 270 ps
     - 509
     - 624

The latest partition flop comes at about 624 ps and the top's latest flop at
606 ps, both over the 600 ps limit. The window is set by the latest tap (the
gated bus registers of columns 2 and 3 in the north band) and by the pins
themselves, which sit about 300 um of wire from the clock pin at 40 to 50 ps a
stage. 49 pins still break the slew limit at the slow corner, most at the far
end of bus wires that run down the channel beside column 3 from a repeater in
the north band.
