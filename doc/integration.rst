Pictor-DTUQ integration notes
=============================

These notes are for the chip team that places ``dtuq`` in the G.fast
distribution-point chip. The subsystem is handed over in two states: the
design frozen at RTL freeze, and the same design with the late change
(``DTUS_LATE`` at status word 15, see the specification's section Late
change). Both have the same outline, pins, bump plan and port budgets, and
the top's own layout is the same in both. Only the partition ``dtuq_pair``
differs, by 180 cells, most of them in the region kept for the change.

``make handoff`` writes the views of both states into ``build/handoff/frozen``
and ``build/handoff/eco``, each with a ``MANIFEST`` of checksums:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``dtuq/dtuq.gds``, ``dtuq_pair/dtuq_pair.gds``
     - Layout, the top merged with its eight partition instances
   * - ``dtuq/dtuq.lef``, ``dtuq_pair/dtuq_pair.lef``
     - Abstract with pins and obstructions
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - Timing views, one per corner, each written with only that corner
       loaded and from constraints without ``set_driving_cell``
   * - ``*.v``
     - Routed netlist
   * - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - Sign-off parasitics by corner
   * - ``*_func_SS.sdc``, ``*_shift_SS.sdc`` and the same for ``TT`` and ``FF``
     - Constraints of the functional and scan shift modes, one file for each
       mode and corner

Reading the constraints
-----------------------

Each constraint file stands alone. It is read after the netlist and the
parasitics of its own corner, with the kit's Liberty of that corner (SS slow,
TT typical, FF fast) and, for ``dtuq``, the partition's view of the same
corner:

.. code-block:: tcl

   read_liberty ...                 ;# the kit's SS Liberty and dtuq_pair_slow.lib
   read_verilog dtuq.v
   link_design dtuq
   read_spef dtuq_SS.spef
   read_sdc dtuq_func_SS.sdc

The file propagates the clocks itself. Its port delays count from the clock
edge at the clock's port and already hold the latency of our routed tree at
that corner: an input delay is the budget plus the clock arrival at the
reference register (the late arrival for ``-max``, the early one for
``-min``), and an output delay is the budget less that arrival, taken the same
way. A comment in each file names the reference register and its arrivals.
The latency differs by corner, so each corner has its own file, and a file
gives wrong budgets with another corner's parasitics or Liberty.

``make handoff`` reads every file back in this order with OpenSTA alone and
holds the worst setup and hold slack of each port to sign-off's own, within
0.1 ps. In scan shift ``scan_en`` is held high, and with the kit's own
sequential Liberty the timer then drops the rising clock arc of the ICG
clock gates, whose falling arc carries a ``when`` condition. Sign-off reads
copies of those files without that condition, and the check uses them too.

Clock
-----

The core clock ``clk`` enters on the west edge at mid-height, and ``pclk``
(APB, 100 MHz, asynchronous to ``clk``) beside it. The insertion delay inside
the subsystem is at most 600 ps at the slow corner, and the demodulator and
decoder balance their trees to the same root. The table gives the clock
arrival at the registers behind each port group, measured from the ``clk``
pin on the flat routed design with sign-off's parasitics.

The arrivals are those of run 36, from the project's flat clock check
(``make own-clock-dtuq``), in ps as earliest / mean / latest. The changed
state has the same top layout.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Port group
     - Registers
     - Slow corner (SS)
     - Fast corner (FF)
   * - Tones in (``tone_*``)
     - 576
     - 510.9 / 522.0 / 540.3
     - 320.7 / 350.1 / 381.1
   * - ``tone_ready``
     - 8
     - 510.9 / 522.0 / 539.5
     - 320.8 / 350.1 / 380.3
   * - RS request out (``rs_req_*``)
     - 135
     - 515.2 / 521.5 / 555.1
     - 348.1 / 350.7 / 390.6
   * - ``rs_req_credit``
     - 1
     - 514.1
     - 351.4
   * - RS return in (``rs_ret_*``)
     - 145
     - 465.2 / 555.5 / 558.2
     - 332.3 / 384.2 / 386.3
   * - ``rs_ret_credit``
     - 16
     - 515.2 / 535.6 / 556.4
     - 351.3 / 371.7 / 390.4
   * - DTU output (``dtu_out_*``)
     - 143
     - 541.8 / 543.9 / 555.2
     - 388.7 / 391.1 / 392.2
   * - OLR in (``olr_*``)
     - 94
     - 519.9 / 542.3 / 549.1
     - 321.7 / 326.3 / 327.7
   * - ``olr_ready``
     - 1
     - 519.9
     - 321.7

Over all of ``clk``'s registers and SRAMs the latest arrival is 560.4 ps at
the slow corner (405.0 ps fast), of which at most 244.8 ps lies inside a
partition, and the spread is 70.3 ps (84.3 ps fast). ``pclk`` reaches the
APB registers at about 356 ps (SS) and 204 ps (FF), as sign-off's mean
arrival gives it.

Port budgets
------------

Every port of ``clk`` is constrained against the clock edge as our own
registers see it, not against the ideal clock at the pin. The budgets count
from the register whose clock arrival lies nearest the mean over all our
registers at that corner, the one sign-off picks. The budget in the interface
page's port table is the share of the 1 ns cycle that the outside may use:
for an input, data may arrive at the pin up to that long after the clock edge
as our registers see it, and for an output, the receiver must capture it
within that long after the same edge.
The minimum delay is 0 on every port, so the outside must hold its inputs
until our registers' clock edge has passed. The APB ports have 4.5 ns of the
10 ns ``pclk`` cycle on the same terms. Sign-off checks the budgets with a
``BUFx2`` driver and a 5 fF load on every port, and the skew of our port
registers around their mean is at most 50 ps.

Inside the subsystem each partition port has 550 ps on the top's side and
450 ps on the partition's side, counted from the mean clock arrival at the
partition's registers (``dtuq_pair_*.sdc``). These budgets are fixed since RTL
freeze and hold in both states.

Power
-----

The subsystem is fed from the chip's flip-chip bump array, 50 um apart in x
and y for each rail. VDD bumps stand at (12.5 + 50 i, 12.5 + 50 j) um and VSS
bumps at (37.5 + 50 i, 37.5 + 50 j) um from the die's lower left corner, 100
for VDD and 81 for VSS, each with a 16 um pad. Under each bump column the top
has two 2 um M9 straps of that rail, centred 3 um either side of the bump, and
an M8 strap every 12.5 um for each rail. Sign-off models each pad as five feed
points 3 um apart along each strap under it (``flow/dtuq/supply_grid.txt``
holds the figures, and ``scripts/feed_points.py`` writes the points).

The static drop limit of 3% a rail is shared as 1% inside a partition and 2%
at the top, since the two drops add. Each SRAM is taken as drawing 3 mW. The
top's figure counts the partitions' own power, taken from their sign-off run
(34.5 mW each at TT on the workload run, 290.5 mW for the subsystem in the
frozen state and 290.8 mW in the changed one).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Frozen (run 36)
     - Changed (run 36)
   * - Partition
     - 1%
     - 0.42%
     - 0.42%
   * - Top, VDD / VSS
     - 2%
     - 1.25% / 1.22%
     - 1.25% / 1.22%
   * - Together, worse rail
     - 3%
     - 1.66%
     - 1.66%

Scan
----

There are 68 chains, all shifted on ``clk`` at 100 MHz with ``scan_en`` and
``test_mode`` high. Chains 8p to 8p + 7 run through partition p, and chains
64 to 67 through the top logic. Every flop is a scan flop of the kit's ``SDFH``
family, which has only an inverted output, so the data is inverted at every
stage of a chain and the pattern generator must count the inversions.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops a chain, frozen
     - Flops a chain, changed
   * - 0 to 63
     - partition p holds chains 8p to 8p + 7
     - 697 to 698
     - 701 to 703
   * - 64 to 67
     - top
     - 1,138 to 1,139
     - 1,138 to 1,139

A full load takes 1,139 shift cycles plus one capture. The late change's 38
flops went into the partition's chains near their places, 3 into chain 1 and
5 into each of the others.

In ``test_mode`` the APB flops are clocked from the core tree. Two of the top's
chains pass between the APB and core flops, each through one ``DLLx1``
lockup latch clocked by the APB side. A chain that holds APB flops starts with
them, so every chain ends on a core flop. ``scan_en`` and ``test_mode`` must be
held low in functional use.

Resets and the first access
---------------------------

``rst_n`` resets the core domain and ``presetn`` the APB slave, each through a
two-flop synchronizer, so each must be held low for at least three cycles of
its clock. The interface page (Resets) gives the full behaviour. In short:

* While the core is in reset and for at most 4 ``clk`` cycles after ``rst_n``
  rises, ``tone_ready``, ``olr_ready`` and ``rs_ret_credit`` are low and no
  request or output packet starts. These outputs are low from the 9th ``clk``
  edge after ``rst_n`` falls.
* The decoder may send its first return word in the cycle ending with the 5th
  ``clk`` edge after ``rst_n`` rises.
* An APB access that reaches the core while it is in reset ends with
  ``apb_pslverr`` and no effect. The first access after the core reset ends is
  carried out normally, and every counter, ``DTUS_LATE`` included, reads 0
  until it first counts.
* ``presetn`` alone does not disturb the tone, RS and output links.

APB map
-------

The APB map is given in the interface page (APB, Top registers, Partition
registers). Partition p answers at 0x100 + 0x100 p, word 32 j + i for its
local line j. In the changed state word 15 of each line is ``DTUS_LATE``; in
the frozen state it reads 0.

What is not signed off
----------------------

Both states are signed off at both levels: the whole runs of the partition and
the top give SIGNOFF PASS in each state (run 36). The release bars
(``signoff run --release``) were last run on run 35.
The changed top is signed off on the frozen top's own layout and netlist, which
the late change leaves as they are, with the GDS merged on the changed
partition and the changed partition's views. Its change and frozen comparison
are judged on the partition (180 cells added, none moved).

The SRAM's Liberty is characterized at the typical corner only (0.7 V, 25 C).
The partition's sign-off and the flat checks read that view at the slow and
fast corners with its arcs derated 10%, so their timing of paths that start or
end at an SRAM is an estimate.

What no run settles is listed in the README: one of sign-off's mutants at the
top, which is argued equal to the frozen design but not proved, and the top's
hold margin of +5.4 ps at sign-off.
