Run 11: partition with an SLVT clock tree and frozen pins
=========================================================

Flat insertion on the routed top of run 10 came to about 624 ps against the
600 ps cap: 354 ps to the latest partition clock pin and 270 ps inside the
partition. The partition's own tree (BUFx12, LVT) takes six levels to its
latest flop, and each level costs 40 to 49 ps at the slow corner::

    clkbuf_0_clk        BUFx16f   27.9 ps   40.3
    clkbuf_1_0__f_clk   BUFx12    38.3      78.6
    clkbuf_leaf_0_clk   BUFx12    48.8     127.4
    clkbuf_leaf_3_clk   BUFx12    48.2     175.6
    clkbuf_3_0__f_clk   BUFx12    39.6     215.2
    clkbuf_leaf_5_clk   BUFx12    44.3     259.5

The tree builder balances the gated branches, which have two more levels, by
padding the free ones, so the depth stays. The tree is now built as before and
its buffers are then swapped to the SLVT cells of the same size
(``post_cts.tcl``), ahead of the SRAM leaves and the repairs. SLVT is about 15%
faster than LVT at the slow corner. The swap is uniform, so the balance holds.

The pins are now placed from ``flow/dtuq_pair/frozen_pins.tcl``, written by
``make dtuq_pair-freeze-pins`` from the pin placement of the signed-off
partition. A rebuild with the frozen pins alone gave the same components and
nets as the signed-off layout (their DEF sections have the same checksums),
and its pins differ only in being marked fixed.

.. list-table::
   :header-rows: 1

   * - Partition, flow's final report
     - LVT tree (run 6)
     - SLVT tree (run 11)
   * - Insertion to flops, slow corner
     - 212.3 to 270.4 ps
     - 164.1 to 214.3 ps
   * - Insertion to SRAMs, slow corner
     - 226.0 to 269.7 ps
     - 172.1 to 210.3 ps
   * - Insertion, fast corner
     - 123.6 to 164.1 ps
     - 101.8 to 136.6 ps
   * - Setup WNS, slow
     - +35.2 ps
     - +46.8 ps
   * - Hold WNS, fast
     - +12.8 ps
     - +14.9 ps
   * - Cells (hold buffers)
     - 23,915 (5,267)
     - 23,481 (4,886)
   * - SLVT share
     - 0%
     - 1.2%

The SLVT libraries are loaded for the swap, and the dont-use list keeps
synthesis, repair and fill off them. The first whole sign-off run of this
layout failed DRC and LVS on 704 cells "not at their place in the GDS". The
GDS merge reads the LEF list from a layer file that the flow had made on the
first run, before the SLVT LEF was added, and it flipped every SLVT cell in a
mirrored row about its origin instead of its top edge. The flow now makes
that file afresh before each merge, and the SLVT cells then sit where the
database has them. The fill also takes SLVT decaps and fillers, which the
platform adds to the fill list for every threshold voltage that is loaded.

The second whole run (``build/signoff/dtuq_pair.full``, 33 minutes at four
jobs) ends ``SIGNOFF PASS dtuq_pair: 28 passed``, with setup +49.7 ps, hold
+16.2 ps, 34.5 mW and the record within 2% of ``runs/signoff.csv``.
