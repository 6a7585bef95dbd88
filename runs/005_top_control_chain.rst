Run 5: top placement after the control chain
============================================

Run 3 missed by 220 ps at the slow corner, and placed 18,454 buffers in a top
planned at 14,000 cells. This run, at commit 7bfa586, took the same views of
the placed partition.

The worst paths of run 3 all crossed the die in one cycle between the west
band and a far partition: status answers into the read-back register (-220
ps), OLR words to partitions 3 and 7 (-165 ps), and the partitions'
``olr_ready`` into 90 payload enables of the OLR slice (-185 ps). A control
stage per column now moves status requests, OLR words and switch arms one
column east a cycle and merges the answers on the way back. The tone and OLR
slices became two-entry queues, so the far valid and ready wires reach only
the pointers. Three root paths were retimed: the round-robin pointer follows
the registered grant, the merge keeps a root copy of the offered word counts,
and the arbiter subtracts granted words one cycle later.

The buffers had three causes in the flow, each measured by taking its fix
back alone:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Buffers
     - WNS / TNS (ps)
   * - This run
     - 19,951
     - 7,031
     - +126.0 / 0
   * - Regions kept as fences through repair
     - 35,034
     - 15,713
     - -134.0 / -4,839
   * - Crosstalk splitting of long nets left on
     - 29,077
     - 16,056
     - +52.6 / 0
   * - Scan ports setup-timed in ``func``
     - 29,734
     - 16,074
     - +108.3 / 0

The placement regions covered nearly all of the bands and channels, so every
buffer between two groups landed in the strips left over. They now guide
global placement only. The scan ports carry no data in ``func``, so their
setup paths are false there (hold stays checked, and ``shift`` times the
chains). About 5,900 buffers remain, most of them one per partition bus wire,
because the partition drives its bus outputs from registers about 140 um
inside its edge, which gives a 196 ps slew at each pin. Output registers near
the pins would remove them, and that is work for the partition.

Placed at the slow corner: WNS +126.0 ps, TNS 0. Hold +16.8 ps (slow) and
+2.5 ps (fast) with ideal clocks. The top's flops were not yet swapped for
scan flops in this run.
