Run 3: first placement of the top
=================================

The top RTL, with the eight partitions as black boxes taken from views of the
placed partition (run 1's flow on a 108 x 211.68 um die), went through
synthesis, the floorplan, the power grid, pins, global placement and placement
repair at commit 72780d6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 10,356 (3,711 registers)
   * - Placed cells
     - 28,829, of which 18,454 buffers
   * - Die
     - 495.5 x 481.7 um
   * - Channels
     - 11.66 um between columns, 10.80 um between rows
   * - Setup WNS / TNS, slow
     - -219.7 ps / -5,443 ps
   * - Hold, fast
     - +1.6 ps

The worst path ran from the partitions' ``stat_rvalid`` and ``stat_rdata`` to
the status read-back register in the west band, across the die in one cycle.
That needs a register per column before the west-band multiplexer, which is an
RTL change (the internal status latency is not fixed by the interface). The
buffer count, twice the plan's 14,000 cells, comes with long wires between
columns and the partitions' port loads in the views, and is being traced
before the next run.
