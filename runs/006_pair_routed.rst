Run 6: the partition routed to GDS
==================================

The partition at 32 pages went through the clock tree, global routing with
repair, fill and decap, detailed routing, extraction and the GDS merge, and
then through a whole sign-off run, with the flow of commit 9c372e8.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells (with taps)
   * - B, hold margin 10 ps
     - routed
     - +44.4
     - 0
     - +2.4
     - 0
     - 0
     - 22,560 (25,326)
   * - C, hold margin 20 ps
     - global route
     - +29.3
     - 0
     - +20.0
     - 0
     -
     - 23,915 (26,681)
   * - C
     - routed, sign-off
     - +39.7
     - 0
     - +10.6
     -
     - 0
     - 23,915

In run B one hold endpoint fell to +2.4 ps once routed: the long wire from
``scan_in[7]`` across the partition to its chain head, which the global-route
parasitics priced a third above extraction. The hold margin went from 10 to
20 ps, at the cost of about 1,350 hold buffers.

Sign-off of run C (``build/signoff/dtuq_pair.full``, 15 minutes): placement,
macros, grid, routing with 0 router violations, DRC, LVS, IR drop, every
timing check, equivalence with the synthesized netlist and with the RTL,
crossings and structure pass. Clock insertion inside the partition is 212 to
270 ps at the slow corner, clock skew 17.7 ps, port skew 9.9 ps and clock slew
32.2 ps at the typical corner (limit 60). The static drop is 0.485% at 34.4 mW
against the partition's 1% share.

The first structure check failed on the unused tone bits 15:12 and 31:28,
which are now listed as unread inputs with that reason. What still fails is
``gatesim``, where assertions in the top's RTL fire in the first cycles of a
random start, and ``record``, which needs a recorded run. The platform has no
GDS of the SRAM, so DRC and LVS treat it as a black box, and 19,173 markers in
ten rules that stock blocks also break are not judged. SRAM timing and power
rest on typical-only models and are estimates.
