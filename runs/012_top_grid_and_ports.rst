Run 21: the top's supply grid as built, generated feed points, port buffers at their ports
==========================================================================================

Run 21 takes the top from synthesis through detailed routing in
``build/topgrid``, with the partition views of ``build/dtuq_pair/abstract``
as in run 19. It was stopped in the repair after routing, before GDS, so
sign-off has not judged it.

Supply grid
-----------

``pdn.tcl`` asked for four 2 um M9 straps under each bump column, 1 um apart,
with offsets computed as the straps' west edges. pdngen takes an M8 or M9
offset as the strap's centre and left out the two inner straps without a
message, so run 19 had two straps a column, 5.5 um west and 0.5 um east of
the bump, and half of the typed feed points lay beside them. The IR check of
run 19's whole sign-off run stopped on the first of them::

    power.sources: ['M9', 11.0, 6.5] lies on no wire of VDD

The script now asks for what pdngen builds: two 2 um straps a column, centred
3 um either side of the bump (4 um apart at their edges), and an M8 strap
every 12.5 um for each rail, VDD's centred on its bump rows. The bump pitch
and positions, the pad and the strap sizes stand in
``flow/dtuq/supply_grid.txt``. The floorplan of run 21 has 20 M9 straps a rail
at exactly the planned centres (9.5, 15.5, 59.5 um and on for VDD, 34.5, 40.5
um and on for VSS).

Feed points
-----------

``scripts/feed_points.py`` writes the feed points between the marker comments
of the ``[power]`` block in ``signoff/dtuq.toml`` from the same grid file: five
points 3 um apart along each M9 strap under every bump pad that lies inside
the core. That is 100 VDD bumps and 81 VSS bumps, 1,810 points. The typed list
had 1,710, because it left out the VDD bump row at y = 462.5 um, whose pad lies
inside the core. ``make dtuq-feed-points`` rewrites the block, and
``make dtuq-feed-points-check`` (in ``make ci``) fails when the committed
block differs from the generator's output. On the hand-edited copy of
``tests/cases/feed_points_hand_edit.sed`` it fails as it should::

    FAIL feed points: build/topgrid_checks/bad/feed_points.toml:129 differs from flow/dtuq/supply_grid.txt
      committed: ["M9", 8.5, 6.5], ["M9", 9.5, 9.5], ...
      generated: ["M9", 9.5, 6.5], ["M9", 9.5, 9.5], ...

Port buffers
------------

On run 19 the port buffers of the inputs stood at their pins, but the cells
that drove 403 of the 405 output ports stood where global placement left
them, up to 720 um away. Placement repair then buffered the ports' own nets.
For ``apb_prdata[23]`` the register sits at (21.7, 212.0) um and the port at
(0.0, 254.6) um. The output buffer ``output613`` stood at (23.0, 359.4) um and
the repair's buffer ``load_slew72559`` at (135.7, 233.0) um, so the path ran
116 um east and back, and the repair after routing split that detour into
five buffers. Sign-off read 407 ps at ``output613/A`` against 320 ps.

A hook before placement repair (``scripts/hold_port_buffers.tcl``) now moves
every port buffer to the free site nearest its pin and keeps it and the port's
net from sizing and buffering, so the wire to the logic is an inside net that
the repairs buffer in the usual way. ``scan_en`` and ``test_mode``, which the
port buffering leaves out because they are under case analysis, get a
buffer there too. The repair after routing checks at its end that every port
buffer still lies within ``PORT_BUFFER_REACH`` (10 um) of its pin.

Two first tries failed and changed the hook:

* Locked port buffers broke legalization. The slew pass after global
  routing swapped ``input287`` for a ``BUFx6f``, which then overlapped its
  locked neighbour, and detailed routing stopped on DPL-0033. The buffers
  are now left movable, so that legalization can shift them by a few sites.
* The repair after routing could not split a slow wire whose load is a port
  buffer (RSZ-3017 on ``output633/A``, which is under dont-touch). The split
  now lifts the mark while it moves the buffer's input pin to the new net.

Results
-------

All 992 port buffers stood within 3.4 um of their pins after the hook, and
within 5.1 um after the tree (run 19: 403 output ports driven from 20 to
720 um away). The flow's own figures, before extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19 setup / hold (ps)
     - Run 21 setup / hold (ps)
   * - clock tree and its repair
     - +33.9 / +10.1
     - +36.0 / +10.0
   * - global routing and its repair
     - +27.6 / +18.3
     - +8.9 / +18.9

The worst setup path at global routing in run 21 runs from
``u_control1.u_olr_slice.read_pointer`` into ``u_pair1``, a path between the
top's logic and a partition that no port buffer lies on. The first round of the
repair after routing read setup -29.3 ps and hold +4.8 ps (run 19: -1.1 ps and
+7.9 ps)::

    Round 1: setup -29.3 ps, hold 4.8 ps, 383 data nets over the slew aim; 383 split buffers, 2848 hold buffers, 8478 nets routed again, 205 s.
    Round 2: setup -18.0 ps, hold -18.4 ps, 23 data nets over the slew aim; 23 split buffers, 2666 hold buffers, 3641 nets routed again, 119 s.

That routing step had been started outside the project's make, without the
hold repair's option that pads only failing ends, so two failing ends took
2,848 hold buffers and the run stopped converging. It was stopped in round 3.
The routing step must be run again through ``make dtuq-final``.

Run 21b: to GDS and through sign-off's timing, electrical and IR checks
-----------------------------------------------------------------------

Run 21b (``build/topint``, at ``d100c44``) took the same scripts to GDS
through ``make dtuq-final``, on the views of partition run 20. Sign-off's
timing, electrical and IR groups on it (``build/signoff/topint.check``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 21b
   * - Slew and capacitance misses
     - 1 pin (``output613/A``, 407 ps)
     - none
   * - IR drop VDD / VSS
     - 1.26% / 1.21% (straps as built, typed points)
     - 0.89% / 0.92% (centred straps, generated points)
   * - Setup, SS
     - +4.2 ps
     - -2.0 ps (``pair_rst_n[7]`` to ``u_pair7/rst_n``)
   * - Hold, FF
     - +8.9 ps
     - +2.5 ps
   * - Port-register skew, SS / TT / FF
     - 20.1 / 33.6 / 46.1 ps
     - 77.6 / 84.0 / 89.4 ps
   * - Hold buffers
     - 6,195
     - 7,046

The port buffers fixed the slew miss and the generated feed points on the
centred straps read well inside the 2% share. The clock of the port registers
moved, though::

    fail port_skew/func/SS/clk: 0.077608 ns (at most 0.05), u_arbiter.u_col3.bus_data[46]$_SDFF_PP0_/CLK at 0.5777, mean 0.5001; 161 of 1111 port registers over

The clock balance put two ``BUFx2`` delay buffers (``clock_pad76365`` and
``clock_pad74172``) in front of the tap of column 3's request data gate,
which run 19 left without one. That tap's registers drive ``rs_req_data``
through the combine, and came 78 to 89 ps after the mean of the port
registers. The balance only keeps every tap inside its 90 ps window and does
not see the 50 ps bound on port registers, and one ``BUFx2`` is about 35 ps
at the slow corner, so a tap that crosses the window's start by a little gets
pushed far past the port registers' mean. The hook changes the placement
along the edges, which is the likely reason that this tap came early this
time; the layout was not looked at. A balance that also aims port-register taps at
their mean is the fix, and it was not made in this session. The hook was
taken out again, so the top keeps run 19's slew miss at ``apb_prdata[23]``.

Open
----

* The IR, electrical and timing checks of sign-off on the routed top, and so
  the drop of the centred straps, the slew at ``apb_prdata[23]``, and the
  setup and hold against run 19 (+4.2 and +8.9 ps).
* The 19 to 28 ps of setup lost at global routing and after it, on a path
  that no port buffer lies on.
* The rest of sign-off (DRC with the moved M8 and M9 straps, LVS, function
  and logic), the project's own flat timing, clock and scan checks, and the
  IR-share script, which needs a whole run's report.
