Run 1: first placement of the partition
=======================================

The full partition RTL at 16 reorder pages went through synthesis, the scan
swap, the floorplan, the power grid, pin placement, global placement, the
scan stitch and placement repair, at commit 451d305.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 15,022 (5,287 registers)
   * - Cells after placement repair
     - 16,858, plus 2,638 taps and end caps
   * - Utilization at the floorplan / placed
     - 48.3% / 51.3%
   * - Setup WNS, slow / fast
     - +70.5 ps / +183.6 ps, TNS 0
   * - Hold, slow / fast (ideal clocks)
     - +23.8 ps / +5.6 ps
   * - Scan
     - 8 chains of 660 to 661 flops, 29 clock gates kept
   * - SLVT
     - 0%

The partition came out well below the planned 24,000 cells, and the outline,
sized for that plan, started at 48% instead of 53%. That called for the trial
through the clock tree (run 2) before the page count and the outline were
set. ``signoff run --early`` on the placed DEF ended SIGNOFF PARTIAL with
nothing failed, and the placed netlist was proved equal to the RTL.
