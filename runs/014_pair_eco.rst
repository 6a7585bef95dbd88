Run 23: the late change as an ECO on the routed partition
=========================================================

The late change adds ``DTUS_LATE`` at status word 15 of each line (see the
specification, section Late change). The RTL stays frozen, and the change is
``eco/rtl.patch``, which ``make eco-tree`` applies to a copy of the sources in
``build/eco/tree``. The layout change starts from the routed partition of
run 11 (``build/dtuq_pair/6_final.odb``) and ends in ``build/eco/dtuq_pair``
(``make dtuq_pair_eco-final``, at commit ``3b60ef1``).

The patched RTL was synthesized as the frozen flow does it
(``build/eco/synth``). It has exactly 38 more registers than the frozen
netlist, and every frozen register keeps its name, because word 15 has its own
select register beside the select array rather than a sixteenth entry in it.
The ECO script (``eco/dtuq_pair_eco.tcl``) copies the fan-in cones of the
status port's 36 new registers from that netlist (85 gates, listed by
``eco/eco_cones.py``). The late decision is not copied. In synthesis it is a
deep cone shared with the duplicate decision, and the ECO takes it from two
nets the layout already has: the D input of ``ev_duplicate`` and
``front_distance[7]``. A duplicate outside the window is exactly a behind one,
and a behind one is one whose front distance is negative, so the AND of the two
equals ``behind_taken`` after the reset. Word 15 goes into the answer registers
through one AO221 per bit beside them, with the select gated by the
synchronized reset so that each answer register's D keeps its frozen function
while the reset holds. Sign-off's equivalence checks prove the result against
the patched synthesis and against the patched RTL.

Placement, clock and scan
-------------------------

The counters, their event registers and the two late-decision registers are
placed in the region kept between the reorder SRAMs (48.0 to 60.0 um by
161.27 to 173.77 um). The select registers and the read-path gates are placed
beside the answer registers, about 110 um south-west of the kept region. The
ECO removes the 1,461 fill cells in these two places, legalizes the new cells
with every frozen cell locked and fills the gaps again.

.. image:: ../doc/images/dtuq_pair_eco.png
   :alt: The kept region after the ECO, the new cells highlighted in the middle

The new flops hang on leaves of the register tree that reach the clock port
through buffers only. The 17 counter and event flops of each line share one
leaf, so that the ripple carry from bit 0 to bit 15 loses nothing to skew:

.. list-table::
   :header-rows: 1

   * - Flops
     - Leaf
     - Pins before and after
   * - line 0 counter and event
     - ``clknet_leaf_49_clk``
     - 34, 51
   * - line 1 counter and event
     - ``clknet_leaf_50_clk``
     - 37, 54
   * - both ``ev_late``
     - ``clknet_leaf_60_clk``
     - 20, 22
   * - both ``late_select``
     - ``clknet_leaf_19_clk``
     - 38, 40

Sign-off's worst clock slew rose from 23.5 ps to 33.2 ps (at
``late_count[22]``, limit 60 ps). Each new flop is stitched after the nearest
flop of a chain whose QN reaches the next scan input with no buffer between,
five new flops at most to a chain. The script lists every insertion in
``reports/eco_changes.rpt`` of the ECO's build folder:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Chain
     - New flops (``u_status.`` left out)
     - After the frozen flop
   * - 0
     - ``late_event[1]``, ``late_select[0]``, ``late_select[1]``
     - ``u_assembler.req_data[32]``, ``u_table_store.head_data[28]``
   * - 1
     - ``late_count[6]`` to ``[9]``, ``late_event[0]``
     - ``u_assembler.req_data[81]``
   * - 2
     - ``late_count[17]``, ``[19]``, ``[21]``, ``[25]``, ``[27]``
     - ``u_reorder.out_seq[0]``, ``[1]``, ``[4]``, ``[5]``
   * - 3
     - ``late_count[12]``, ``[13]``, ``[15]``, ``[18]``, ``[24]``
     - ``u_reorder.out_eop``, ``fetch_last``, ``u_line0.front_distance[6]``
   * - 4
     - ``late_count[14]``, ``[16]``, ``[20]``, ``[22]``, ``[23]``
     - ``u_reorder.u_line1.u_buffer.g_entry[4].word[131]``, ``u_reorder.fetch_first``
   * - 5
     - both ``ev_late``, ``late_count[0]``, ``[10]``, ``[11]``
     - ``u_reorder.u_line0.u_buffer.g_entry[0].word[23]``
   * - 6
     - ``late_count[1]``, ``[2]``, ``[26]``, ``[28]``, ``[29]``
     - ``u_reorder.in_data[46]``
   * - 7
     - ``late_count[3]`` to ``[5]``, ``[30]``, ``[31]``
     - ``u_reorder.u_line1.u_buffer.g_entry[2].word[95]`` and ``[4].word[100]``,
       ``u_reorder.in_data[83]``

Chain 0 has three new flops and the others five each. ``make
dtuq_pair_eco-scan`` shifts all eight chains of the ECO netlist::

    FIGURE scan_spread_pct 0.43
    FIGURE scan_shift_failed_chains 0
    PASS 8 chains shift 700 to 703 flops with the expected pattern

What went wrong on the way
--------------------------

The first pass missed setup by 240 ps at the slow corner. The copied counters
are a 16-stage ripple carry in RVT, which synthesis leaves to the placement
repair. The ECO now sizes and swaps threshold voltage on its own cells only,
with the frozen cells marked untouchable, and pads hold on its own paths to
12 ps. A repair that could also buffer added 42 buffers, which would have
taken the patch over its 200 cells, so buffering is left out.

That pass also took the reset's true value from an inverter that drives the
frozen reset tree near the status port. Its new load 110 um away gave 485 ps
of slew and took a frozen path (``u_table_store.staged_sum[2]``) to -54 ps.
Register values are now taken from the buffer or inverter of the right
polarity nearest the new load.

The first leaf search picked leaves behind clock gates, which would have
clocked the counters only while the gate is open. The search now follows each
leaf back to the clock port. With at most eight new flops to a leaf, the
counters were spread over four leaves and lost about 24 ps of skew on the
carry path until each line was put on one leaf.

Sign-off's ``frozen`` check then found three frozen cells beside the read-path
gates shifted by one site (0.27 um), moved by the repair's own legalization
before the script locked the frozen cells. They are now locked from the start.

Before and after
----------------

Slack is sign-off's, from ``build/signoff/dtuq_pair.full`` (run 11) and
``build/signoff/eco.layout``. The cell figures come from
``build/signoff/eco.logic``.

.. list-table::
   :header-rows: 1

   * - Partition
     - Frozen (run 11)
     - After the ECO (run 23)
   * - Cells, without taps
     - 23,481
     - 23,662
   * - Cells added, removed, resized, moved
     - 
     - 181, 0, 0, 0
   * - Nets rerouted
     - 
     - 252
   * - Setup WNS, slow
     - +49.7 ps
     - +35.6 ps (``late_count[0]`` to ``late_count[15]``)
   * - Hold WNS, fast
     - +16.2 ps
     - +12.3 ps (scan link into ``late_count[11]``)
   * - Flow's final report, setup and hold
     - +46.8 ps, +14.9 ps
     - +11.8 ps, +12.7 ps
   * - Scan chains
     - 697 to 698 flops
     - 700 to 703 flops
   * - Worst clock slew
     - 23.5 ps
     - 33.2 ps
   * - Power, IR drop
     - 34.51 mW, 0.527%
     - 34.56 mW, 0.527%

The 181 cells are the 38 flops, 85 copied gates, 34 inverters for the true
values of registers, 16 AO221 and 2 select gates on the read path, 2 AND gates
for the late decision and 4 hold buffers. Sign-off does not count the fill.

Sign-off runs
-------------

``signoff run signoff/dtuq_pair_eco.toml`` with ``--only logic`` passed size,
structure, equiv, frozen, crossings and rtl. With ``--only
timing,electrical,layout`` it passed placement, grid, electrical, parasitics,
corners, slack, routing, macros, exceptions, constrained, clocks, sdc, power
and ir (antenna is not applicable on this kit). With ``--only
frozen,placement,goals`` the goals passed: 181 cells added (at most 200), none
moved, and the die at 22,861 um\ :sup:`2`.

A rebuild from a clean tree with the bench patch in place (``make
dtuq_pair_eco-final``) gave the same synthesized netlist, cone list, final DEF
and final netlist, byte for byte, so these runs stand for the layout of this
commit.

The views for the top were written (``make dtuq_pair_eco-abstract``), and the
LEF equals the frozen one. ``make dtuq_eco-final`` copies the top's final
files and merges its GDS again with the changed partition. On these,
``signoff run signoff/dtuq_eco.toml --only slack,clocks,electrical``
(``build/signoff/eco.top_timing``) passed slack and clocks with setup
+4.2 ps and hold +8.9 ps, the figures of run 19. Electrical failed on the
one pin that ``signoff/pending`` already lists (``output613/A``, 407 ps
against 320).
These are the partition's timing views, not flat timing, so the 12.3 ps of
hold on the new scan links inside the partition, against the frozen worst of
16.2 ps, is not yet seen with the 4 to 6 ps that flat timing takes off.

The top's ``frozen`` check and its goals on added and moved cells did not
run. The top's final layout is the frozen one, and sign-off refuses it as its
own start::

    ERROR frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself

With ``--only drc,lvs,gatesim`` (``build/signoff/eco.decks``, 23 minutes) the
changed partition passed DRC (3 of 3, on 49 of the die's 242 windows that the
run drew), LVS (7 of 7) and gate simulation (24 of 24, the twelve bench runs
with the bench patch on the synthesized and the final netlist).

Not run on the changed partition: the bench, coverage and mutants (run apart
from this record with the bench patch), lock, rebuilt, levels, faults and
record, and a whole run in one piece, so the partition is not signed off in
its changed state.

On run 24's partition
---------------------

Run 24's partition is closed at a routed hold margin of 7 ps (run 20), and
the script's fixed 12 ps hold margin padded 138 of its frozen ends, so the
change added 315 cells against its goal of 200. The script now repairs only
the ends that miss the routed margin, and on the same partition it added one
hold buffer: 178 cells in all, none moved, 250 nets routed again, and
sign-off passes in full (run 25, ``runs/015_release``).
