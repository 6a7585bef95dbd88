Run 2: clock tree trial and the reorder page count
==================================================

The plan sets ``PAGES_PER_LINE`` from the cell count after the clock tree and
hold repair, since hold buffers at the SRAM inputs and the tree add several
thousand cells after synthesis. We took the partition at 8, 16 and 32 pages
through the new clock tree stage (BUFx12 leaves on M5 wire estimates, SRAM
clock pins on the register tree) and post-tree repair, all on the outline of
103.68 x 207.36 um, at commit 86871bc with the page count changed in a copy of
the RTL for the trial only.

.. list-table::
   :header-rows: 1

   * - Pages
     - 8
     - 16
     - 32
   * - Cells after synthesis
     - 14,379
     - 15,022
     - 16,585
   * - Starting utilization
     - 51.6%
     - 52.0%
     - 53.2%
   * - Cells after tree and hold repair, no taps
     - 19,529
     - 19,746
     - 21,767
   * - Same, with taps
     - 22,295
     - 22,512
     - 24,533
   * - Hold buffers
     - 3,222
     - 2,881
     - 2,933
   * - Setup WNS (slow)
     - +36.1
     - +21.9
     - +18.3
   * - Hold WNS (fast)
     - +9.5
     - +10.0
     - +9.8
   * - Insertion to flops, slow (ps)
     - 212 to 277
     - 212 to 274
     - 210 to 267
   * - Insertion to SRAMs, slow (ps)
     - 230 to 280
     - 228 to 279
     - 221 to 272

32 pages give the count nearest 24,000, with or without taps, so the RTL
default became 32 (commit 22eccc2). The partition is still about 2,200 cells
under the plan without taps. We leave that as it is: no function is missing,
and the plan's figure was a first cut. The outline was sized for 53.2% at the
start with 32 pages. All figures rest on the SRAM's typical-only timing model
and are estimates.
