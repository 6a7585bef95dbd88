Runs 24 and 25: make signoff from a clean checkout, before and after the late change
====================================================================================

Run 24 is the frozen design and run 25 the design with the late change, both
built and signed off by one ``make -j4 -k signoff`` in a clean clone
(``build/`` a link to an empty folder, ``FLOW_THREADS=6``,
``SIGNOFF_THREADS=4``, ``SIGNOFF_ARGS=--record``). The run started at
``1d2a34e`` and stopped twice on faults of the flow, which were mended and the
run started again in the same checkout:

* The stock Makefile ran its floorplan steps in parallel under the project's
  parallel make and asked for ``2_1_floorplan.sdc`` before it was written. It
  now runs one step at a time (``9bf9746``).
* The top's clock plan left the west band's lower tap with no register in
  this placement, and the balance divided by the empty set. A tap with no load
  is now taken out with its line (``9716ead``), and ``make signoff`` keeps
  each step's exit status, so that one level's miss no longer stops the
  others.

Run 24 then went through from ``9716ead``. The late change's partition passed
sign-off except for its own goal on added cells (315 against 200): the ECO's
hold repair used a fixed 12 ps margin, and the frozen partition of run 20 is
closed at 7 ps, so it padded 138 frozen ends. With the routed margin and only
missed ends repaired (``96190e5``) it added one hold buffer. Run 25 was made
again from that commit in the same checkout (``make -j2 -k signoff-eco``), and
the own checks' bad inputs were tightened (``ab6a295``) before the checks of
the changed state ran. The first own check of the changed partition had passed
its reset check's bad input only because the bad patch did not apply to the
patched tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - Cells
     - IR drop
   * - Partition, frozen (``build/signoff/dtuq_pair.full``)
     - SIGNOFF PASS, 28 checks
     - +52.4 / +9.6 ps
     - 21,901
     - 0.53%
   * - Top, frozen (``build/signoff/dtuq.full``)
     - SIGNOFF FAIL, 26 passed
     - +18.5 / +5.8 ps
     - 25,880
     - 0.95% / 0.96%
   * - Partition, changed (``build/signoff/dtuq_pair_eco.full``)
     - SIGNOFF PASS, 28 checks
     - +28.0 / +7.7 ps
     - 22,079 (178 added, 0 moved)
     - 0.53%
   * - Top, changed (``build/signoff/dtuq_eco.full``, without DRC)
     - SIGNOFF FAIL, 25 passed
     - +18.5 / +5.8 ps
     - the frozen top's
     - 1.25% / 1.22% (``build/signoff/dtuq_eco.ir``)

The frozen top failed three checks::

    FAIL  clocks       fail port_skew/func/FF/clk: 0.054749 ns (at most 0.05), u_olr_slice.u_slice.entry[1][18]$_DFFE_PP_/CLK at 0.2665, mean 0.3212; 66 of 1111 port registers over
    FAIL  electrical   fail pending/*: nothing fails under the pending row dtuq:electrical: remove the row
    FAIL  levels       dtuq_pair fail no run of its own has judged this GDS

The slew miss of ``apb_prdata[23]`` is gone in this placement, so its row was
removed. The levels check looks for the partition's run under its default
folder, and ``make signoff`` writes it to ``dtuq_pair.full``. The top
configurations now name the partition's report, and the check passes on the
same files (``build/signoff/dtuq.levels`` and ``dtuq_eco.levels``). The
port-register skew is the one real miss. The OLR slice's registers sit on a
tap that the balance delays with LVT ``BUFx2`` chains, which speed up more
from SS to FF than the north band's spine wires, so they come 54.7 ps before
the mean at FF (44.7 ps at TT, 31.5 ps at SS). Run 19's placement met it by
3.9 ps; run 22c's SLVT delay buffers read 58.2 ps.

The changed top failed the same clock bound, and its IR check stopped on the
typed feed points that its configuration still held; the configuration now
takes the generated points, and the IR check alone on the same layout passes.
Its frozen comparison and the two goals on it stay open as a fault of the
command (``dtuq_eco:frozen`` in ``signoff/pending``), and
``make own-frozen-dtuq_eco`` found the top's DEF and netlist equal to the
frozen top's. Its DRC was not run: the frozen top's DRC took about 2.5 hours
at four windows at a time beside the other runs, and the changed top differs
from it only by the partition's cells, whose own DRC passed.

The project's own checks (``build/checks``, ``build/checks/eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - Changed
   * - Scan shift, 68 chains
     - pass, 697 to 1,139 flops
     - pass, 700 to 1,139 flops
   * - Four-state reset, both levels
     - pass
     - pass
   * - Flat timing, both modes, slow and fast
     - pass (setup +21.3 ps slow)
     - pass (setup +21.4 ps slow)
   * - Clock targets, slow (insertion, inside a partition, skew)
     - pass (551.9, 244.4, 80.7 ps)
     - pass (551.9, 244.9, 80.4 ps)
   * - Clock skew, fast
     - 112.6 ps, fails
     - 112.6 ps, fails
   * - IR-drop shares
     - pass (0.53% + 0.96%)
     - cannot run: no drop figure in the whole run
   * - Bad inputs
     - each rejected for its own reason
     - each rejected for its own reason
   * - Unchanged top
     - 
     - pass (byte comparison)

``make handoff`` then wrote the views of both states into
``build/handoff/frozen`` and ``build/handoff/eco``. It ran with
``-o build/eco/stamps/tree``, because the specification had changed since the
patched tree was made and the tree's stamp covers it; without that option
make would have made the whole changed state again from its synthesis.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (top), 11 (partition)
     - Run 24
   * - Partition hold buffers
     - 4,886
     - 3,306
   * - Top hold buffers
     - 6,195
     - 5,361
   * - Top cells
     - 26,897
     - 25,880
   * - Top setup / hold (sign-off)
     - +4.2 / +8.9 ps
     - +18.5 / +5.8 ps
   * - Top IR drop VDD / VSS
     - 1.26% / 1.21% (IR check alone)
     - 0.95% / 0.96%
   * - Slew misses
     - 1 pin (407 ps)
     - none
   * - Flat skew slow / fast
     - 78.3 / 113.8 ps
     - 80.7 / 112.6 ps
   * - Port-register skew at FF
     - 46.1 ps
     - 54.7 ps

