Run 22: the top's clock structure, hold buffers and fast-corner skew
====================================================================

Run 19 met the clock targets at the slow corner, but 6,195 of its 26,905 cells
were hold buffers, and its flat skew was 113.8 ps at the fast corner. The top's
own flops hang on a trunk of their own that leaves the partitions' trunk at the
clock pin, and the taps that come early are delayed by chains of LVT
``BUFx2``. We first mapped where the hold buffers sit, then tried two changes
to the clock structure on run 19's placement (``build/topclk``, four threads).

Where run 19's hold buffers sit
-------------------------------

``scripts/hold_buffer_map.tcl`` times the routed top flat with the eight
partitions, with sign-off's parasitics for both levels, and finds the worst
hold path of every end behind a buffer named ``hold*``. Each buffer counts for
the first such path that passes it, and the path's start, end and the
partition port it crosses give its interface. Launch and capture are the clock
arrivals at both ends (for a port, its input delay, which follows the mean
arrival at the top's flops). Skew is capture less launch less the common
pessimism that the timer removes. The make target below runs it at both
corners. The figures here came from the same script and inputs, started by
hand one corner at a time::

    make -f Makefile -f scripts/hold_buffers.mk hold-buffers-dtuq \
        TOP_SIGNOFF=build/signoff/dtuq.full CHECKS_BUILD=build/topclk_checks

Run 19, means over the worst paths of each class in ps (buffers counted at
the fast corner, where the count differs from the slow one by a few):

.. list-table::
   :header-rows: 1

   * - Interface
     - Hold buffers
     - Launch / capture, fast
     - Skew, fast
     - Launch / capture, slow
     - Skew, slow
     - Common, fast / slow
   * - Tone ports into the south band
     - 922
     - 318.5 / 323.6
     - 5.1
     - 434.1 / 493.4
     - 59.4
     - 0 / 0
   * - Tones, south band into partitions
     - 223
     - 315.8 / 367.0
     - 51.2
     - 506.8 / 499.4
     - -7.4
     - 0 / 0
   * - Buses out of partitions into the north band
     - 753
     - 361.6 / 374.9
     - 13.4
     - 521.5 / 523.7
     - 2.2
     - 0 / 0
   * - Buses into partitions
     - 2
     - 340.0 / 364.3
     - 24.4
     - 515.8 / 494.7
     - -21.1
     - 0 / 0
   * - Return ports into the north band
     - 1,145
     - 318.5 / 368.1
     - 49.6
     - 434.1 / 523.4
     - 89.3
     - 0 / 0
   * - Status, OLR and APB
     - 424
     - 288.0 / 293.6
     - -2.9
     - 444.6 / 466.7
     - 5.6
     - 8.5 / 16.5
   * - Reset fan-out
     - 22
     - 311.0 / 330.5
     - 12.1
     - 508.0 / 499.2
     - -21.5
     - 7.4 / 12.7
   * - Scan
     - 1,352
     - 339.1 / 345.1
     - -20.8
     - 523.7 / 510.5
     - -55.1
     - 26.8 / 41.9
   * - Top to top
     - 539
     - 347.8 / 361.1
     - -16.5
     - 519.2 / 513.0
     - -51.4
     - 29.8 / 45.3
   * - On no end's worst path
     - 813
     -
     -
     -
     -
     -

Two classes carry the clock difference behind run 19's fast-corner skew. The
tone registers of the south band sit on taps delayed by up to 13 LVT buffers,
which gain more from slow to fast than the partitions' SLVT trees. At the slow
corner they launch 7 ps after the partitions capture, and at the fast corner
51 ps before, with nothing in common but the pin. The return ports' input delay
follows the mean arrival at the top's flops, while the router's flops in the
north band, behind the word gates, come 50 to 90 ps after that mean. Paths
across a partition's edge share no part of the tree (common 0 ps), since the
partitions' trunk and the top's trunk part at the clock pin. Scan and
top-to-top paths share 27 to 45 ps of pessimism and have a negative mean skew:
their buffers cover hold time and the spread of flops within a band rather than
a difference between trunks.

Run 22a: the top's taps on the partitions' nodes
------------------------------------------------

Commit ``378f992`` dropped the second trunk. Beside each partition clock pin a
column buffer on the node's wire started a spine to the band beyond that
partition (north for row two, south for row one), the slices' tap came back
down the channel from beside the row-two pin, and the west band's taps turned
back from column 0's spine ends. The top's tree and the delay buffers became
SLVT, and a partition that came early took its delay buffers ahead of its node.
The gates' lines left the spine ends without a buffer of their own there.

Four tries at the tree stage settled the gates. With a lead buffer at the
spine end, the latest gate tree came at 582 ps and partition pins were delayed
to 314 ps. Without it, six gates chose the east end of the north band and the
latest came at 569 ps. A hard cap of four gates a spine sent two gates to a farther column
and the latest to 604 ps. A cost of 10 ps a gate on the spine's reach gave
551.5 ps, with 21 delay buffers where run 19 had 144.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 22a
   * - Delay buffers, tree stage / global route
     - 144 / 149
     - 21 / 43
   * - Hold buffers, tree stage
     - 2,275
     - 1,610
   * - Hold buffers, global route (func / shift repair)
     - 3,630 / 290
     - 5,092 / 1,308
   * - Hold buffers, routed
     - 6,195
     - 8,011
   * - Flat skew, slow / fast (own check)
     - 78.3 / 113.8 ps
     - 92.5 / 77.8 ps
   * - Insertion, slow; inside a partition
     - 560.2; 248.2 ps
     - 582.7; 253.5 ps
   * - Sign-off setup, func, SS
     - +4.2 ps
     - -3.7 ps
   * - Sign-off hold, shift, FF
     - +8.9 ps (worst mode)
     - -22.2 ps, 70 ends

The skew at the fast corner fell by 36 ps, as hoped, but hold buffers rose by
1,816 and sign-off timing failed (``build/signoff/topclk.timing``, timing
group only)::

    fail setup/func/SS: -0.003692 ns (at least 0), pair_rst_n[7]$_DFF_P_/QN to u_pair7/rst_n
    fail hold/shift/FF: -0.022173 ns (at least 0), u_apb_slave.access_wdata[3]$_DFFE_PP_/QN
        to u_status_fanout.stat_wdata[3]$_DFFE_PP_/D; 70 of 11354 endpoints miss

The same map on run 22a shows why:

.. list-table::
   :header-rows: 1

   * - Interface
     - Hold buffers
     - Launch / capture, fast
     - Skew, fast
     - Launch / capture, slow
     - Skew, slow
     - Common, fast / slow
   * - Tone ports into the south band
     - 1,877
     - 331.4 / 387.0
     - 55.6
     - 448.8 / 524.8
     - 76.0
     - 0 / 0
   * - Tones, south band into partitions
     - 0
     -
     -
     -
     -
     -
   * - Buses out of partitions into the north band
     - 1,942
     - 366.3 / 414.8
     - 27.9
     - 525.4 / 553.5
     - 0.4
     - 20.6 / 27.7
   * - Return ports into the north band
     - 1,055
     - 331.4 / 392.6
     - 61.3
     - 448.8 / 531.6
     - 82.8
     - 0 / 0
   * - Status, OLR and APB
     - 1,200
     - 363.2 / 388.6
     - -5.7
     - 505.1 / 518.0
     - -27.7
     - 31.1 / 40.6
   * - Reset fan-out
     - 59
     - 398.8 / 409.5
     - -17.6
     - 537.4 / 538.5
     - -38.7
     - 28.3 / 39.9
   * - Scan
     - 1,174
     - 396.2 / 408.9
     - -21.5
     - 556.9 / 544.3
     - -58.8
     - 34.2 / 46.3
   * - Top to top
     - 358
     - 384.8 / 422.5
     - 18.0
     - 537.2 / 544.6
     - -32.8
     - 19.7 / 40.3
   * - On no end's worst path
     - 346
     -
     -
     -
     -
     -

Sharing the node did what it should for the tones into the partitions (no
buffer left) and gave the buses out of the partitions 21 to 28 ps of common
path. But after the pin the top's branches are mostly wire: 121 um of spine,
54 um of tap line and the tap's tree, where the partition's branch is its SLVT
tree. The balance matches them at the slow corner (0.4 ps of skew on the buses
out), and at the fast corner the wire keeps its delay while the buffers speed
up, so the north band captures 28 ps late and the south band 56 ps after the
ports' mean. That is the mirror image of run 19's delay chains, and it costs
more buffers, because the bands capture every bus bit. The flat map also read
-7.1 ps of hold on one top-to-top path, which sign-off's timing by views did
not see. The shift-mode miss starts at APB flops, whose tree behind the
test-mode selection had stayed LVT and so most likely came early at the fast
corner. Making it SLVT too (commit ``da8be9d``) was tried once: at global route the latest gate
tree moved to 594 ps and the repair added 9,366 hold buffers, so that run was
stopped there.

Run 22b and 22c: two trunks with an SLVT tree
---------------------------------------------

Commit ``d7826a4`` puts back run 19's plan and keeps the SLVT tree, the SLVT
delay buffers and the SLVT APB tree, which take out the LVT chains that made
the fast corner move apart. Run 22b padded early partition pins as run 19 did,
with a buffer beside the pin. After the tree, partition pins came up to 328 ps
on the flow's placement estimate (208 ps in run 19), at global route the window
moved to 555.8 to 645.8 ps, the balance added 442 delay buffers and the hold
repair 8,413, so that run was stopped. The likely cause is that a buffer placed
beside a pin stands on the partition and is legalized away from it. This was
not looked at in the layout, but run 22c (commit ``344cfea``), which pads ahead
of the node instead, has no such jump.

Run 22c went to GDS, then through sign-off's timing group
(``build/signoff/topclk.timing``) and the project's own clock and flat timing
checks on those parasitics (``build/topclk_checks``). The placement is run 19's, copied into
``build/topclk`` (no placement file has changed since), and the flow ran from
the tree stage on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 22c
   * - Delay buffers
     - 149 LVT
     - 218 SLVT
   * - Hold buffers, tree stage
     - 2,275
     - 2,242
   * - Hold buffers, global route (func / shift repair)
     - 3,630 / 290
     - 2,926 / 346
   * - Hold buffers, routed
     - 6,195
     - 5,531
   * - Cells
     - 26,905
     - 26,297
   * - Flat skew, slow / fast
     - 78.3 / 113.8 ps
     - 93.1 / 123.1 ps
   * - Insertion, slow; inside a partition
     - 560.2; 248.2 ps
     - 571.5; 245.9 ps
   * - SLVT share, flat
     - 1.07%
     - 1.27%
   * - Sign-off setup, func, SS
     - +4.2 ps
     - +4.3 ps
   * - Sign-off hold, FF (func / shift)
     - +8.9 ps (worst mode)
     - +3.3 / +2.4 ps
   * - Flat setup, func, slow (own check)
     - +4.2 ps
     - +4.3 ps
   * - Flat hold, func, fast (own check)
     - +7.7 ps
     - -6.3 ps

The SLVT delay buffers are faster than the LVT ones, so the balance needs more
of them (218 against 149) for the same delay, but they and the taps' trees now
move with the partitions' trees from corner to corner. Hold buffers fell by 664,
mostly in the functional repair at global route. Sign-off's timing group ends
OPEN on the one slew pin that run 19 already lists (``apb_prdata[23]``, 412
to 421 ps against 320), and slack passes in both modes at every corner::

    PASS  slack        36 of 36 items passed, 297 s

The map of run 22c at the fast corner, against run 19's figures from the first
table:

.. list-table::
   :header-rows: 1

   * - Interface
     - Hold buffers, run 19
     - Hold buffers, run 22c
     - Skew, fast, run 19
     - Skew, fast, run 22c
   * - Tone ports into the south band
     - 922
     - 1,503
     - 5.1
     - 29.4
   * - Tones, south band into partitions
     - 223
     - 181
     - 51.2
     - 37.7
   * - Buses out of partitions into the north band
     - 753
     - 577
     - 13.4
     - 41.7
   * - Return ports into the north band
     - 1,145
     - 1,024
     - 49.6
     - 63.0
   * - Status, OLR and APB
     - 424
     - 458
     - -2.9
     - -1.7
   * - Reset fan-out
     - 22
     - 93
     - 12.1
     - 9.8
   * - Scan
     - 1,352
     - 1,205
     - -20.8
     - -21.3
   * - Top to top
     - 539
     - 235
     - -16.5
     - -14.2
   * - On no end's worst path
     - 813
     - 255
     -
     -

The south band's tone registers no longer run ahead of the partitions at the
fast corner as far as they did (37.7 ps against 51.2), but they now sit 29 ps
after the tone ports' mean, which costs more buffers on the port side than the
partition side saves. Buses out of the partitions took fewer buffers although
their mean skew rose: the map counts each buffer once, on the first worst path
through it, so a class's count and its mean skew need not move together. The
flat map reads +1.0 ps of hold on a bus out of a partition, which sign-off,
timing the partitions by their views, reads at +3.3 ps.

The own clock check passes at the slow corner and fails at the fast one, as it
did on run 19::

    slow: own flops 478.4 to 571.5 ps, partition flops 485.7 to 528.5 ps, skew 93.1 ps
    fast: own flops 301.8 to 424.9 ps, partition flops 350.8 to 387.5 ps, skew 123.1 ps
    FAIL skew 123.1 ps, over 100 ps

At the fast corner the spread lies between the top's own flops. The earliest is
a control-stage register of column 0 (``u_control0.stat_addr[1]``), most likely
on the channel tap near the clock entry, which reaches the window through
delay buffers. The latest is a router register of column 2 in the north band
(``u_router.u_col2.ret_line``), behind the spine's long wires and a word gate.
Buffers, SLVT ones too, gain more from slow to fast than a wire does, and the
north band's branches come later than in run 19 (424.9 against 408.6 ps at the
fast corner). The taps were not traced one by one. The slow-corner skew, the
specification's target, grew from 78.3 to 93.1 ps.

What is open
------------

Run 22c is what the branch keeps. It meets the specification's clock targets
at the slow corner and sign-off's slack, and takes 664 fewer hold buffers than
run 19, but it fails the project's own flat hold check, which run 19 passed.
It leaves these open:

* Skew at the fast corner is 123.1 ps (113.8 ps in run 19), between delayed
  taps near the clock entry and the north band's wire-heavy branches. Run 22a showed
  the other side of the same trade: 77.8 ps at the fast corner, but 8,011 hold
  buffers and sign-off misses.
* The tone ports (1,503 buffers) and the return ports (1,024) take the most
  hold buffers. Their input delay follows the mean arrival at the top's flops,
  and the south band and the router's flops come 29 and 63 ps after that mean
  at the fast corner. A budget that counts from the arrival at the capturing
  band, or taps for the port registers at the mean, would go to the root of
  both classes. The constraints were not changed here.
* The own flat timing check fails on hold in functional mode at the fast
  corner, where sign-off, timing the partitions by their views, passes::

      PATH hold -6.3 ps: u_pair7/u_assembler.req_data[63]$_DFF_P_ -> u_arbiter.u_col3.bus_data[63]$_SDFF_PP0_,
      data 97.1 ps of which wires 11.9 ps, launch 321.1 ps, capture 412.7 ps, skew 91.6 ps
      FAIL negative slack in func mode at the fast corner

  This is a bus out of a partition into the north band, whose flops come later
  at the fast corner than in run 19. The repair sees the partitions through
  their views and so cannot see it. Run 22c is therefore not ready to replace
  run 19 until this is mended, for instance by a flat hold margin on the buses
  out of the partitions.
* Hold margin at sign-off fell from +8.9 to +2.4 ps (shift mode, FF).
* Run 22a's fast-corner gain suggests a balance that aims at both corners, with
  wire in the delayed taps rather than buffers. That was not tried.
* The own flat timing check in shift mode had not finished when this was
  written, and the whole sign-off run and the other own checks (scan, reset,
  IR) were not run on run 22c.
