Runs 26 to 28: the port registers' taps balanced at both corners
================================================================

Runs 24 and 25 missed one sign-off bound at the top: the clock pins of the
registers on port paths must lie within 50 ps of their mean at every corner,
and at FF the OLR slice's registers came 54.7 ps early (31.5 ps at SS, 44.7
ps at TT). These runs find the cause and change the balance of the top's
clock. Each starts from run 24's placement (``3_6_place_repair_timing``) in a
working build, with 8 flow threads, and redoes the clock tree, routing and
the repair after routing.

Cause
-----

The port registers of run 24 were read by interface from sign-off's SPEF of
each corner, with OpenSTA and the flow's SDC, one corner a session
(offsets from the mean of the 1,114 ``clk`` port registers that this reading
finds; sign-off counts 1,111):

.. list-table::
   :header-rows: 1

   * - Registers
     - Tap
     - Mean offset SS
     - Mean offset FF
   * - ``u_olr_slice`` (94)
     - ``clock_tap_channel_0``
     - -25.2 ps
     - -53.2 ps
   * - ``u_tone_south0``, ``u_tone_south4`` (144)
     - ``clock_tap_south_0``
     - -29.9 ps
     - -42.0 ps
   * - ``u_tone_south3``, ``u_tone_south7`` (144)
     - ``clock_tap_south_3``
     - +2.4 ps
     - +14.3 ps
   * - ``u_merge`` (143)
     - north band
     - +30.7 ps
     - +41.2 ps

Two things add up:

* The taps of column 0 hang on ``clock_base_0``, right at the clock pin, and
  reach the window through 10 to 12 ``BUFx2`` LVT delay buffers. One of
  these takes 18.8 ps at SS and 9.2 ps at FF (0.49), while a 130 um SLVT
  line stage of the plan takes 40 and 33 ps (0.83). The further a tap's
  delay is made of buffers, the earlier it comes at FF.
* The balance before routing times the plan's long wires on estimates. On
  run 24's routed layout the router's timer read ``clock_east`` at 71.8 ps
  from placement estimates and 87.1 ps from sign-off's SPEF, and
  ``clock_base_3`` at 38.0 and 49.5 ps (45 and 60 fF). The port registers'
  mean came 41 ps later on the extraction than on the global-route
  estimates (517.1 against 475.9 ps at SS in run 28), and the taps behind
  buffer chains, whose delay the estimates get right, look less early than
  they are. At global route the balance read the OLR slice's tap 23.9 ps
  early; on the extraction it is 51.8 ps early.

Change
------

``flow/dtuq/balance.tcl`` finds the registers on port paths (every register
that a timing path from an input port ends at or a path to an output port
starts from) and, for each tap that clocks any, how far its earliest port
register comes before the mean, late at the slow corner or early at the fast
one. A tap more than ``PORT_SPREAD`` (30 ps) early takes one more delay
buffer at its input at a time, the earliest tap first, while its latest flop
stays inside the window. Since a buffer moves a tap about twice as far at SS
as at FF, a buffer that leaves the tap's worst offset, early or late, no
smaller than before is taken out again and the tap is done. This runs after
the tree and after global routing on estimates, and again in the repair
after routing (``flow/dtuq/routed_repair.tcl``) on the extraction, where it
counts as a broken limit of the round, so that the round's hold repair and
ECO route follow it.

Runs
----

Run 26
   The estimate-only version (before and after global routing). No buffer
   was added, since the estimates put no tap more than 27.6 ps early. The
   final DEF equals run 24's byte for byte, so the flow repeats exactly from
   the same inputs.

Run 27
   With the pass after routing, but buffers added while a tap was more than
   30 ps early. Eleven buffers; ``clock_tap_channel_0`` went from 51.8 ps
   early to 35.2 ps late at SS, and the top's setup fell from +17.3 to -14.2
   ps in the flow, on ``u_control1.u_olr_slice.entry[1][44]`` to
   ``u_pair1/olr_valid``, which the setup repair (sizes and swaps only)
   could not mend. Not judged by sign-off.

Run 28
   With the rule that takes back a buffer which does not help. Ten buffers
   (``clock_tap_channel_0`` 3, ``south_0`` 2, ``south_1`` 1, ``west_north``
   2, ``west_south`` 2; 159 delay buffers in all against 149). The repair
   after routing met in three rounds (setup +4.7 ps, hold +7.6 ps in the
   flow; 2 hold buffers in the rounds against 82 in run 24, 5,281 hold buffers
   in the top against 5,361). Sign-off's slack, clocks
   and electrical checks on it::

       PASS  electrical   13 of 13 items passed
       PASS  slack        36 of 36 items passed
       port_skew/func/SS/clk pass 0.019284 ns (at most 0.05), u_tone_south2.entry[1][9]$_DFFE_PP_/CLK at 0.4656, mean 0.4848
       port_skew/func/TT/clk pass 0.027595 ns (at most 0.05), u_merge.dtu_out_data[33]$_DFF_P_/CLK at 0.4108, mean 0.3832
       port_skew/func/FF/clk pass 0.035152 ns (at most 0.05), u_merge.dtu_out_data[33]$_DFF_P_/CLK at 0.3624, mean 0.3272
       setup/func/SS pass 0.018102 ns (at least 0), u_control3.u_olr_slice.read_pointer$_DFFE_PP_/QN to u_pair3/olr_valid
       hold/func/FF pass 0.009225 ns (at least 0), u_tone_channel5.entry[0][5]$_DFFE_PP_/QN to u_pair5/tone_data[5]

   The clocks check failed only on the pending row of the port skew, which
   had nothing left to hold, and the row was removed. The worst port
   register is now a late one, in the north band, where no delay buffer can
   help.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 28
   * - Port-register skew SS / TT / FF
     - 31.5 / 44.7 / 54.7 ps
     - 19.3 / 27.6 / 35.2 ps
   * - Top setup SS / hold FF (sign-off)
     - +18.5 / +5.8 ps
     - +18.1 / +9.2 ps
   * - Delay buffers in the plan
     - 149
     - 159
   * - Flat skew slow / fast (own check)
     - 80.7 / 112.6 ps
     - 80.5 / 88.4 ps
   * - Latest clock arrival slow / fast
     - 551.9 / 395.9 ps
     - 551.2 / 395.3 ps

The flow runs at 4_cts and 5_1_grt still read no tap more than 30 ps early:
their estimates of the plan's long wires are the second cause above, and are
left as they are, since the pass after routing works on the extraction.

The project's flat clock check (``make own-clock-dtuq`` on run 28 with that
sign-off run's SPEF) reads 80.5 ps of skew at the slow corner and 88.4 ps at
the fast one, where runs 19 to 25 read 112.6 to 123.1 ps. The earliest flops
at the fast corner were the OLR slices' and the west band's, the taps that
this balance delays; the earliest is now ``u_tone_channel5`` at 306.9 ps and
the latest ``u_merge.u_col3`` at 395.3 ps. The fast-corner skew, listed in
``signoff/pending`` after three structures of the tree (runs 19, 22a and
22c), is met by this fourth change, which works on the cause named there.
