Run 35: hold buffers by class, their floors and power by group
==============================================================

Release 1.3 carries 32,239 hold buffers: 3,306 in each of the eight partitions
(15% of its 21,901 cells) and 5,791 in the top (22% of 26,257). This record
maps them by class at both levels and at both corners, gives for each class
the clock difference that it pads and the part of the clock tree that launch
and capture share, and derives the least padding that each class needs with
its clocks as they are. It also splits sign-off's power at its workload into
clock tree, hold buffers, other logic and SRAMs. It is the baseline against
which the hold-buffer work is judged. Nothing in the design changed here.

Every figure comes from run 35, the release 1.4 candidate build of ``bbd0ba8``
in a clean checkout. Its layouts are those of run 34: sign-off gives both
levels the same cells, cell area, slack, power and wire length as run 34
(partition 21,901 cells, 3,632.24 um2, setup +52.4 ps, hold +9.6 ps,
34.50 mW; top 26,257 cells, 4,421.11 um2, setup +32.7 ps, hold +5.4 ps,
290.72 mW), and the whole sign-off runs of both levels end in SIGNOFF PASS. The map read that build's ``build/dtuq_pair``
and ``build/dtuq`` (the routed netlists ``6_final.v``) and its sign-off runs
``build/signoff/dtuq_pair.full`` and ``build/signoff/dtuq.full`` (the SPEF of
each corner, the timing tables and the power tables)::

    make -f Makefile -f scripts/hold_buffers.mk hold-map power-groups CHECKS_THREADS=2 \
        dtuq_pair_BUILD=... dtuq_BUILD=... PAIR_SIGNOFF=... TOP_SIGNOFF=...

How the map reads a level
-------------------------

The partition is read by ``scripts/hold_causes.tcl``. Every hold cell whose
input does not come from another hold cell heads a tree, and the tree goes to
the timing ends it feeds, past buffers and inverters and, through logic, to
the end of the earliest path. The path from the tree's input to each of these
ends is timed, and the tree's buffers count for the end with the least slack.
``scripts/hold_causes.py`` names the class from the end's pin and what drives
the tree. The top is read by ``scripts/hold_buffer_map.tcl``, the map of
record 013: flat with the eight partitions, the worst hold path of every end
behind a top hold buffer, classed by its start, its end and the partition port
it crosses. Each buffer counts once, for the first path through it. The map
now goes on with the buffers that no end's worst path passes (856 at FF) and
counts each for the worst path through the buffers still left, so that no
buffer is left without a class.

Both levels are timed in both modes (``func.sdc`` and ``shift.sdc``), at FF
and SS, on sign-off's SPEF of that corner. A buffer counts for the mode in
which its end has the least slack, and an end keeps the figures of the mode
that needs the most padding. At the top 38 buffers lie on shift paths alone
(22 scan, 16 APB), and every other buffer of both levels pads a functional
path.

For each end ``scripts/hold_path.tcl`` takes from the timer's path:

* launch, the clock arrival at the launching register's clock pin. A port
  launches at its input delay, which is 0 at the register whose arrival lies
  nearest the mean;
* capture, the clock arrival at the capturing register;
* CRPR, the pessimism that the timer gives back for the clock stages both
  paths share, and the stages themselves;
* the hold time of the capturing pin;
* the delay of the hold cells on the path, each from its input to the next
  cell's input, and the data path's own delay without them.

The clock difference in the tables is capture less launch less CRPR. It holds
the OCV of both clock paths: the constraints derate every cell and wire 5%
late on the capture clock and 5% early on the launch clock and the data path.

The map of record 013 took the launch from the path's first point. With this
timer that point is the launching register's output, so its launch figures
held the clock-to-output delay as well (38.3 ps for the ``SDFHx1`` in the
partition's example below), and its skews of register paths read low by as
much. The figures below are not comparable with record 013's.

Floors
------

An end meets hold when its data arrives no earlier than the capture clock plus
the hold time and the 8 ps of hold uncertainty, less CRPR. The least padding
it needs with its clocks as they are is then::

    floor = (capture - launch - CRPR) + hold time + 8 ps - own data delay
          = delay of its hold cells - hold slack

taken as 0 where the end would meet hold with no hold cell. The SRAM model
(``fakeram_256x128.lib``, in ns) asks 0.050 ns of hold at every input at every
corner, so 50 ps stands in the formula for SRAM inputs. At a port the launch
is the early arrival of the reference register, with the minimum input delay
of 0, and the timer gives back no CRPR between that register and the capturing
one, however much of the tree they share.

The partition must leave 6 ps of hold at sign-off (``ROUTED_HOLD_FLOOR``,
record 011), so its floors are also given with 6 ps added. The top's floor is
0, since its flat hold must only be met.

Where sign-off times the same end from the same start, the floor takes the
stricter of the map's slack and sign-off's own (``timing/MODE/CORNER/sta.tsv``
of its run). Register paths agree to 0.01 ps. Paths from ports do not: the map
reads them 20.1 to 21.8 ps better than sign-off at the top at FF and 0.3 to
1.7 ps worse at SS, and 0.9 to 1.4 ps better in the partition at FF and 0.6 to
2.6 ps worse at SS. The constraints name the reference register by the mean
arrival over every register that the session holds. Sign-off leaves macros out
of that mean. The map, timed with ``sta``, counts the SRAMs in the partition
and the eight partitions' 44,656 registers at the top, so it picks a different
reference register. Every port of a clock shares it, so a port path whose end
sign-off reaches first from another start is moved by the median offset of the
port paths that sign-off does list.

A floor in buffers is the least count that pads the floor. Ends that share a
hold cell, or a path through two hold trees, can share buffers, so each such
group needs at least the floor of its neediest end, in buffers of the mean
delay that a hold buffer adds on that level's paths at that corner, rounded
up. A group must meet both corners, so the count for both corners takes the
larger of its two counts. With today's mix of ``BUFx2`` and ``BUFx4`` the mean
is 15.3 ps (partition) and 14.8 ps (top) at FF, and 32.5 and 30.1 ps at SS.
This is a lower bound for that mix of cells, not a plan for the repair.

Partition
---------

.. list-table:: dtuq_pair at FF, both modes (ps)
   :header-rows: 1

   * - Class
     - Hold buffers
     - Ends
     - Clock difference, mean (range)
     - CRPR; where the clock paths part
     - Hold time
     - Own delay
     - Floor, mean / max
     - Floor in buffers, at 0 / at 6 ps
   * - SRAM input
     - 1,780
     - 667
     - 18.7 (8.0 to 24.9)
     - 6.2; launch behind a clock gate, SRAM on its own leaf (89%)
     - 50.0
     - 65.8
     - 12.3 / 36.9
     - 892 / 1,025
   * - Scan shift hop (flop QN to SI)
     - 997
     - 1,000
     - 13.9 (5.1 to 20.1)
     - 6.9; behind two other clock gates (78%)
     - 8.4
     - 37.9
     - 0 / 0
     - 0 / 287
   * - Port input to D
     - 344
     - 175
     - 21.5 (15.2 to 26.1)
     - none (port)
     - 6.4
     - 23.4
     - 13.6 / 28.6
     - 216 / 293
   * - Logic to D
     - 171
     - 141
     - 16.4 (0.0 to 23.7)
     - 1.7; 90% from ports
     - 6.6
     - 42.3
     - 1.5 / 8.0
     - 43 / 91
   * - Scan entry (scan_in to SI)
     - 14
     - 7
     - 19.7 (13.1 to 23.1)
     - none (port)
     - 8.8
     - 28.7
     - 10.2 / 18.4
     - 9 / 10
   * - All
     - 3,306
     - 2,038
     - 16.1
     - 5.8
     - 21.5
     - 47.4
     - 5.3 / 36.9
     - 1,160 / 1,706

The ends include 48 flops fed by a tree whose buffers count at another of its
ends. At SS every class but the ports meets hold with no hold cell:

.. list-table:: dtuq_pair at SS, and the floor for both corners
   :header-rows: 1

   * - Class
     - Clock difference at SS, mean (ps)
     - Floor at SS, mean / max (ps)
     - Floor in buffers at SS, at 0 / 6 ps
     - Floor in buffers, both corners, at 0 / 6 ps
   * - SRAM input
     - 23.7
     - 0 / 0
     - 0 / 0
     - 892 / 1,025
   * - Scan shift hop
     - 22.5
     - 0 / 0
     - 0 / 0
     - 0 / 287
   * - Port input to D
     - 31.4
     - 3.8 / 20.9
     - 83 / 96
     - 216 / 293
   * - Logic to D
     - 25.5
     - 0 / 0
     - 0 / 0
     - 43 / 91
   * - Scan entry
     - 32.7
     - 5.7 / 13.8
     - 4 / 4
     - 9 / 10
   * - All
     - 23.8
     - 0.3 / 20.9
     - 87 / 100
     - 1,160 / 1,706

SRAM inputs hold more than half of the partition's hold buffers, and 1,743 of
their 1,780 sit on the write data (``wd_in``), 36 on addresses and one on a
chip enable. Each SRAM hangs on a clock buffer of its own
(``sram_clock_buffer*``) in the register tree, while 89% of the registers that
drive it sit behind a clock gate past the point where the two clocks part. The
clock difference from them to the SRAM is 8 to 25 ps at FF, 5.8 ps of it OCV.
With the model's 50 ps of hold on top, an SRAM input needs 12.3 ps on average
at FF and none at SS. The buffers give much more: the padded SRAM ends keep
18.3 ps of hold or more (mean 31.5 ps), and about 1,025 buffers would keep
6 ps. Our own timing of sign-off's FF SPEF, set up as the map's, shows one of
them (some lines of the report left out)::

    Startpoint: u_reorder.u_line0.u_buffer.front_word[5]$_DFF_P_
    Endpoint: u_reorder.u_ram0.u_macro
      16.66   73.12 ^ u_reorder.u_line0.u_buffer.u_front_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       2.20  108.47 ^ u_reorder.u_line0.u_buffer.front_word[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      38.33  146.80 ^ u_reorder.u_line0.u_buffer.front_word[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      18.33  165.13 ^ hold3489/Y (BUFx4_ASAP7_75t_R)
      27.88  198.86 v _18976_/Y (AO32x2_ASAP7_75t_R)
      29.16  228.03 v hold5630/Y (BUFx2_ASAP7_75t_R)
             228.63   data arrival time
      27.16  134.04 ^ sram_clock_buffer1740/Y (BUFx12_ASAP7_75t_SL)
       3.13  137.16 ^ u_reorder.u_ram0.u_macro/clk (fakeram_256x128)
       8.00  145.16   clock uncertainty
      -9.53  135.64   clock reconvergence pessimism
      50.00  185.64   library hold time
              42.99   slack (MET)

Its two hold buffers add 43.5 ps, and its floor is 0.5 ps.

The scan shift hops need no padding at all with their clocks as they are.
Without its hold cells the tightest of the 1,000 would keep 0.6 ps and the
mean 7.6 ps, because the hop's own delay from the clock pin through ``QN`` is
37.9 ps on average at FF. Only 286 would fall under the 6 ps floor. The repairs before routing pad
every end under 10 ps (``HOLD_SLACK_MARGIN``, 6 ps and 4 ps of estimate error,
record 011), and one buffer adds about 15 ps, so every padded hop now keeps
15.8 ps or more (mean 23.2 ps). Their clock difference is 5 to 20 ps, and 78%
of them join registers behind two different clock gates.

The port inputs (317 of the 344 buffers on ``ret_data``) carry the OCV of both
clock paths in full, 11.9 ps at FF, since the timer gives back nothing between
the reference register and the capturing one. Their floor is 13.6 ps at FF on
sign-off's reading, and the padded ends keep about 12 ps or more.

Altogether the partition needs at least 1,160 hold buffers at 0 ps and 1,706
at its 6 ps floor, for both corners, against 3,306.

Top
---

.. list-table:: dtuq at FF, both modes, flat with the partitions (ps)
   :header-rows: 1

   * - Class
     - Hold buffers
     - Ends
     - Clock difference, mean (range)
     - CRPR; where the clock paths part
     - Hold time
     - Own delay
     - Floor, mean / max
     - Floor in buffers
   * - Tone ports into the south band
     - 1,541
     - 220
     - 4.1 (-6.6 to 35.6); 25.9 as sign-off reads it
     - none (port)
     - 4.1
     - 29.8
     - 9.5 / 43.4
     - 185
   * - Scan
     - 1,087
     - 608
     - 19.5 (-10.2 to 74.9)
     - 25.1; 8.4 of 15.5 stages shared, other leaves without a gate (54%)
     - 8.4
     - 42.5
     - 5.2 / 52.5
     - 312
   * - Return ports into the north band
     - 1,007
     - 144
     - 30.6 (28.9 to 37.2); 52.4 as sign-off reads it
     - none (port)
     - 6.7
     - 14.7
     - 52.3 / 57.1
     - 570
   * - Buses out of partitions
     - 707
     - 463
     - 48.6 (14.4 to 71.4)
     - 0; the partition's trunk and the top's part at the pin
     - 5.7
     - 106.5
     - 0.0 / 5.1
     - 1
   * - Status, OLR, APB
     - 676
     - 332
     - 21.5 (-8.6 to 97.2)
     - 9.3; 41% from ports
     - 5.2
     - 94.5
     - 2.0 / 17.1
     - 75
   * - Top to top
     - 545
     - 529
     - 14.6 (0.0 to 77.5)
     - 32.4; same leaf (68%)
     - 3.6
     - 71.0
     - 1.3 / 37.4
     - 75
   * - Tones, south band into partitions
     - 218
     - 258
     - 94.9 (72.8 to 105.4)
     - 0; part at the pin
     - 6.1
     - 115.7
     - 3.6 / 18.1
     - 84
   * - Buses into partitions
     - 7
     - 8
     - 80.5 (60.4 to 86.9)
     - 0; part at the pin
     - 5.0
     - 131.2
     - 0 / 0
     - 0
   * - Reset fan-out
     - 3
     - 5
     - 39.0 (0.0 to 94.0)
     - 13.8
     - 3.9
     - 88.5
     - 2.7 / 13.3
     - 0
   * - All
     - 5,791
     - 2,567
     - 31.1
     - 13.8
     - 5.8
     - 71.7
     - 5.9 / 57.1
     - 1,302

The clock differences of the two port classes hold 33 to 34 ps of OCV at FF.
At SS the top's classes count the same buffers but for a few moved between
classes (tone ports 1,551, buses out of partitions 705, top to top 537, reset
fan-out 4):

.. list-table:: dtuq at SS, and the floor for both corners
   :header-rows: 1

   * - Class
     - Clock difference at SS, mean (ps)
     - Floor at SS, mean / max (ps)
     - Floor in buffers at SS
     - Floor in buffers, both corners
   * - Tone ports into the south band
     - 56.6
     - 9.2 / 26.8
     - 89
     - 192
   * - Scan
     - 31.0
     - 0.5 / 42.0
     - 46
     - 312
   * - Return ports into the north band
     - 66.7
     - 36.6 / 45.2
     - 267
     - 570
   * - Buses out of partitions
     - 70.3
     - 0 / 0
     - 0
     - 1
   * - Status, OLR, APB
     - 51.4
     - 10.9 / 51.7
     - 112
     - 143
   * - Top to top
     - 15.9
     - 0 / 0
     - 0
     - 77
   * - Tones, south band into partitions
     - 72.4
     - 0 / 0
     - 0
     - 84
   * - Buses into partitions
     - 78.7
     - 0 / 0
     - 0
     - 0
   * - Reset fan-out
     - 44.6
     - 0 / 0
     - 0
     - 0
   * - All
     - 46.4
     - 4.4 / 51.7
     - 514
     - 1,379

The port classes hold 2,548 buffers, and their floor for both corners is 762.
The tone ports' paths carry 4.7 hold buffers each and keep 34.8 ps of hold or
more on sign-off's reading at FF, against a floor of 9.5 ps on average and
43.4 ps at most. The return ports'
carry 7.0 each for a floor of 52.3 ps: the router's word registers in the
north band capture 52.4 ps after the reference register on sign-off's reading,
34 ps of it OCV. The buses out of the partitions need one buffer of their 707:
their own delay, 106.5 ps on average over bus wires of up to 450 um, already
covers the 48.6 ps by which the north band captures after the partitions
launch. They are judged flat only, since sign-off sees those paths start at
the partitions' views. Scan and top-to-top paths share 8 to 11 stages of tree
and 25 to 32 ps of CRPR, and their floors come from a few ends with a large
clock difference (up to 77.5 ps), not from the classes as a whole. The top needs
at least 1,379 hold buffers for both corners, against 5,791.

Power by group
--------------

Sign-off's power check runs the bench's workload (``test=workload``, 41.7 us)
at TT and reports each instance in ``power/instances.tsv``.
``scripts/power_groups.py`` puts each instance in a group: the clock tree and
the registers as sign-off's own power session lists them
(``power/clocks.log``), the hold buffers by name, the SRAMs with the 3 mW each
that the configuration adds to their Liberty figure, and the rest as other
logic. The groups add up to sign-off's ``power_mw`` and ``cell_area_um2`` (to
5 uW and 0.01 um2), and the clock tree and registers equal its
``clock_power_mw`` and ``sequential_power_mw``. The top's own share is its
``power_mw``, 290.72 mW, less eight times the partition's 34.50 mW.

.. list-table:: Power by group at TT (run 35)
   :header-rows: 1

   * - Group
     - Partition, cells
     - Partition, mW
     - Partition, cell area um2
     - Top's own share, cells
     - Top's own share, mW
     - Top's own share, cell area um2
   * - Clock tree
     - 304
     - 1.610 (4.7%)
     - 74.47
     - 491
     - 3.957 (26.9%)
     - 104.33
   * - Hold buffers
     - 3,306
     - 0.066 (0.2%)
     - 268.94 (7.4%)
     - 5,791
     - 1.275 (8.7%)
     - 487.60 (11.0%)
   * - Other logic
     - 18,291
     - 3.359 (9.7%)
     - 3,288.83
     - 19,975
     - 9.486 (64.5%)
     - 3,829.17
   * - of which registers
     - 5,582
     - 3.007
     -
     - 4,556
     - 4.083
     -
   * - SRAMs
     - 5
     - 29.466 (85.4%)
     -
     - 0
     - 0
     -
   * - Total
     - 21,906
     - 34.501
     - 3,632.24
     - 26,257
     - 14.718
     - 4,421.11

In the partition the hold buffers (2,348 ``BUFx2`` and 958 ``BUFx4``) take
7.4% of the cell area but only 0.066 mW at this workload. At the top they take
1.275 mW, 8.7% of the top's own share. Over the subsystem that is 1.80 mW of
290.72 mW, and 2,639 um2 of the 33,479 um2 of cells.

What was not measured
---------------------

* The floors use the mean delay of today's mix of buffers. No other cell was
  timed, and the floors in buffers are lower bounds, not what a repair would
  place.
* Removing a buffer also takes its input load off the driver, and a chain's
  wire stays. Neither was timed, so a floor can be off by the wire delay of a
  chain, which the delay of its cells includes.
* Paths that sign-off times at the partitions' views (buses out of and into
  the partitions, tones into them) are judged by the flat map alone, and 140
  of the 220 tone-port ends at FF, whose worst path in sign-off starts
  elsewhere, by the map moved by the ports' offset of 21.8 ps.
* Hold at TT was not read. Setup was not read, so what each fix leaves for
  setup is not known from this record.
* Why the repairs put the surplus where they did (the buses out of the
  partitions, the tone and return ports, the scan hops) was not traced through
  the flow's stages; only the routed result was read.
* The changed state (``dtuq_pair_eco``, 178 cells added by the ECO) was not
  mapped.
* Power at other workloads or corners was not read.
