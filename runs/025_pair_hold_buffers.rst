Trials 1 and 2: partition hold buffers taken out at their causes
================================================================

These fixes are a trial and have not landed: main's flow is release 1.4's.
They stand as commits on top of ``bbd0ba8`` (``032f26d`` to ``c30ee0b``,
merged in ``6f9e986``, with the port guard of ``d57ce1c``). The merged run
below shows the partition signed off and the top one setup miss short.

Run 34's partition has 3,306 hold buffers among its 21,901 cells, 2,348
``BUFx2`` and 958 ``BUFx4``, all in RVT. ``make hold-causes-dtuq_pair``
(``b566e78``) puts each one at the end it pads. Most of them have one of two
causes, and neither is in the data. The SRAMs are clocked at the depth of the
flops that write them, and an SRAM input holds for 50 ps, longer than a
flop's clock to output. The scan chains were stitched by place before the
clock tree existed, so every other hop went from one leaf buffer to a later
one. A third point is the repair's own choice of cell: the kit's delay cells
were barred with every other ``xp`` cell.

The RTL, the pins, the outline, the port budgets and the locked limits did
not change. The baseline is the reference build of the release candidate,
which has run 34's layouts and whose whole partition sign-off run gives
``SIGNOFF PASS`` with run 34's figures to the last digit.

Causes and fixes
----------------

SRAM inputs
~~~~~~~~~~~

Each SRAM gets a leaf buffer of its own on the feed of the nearest register
leaf, so it is clocked with the flops around it. We timed the tree stage of
run S0 (below, a rebuild of run 34's flow) with its hold buffers taken out
again, on the flow's placement estimates, one corner a session. The worst
input of each SRAM then read:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Hold at FF, unpadded
     - Setup at SS, unpadded
     - Lead for 10 ps of hold at FF
   * - ``u_assembler.u_ram``
     - -29.5 ps
     - +234.8 ps
     - 39.5 ps
   * - ``u_reorder.u_ram0``
     - -6.9 ps
     - +78.6 ps
     - 16.9 ps
   * - ``u_reorder.u_ram1``
     - -13.5 ps
     - +74.1 ps
     - 23.5 ps
   * - ``u_table_store.u_ram0``
     - -20.2 ps
     - +285.3 ps
     - 30.2 ps
   * - ``u_table_store.u_ram1``
     - -22.2 ps
     - +272.0 ps
     - 32.2 ps

On the baseline's routed layout, read on sign-off's SPEF, the SRAM inputs had
+76.0 to +315.4 ps of setup at SS (the reorder SRAMs' address inputs are the
closest) and the paths out of ``rd_out`` had +604.2 to +673.1 ps, since the
read data leaves 218 ps after the clock. A lead therefore costs setup only
at the inputs, and the reorder SRAMs are the ones that limit it.

The tree has six buffer stages from the clock pin to a flop. On run S0's
arrivals one stage above the leaf feed gave 17 to 21 ps of lead at FF and 27
to 33 ps at SS, and a second stage about as much again. Two stages cover
most of the need at FF, but two bounds come first:

* Setup. An SRAM input must stay clear of the partition's worst paths. At
  the tree stage those read +18.7 ps on run S0, so a lift stops before an
  SRAM's inputs fall under 40 ps there (``SRAM_SETUP_FLOOR``), 20 ps above
  them.
* Skew. The partition's own clock check and the flat check allow 100 ps
  between the latest and the earliest sink. An SRAM that leads its
  partition's latest flop by more than the flat design's 66.9 ps at SS (run
  34) can become the flat design's earliest sink, so the lead must stay well
  under 100 ps. A lift stops before the SRAM comes more than 80 ps before
  the latest flop at SS (``SRAM_CLOCK_SPREAD``), which keeps 20 ps for the
  difference between the estimate and sign-off's extraction and for the
  spread of the eight partition pins.

``post_cts.tcl`` now lifts each SRAM's buffer a stage at a time, after the
budgets are read, while its inputs miss the 10 ps hold margin and both
bounds hold. Trial 2's log:

::

    u_assembler.u_ram.u_macro/clk 2 stages above its leaf feed (one more stage gave setup 168.8 ps, spread 112.0 ps): clock 68.3 ps before the latest flop at the slow corner, inputs with hold 6.3 ps and setup 205.0 ps.
    u_reorder.u_ram0.u_macro/clk 1 stages above its leaf feed (hold met): clock 29.4 ps before the latest flop at the slow corner, inputs with hold 10.6 ps and setup 62.2 ps.
    u_reorder.u_ram1.u_macro/clk 1 stages above its leaf feed (one more stage gave setup 39.4 ps, spread 66.2 ps): clock 30.0 ps before the latest flop at the slow corner, inputs with hold -3.5 ps and setup 76.4 ps.
    u_table_store.u_ram0.u_macro/clk 1 stages above its leaf feed (one more stage gave setup 217.4 ps, spread 82.0 ps): clock 50.5 ps before the latest flop at the slow corner, inputs with hold -0.4 ps and setup 244.5 ps.
    u_table_store.u_ram1.u_macro/clk 2 stages above its leaf feed (hold met): clock 79.1 ps before the latest flop at the slow corner, inputs with hold 18.6 ps and setup 201.3 ps.

On sign-off's SPEF the SRAM clocks moved as follows (late arrival at SS,
early arrival at FF, read one corner a session):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Stages lifted
     - SS, baseline to trial 2
     - FF, baseline to trial 2
   * - ``u_assembler.u_ram``
     - 2
     - 200.9 to 144.9 ps (56.0 earlier)
     - 113.1 to 82.4 ps (30.7 earlier)
   * - ``u_reorder.u_ram0``
     - 1
     - 209.2 to 189.4 ps (19.8 earlier)
     - 118.6 to 108.0 ps (10.6 earlier)
   * - ``u_reorder.u_ram1``
     - 1
     - 203.6 to 188.5 ps (15.1 earlier)
     - 115.5 to 107.3 ps (8.2 earlier)
   * - ``u_table_store.u_ram0``
     - 1
     - 199.7 to 176.3 ps (23.4 earlier)
     - 110.3 to 96.9 ps (13.4 earlier)
   * - ``u_table_store.u_ram1``
     - 2
     - 204.1 to 142.5 ps (61.6 earlier)
     - 113.1 to 78.3 ps (34.8 earlier)

The latest flop moved from 210.8 to 216.6 ps at SS. The setup that the lead
costs lies at the SRAM inputs alone, 15 to 62 ps at SS as above, and the
paths out of ``rd_out`` gain as much. So the SRAM fix took no setup margin
from the partition. With fewer hold
cells in their paths, the SRAM inputs of trial 2 read +126.4 to +284.7 ps of
setup at SS in our own timing of sign-off's SPEF, better than the
baseline's, and ``rd_out`` +634.1 to +720.8 ps. The price is clock skew inside the partition. The
project's clock check (``scripts/clock_targets.tcl``) read 74.1 ps at SS and
52.3 ps at FF on trial 2, with ``u_table_store.u_ram1`` earliest, against
19.1 and 18.3 ps on the baseline (limit 100 ps). The specification now says
where the SRAM clocks join the tree.

Scan hops
~~~~~~~~~

The re-order after the tree (``reorder_scan_chains`` in
``flow/common/scan.tcl``) deals the flops out again: each chain keeps its
size and takes a wedge of flops around its scan ports, whole leaves where
they fit. Inside a chain the leaves go latest first, each the nearest of
those within 8 ps of the latest left, so a hop seldom goes into a later
leaf. The chain's first and last flops are the ones nearest its scan input
and output, and the last never feeds only a flop. The stitch after placement
stays, so the placed-design check in CI still reads every flop on a chain.
On run 34's placement::

    [INFO FLW-0975] Scan chains dealt and ordered by the clock tree: 241 hops between leaves, 3270 before; 15133 um between flops, 12925 before.

The chain ends came to within 4.9 to 14.2 um of their pins, where the stitch
by place had left them up to 152.6 um away. Functional mode times every
QN-to-SI hop, and the worst of them lost 23 ps of setup at SS (+212.0 to
+189.2 ps on sign-off's SPEF). Shift hold at FF on the scan inputs rose from
+10.2 to +11.3 ps.

Trial 1 failed sign-off's equivalence check on 71 registers and three SRAM
inputs of ``u_reorder``. The re-order had moved each scan output's feed to
the new last flop, and on three chains that feed was a repair buffer
(``rebuffer695``, ``rebuffer930``, and the inverter ``rebuffer924``) that
also drove the old last flop's logic. The feed now moves only through
buffers and inverters that lead to the port alone (``694c2f6``). On chain 3
this leaves ``rebuffer924`` behind, so that chain is now inverting, which
the scan shift check reads from the netlist.

The repair's cell
~~~~~~~~~~~~~~~~~

The dont-use list bars ``*xp*``, which takes in the kit's delay cells. At
FF, with a 10 ps input edge and a 1 fF load, the Liberty tables give:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay
     - Area
     - Leakage
     - Area per ps
     - Leakage per ps
   * - ``BUFx2_ASAP7_75t_R``
     - 14.0 ps
     - 0.0729 um2
     - 43.5 pW
     - 0.0052 um2
     - 3.1 pW
   * - ``BUFx4_ASAP7_75t_R``
     - 18.2 ps
     - 0.1021 um2
     - 76.1 pW
     - 0.0056 um2
     - 4.2 pW
   * - ``HB1xp67_ASAP7_75t_R``
     - 16.2 ps
     - 0.0583 um2
     - 16.3 pW
     - 0.0036 um2
     - 1.0 pW
   * - ``HB4xp67_ASAP7_75t_R``
     - 43.2 ps
     - 0.1021 um2
     - 14.2 pW
     - 0.0024 um2
     - 0.33 pW

The delay cells give 1.4 to 2.2 times the delay per area and a third to a
ninth of the leakage per ps. At SS they are 2.0 to 2.1 times as slow as at
FF against 1.9 for ``BUFx2``, so a padded path gives up a little more setup
for each ps of hold. The four RVT delay cells (``HOLD_CELLS``) are freed only
while hold is repaired (``flow/common/hold_repair.tcl``): after the tree,
after global routing and in the rounds after routing. For that the stock
repair after global routing now runs in ``global_route.tcl`` with hold apart
from setup. Trial 2 ended with 700 ``HB1xp67``, 201 ``HB2xp67``, 73
``HB3xp67``, 46 ``HB4xp67`` and 16 ``BUFx2``, 67.7 um2 in all against the
baseline's 269.0 um2 of hold buffers.

Setup repair stops at zero slack on its estimate, and whatever it leaves
sets sign-off's figure. Run S3 ended at +52.0 ps after routing on a path
that the repair had rebuilt (``u_table_store.coming[2]`` to
``tbl_switch_error[0]``), under release 1.3's +52.4 ps, so the setup repair
after global routing now aims at 53 ps. That cost 18.6 um2 of cells after
global routing.

Runs
----

Every run uses ``FLOW_THREADS=4``. Runs S0 to S3 are screening runs on one
placement of this branch's synthesis, judged after the tree and, where
routed, on the flow's own extraction. S0 is the flow of ``b566e78`` and
repeats run 34's counts (2,584 hold buffers after the tree, 721 after global
routing, 1 after routing). Trials 1 and 2 are ``make dtuq_pair-final`` from
synthesis, followed by ``signoff run signoff/dtuq_pair.toml -j 4`` with
``--out build/signoff/dtuq_pair.trial1`` and ``dtuq_pair.trial2``, and
trial 2 by ``make own-checks-dtuq_pair`` on its sign-off run. The commits
after trial 2 change comments, a bad input of a check and this record, and
a rebuild at ``ab7896e`` gave trial 2's routed DEF and netlist again, line
for line apart from the header.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Hold cells after the tree
     - Hold cells at the end
   * - S0
     - ``b566e78``
     - none
     - 2,584
     - 3,306
   * - S1
     - ``032f26d``
     - scan re-order
     - 2,089
     - not routed
   * - S2
     - ``6d575e8``
     - SRAM lift
     - 1,059
     - not routed
   * - S3
     - ``23a9c26``
     - delay cells for hold
     - 677
     - 1,012
   * - Trial 1
     - ``6943953``
     - setup aim after global routing
     - 677
     - 1,015
   * - Trial 2
     - ``af735fa``
     - scan output feeds
     - 676
     - 1,036

Trial 2's sign-off run took 32 minutes::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 3439.1, recorded as 3632.2 (within 72.6)
            fail setup_slack_ns: 0.084785, recorded as 0.052351 (within 0.02)
    SIGNOFF FAIL dtuq_pair (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record passed, equivalence, gate simulation, power, IR
drop, DRC and clocks included. The record fails because the two figures
moved by more than 2% from ``runs/signoff.csv``, which this run did not
renew. The own checks passed on trial 2, each bad input rejected for its own
reason::

    PASS 8 chains shift 697 to 698 flops with the expected pattern
    PASS no control output of dtuq_pair is unknown after reset
    PASS clock and SLVT targets at slow
    PASS clock and SLVT targets at fast
    PASS IR drop within each level's share and 3.0% together

The clock check's bad input turned every buffer and inverter to SLVT, which
had put about half of the cells in SLVT. With delay cells for hold it put
24.6% there, under the 32% cap, so the check passed it. The bad input now
turns every combinational cell to SLVT (70.8%). ``make dtuq_pair-check`` and
``make lock`` passed.

Before and after
----------------

The figures are sign-off's, and the hold cells by cause come from
``make hold-causes-dtuq_pair`` on sign-off's FF SPEF of each run.

.. list-table::
   :header-rows: 1

   * - Partition
     - Baseline (run 34's layouts)
     - Trial 2
   * - Hold cells on SRAM inputs (ends)
     - 1,765 (650)
     - 566 (494)
   * - Hold cells on scan shift hops
     - 997
     - 62
   * - Hold cells on port inputs to D
     - 344
     - 217
   * - Hold cells on logic into D
     - 186
     - 187
   * - Hold cells on scan entries
     - 14
     - 4
   * - Hold cells in all
     - 3,306
     - 1,036
   * - Placed cells
     - 21,901
     - 19,528
   * - Cell area
     - 3,632.24 um2
     - 3,439.12 um2
   * - Power at the workload
     - 34.501 mW
     - 34.458 mW
   * - of which SRAMs, clock, leakage
     - 29.466, 1.610, 0.667 mW
     - 29.465, 1.616, 0.667 mW
   * - Combinational power
     - 0.417 mW
     - 0.368 mW
   * - Setup, SS
     - +52.4 ps
     - +84.8 ps
   * - Hold, FF / TT / SS
     - +9.6 / +21.4 / +36.2 ps
     - +11.3 / +23.9 / +40.5 ps
   * - Wire length
     - 171,841 um
     - 174,527 um
   * - Clock skew, own check, SS / FF
     - 19.1 / 18.3 ps
     - 74.1 / 52.3 ps
   * - Port-register skew (sign-off)
     - 8.1 ps
     - 12.0 ps
   * - IR drop
     - 0.53%
     - 0.29%

Power fell by 0.04 mW only. The SRAMs draw 29.5 of the 34.5 mW, and the
hold buffers were RVT cells whose leakage came to well under a microwatt.
What they cost was mainly area, and some switching on the data they padded
(combinational power fell from 0.417 to 0.368 mW).

Merged run
----------

The fixes, with the hold map of record 024, were merged on
``bbd0ba8`` and run through ``make signoff`` (``FLOW_THREADS=8``,
``--record``). On trial 2's partition the top's repair after routing ended
38.6 ps short of setup at ``u_pair7/rst_n``. The hold repair had made 219 of
the partition's input buffers delay cells (``input195`` on ``rst_n`` became an
``HB2xp67``), and a delay cell is slow on the top's slow edges (up to 290 ps
at the partition pins). ``d57ce1c`` holds the port nets and the cells on them
while the delay cells are free, so the padding goes behind the port buffer.
On trial 2's layout with its input buffers put back, the guarded repair left
every cell on an input port net a buffer and met hold.

The run on ``d57ce1c`` gave the partition::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Partition (sign-off)
     - Release 1.4 (run 35)
     - Merged run
   * - Hold cells
     - 3,306
     - 1,191
   * - Cell area (um2)
     - 3,632.24
     - 3,455.18
   * - Power (mW)
     - 34.501
     - 34.461
   * - Setup, SS / hold, FF (ps)
     - +52.4 / +9.6
     - +89.1 / +11.1
   * - Wire length (um)
     - 171,841
     - 174,480

The top, built on that partition's views, missed one setup end at sign-off::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.004175 ns (at least 0), u_control2.u_olr_slice.read_pointer$_DFFE_PP_/QN to u_pair2/olr_valid

The flow's repair after routing read the same end at -4.8 ps and could not
mend it. The path leaves the control column's OLR slice at 504 ps and runs
through two slew buffers to the partition pin, and its capture uses the
partition view's 142 ps setup at a 45 ps edge. The run was stopped there,
so the top's DRC, the changed state and the flat checks (the flat skew with
the SRAMs ahead of their flops among them) were not run on it.

Not done and not checked
------------------------

* Record check. Trial 2 fails it until ``runs/signoff.csv`` is renewed with
  ``--record``, which a landing run must do.
* Flat timing and the top. The top was not built on trial 2's partition, so
  flat setup and hold, the flat skew (66.9 ps at SS and 86.2 ps at FF in
  run 34) and the partition's timing views were not measured. With the
  SRAMs 74.1 ps ahead of the partition's latest flop at SS, the flat skew
  at SS should come near 75 to 80 ps, which is the largest open risk of the
  SRAM lift.
* The late change was not applied to the new partition, and its
  configuration was not signed off.
* SRAM inputs still take 566 hold cells. A lift goes by whole stages of 17 to
  21 ps at FF, so ``u_reorder.u_ram1`` stops one stage short on setup (39.4
  ps against the 40 ps floor), ``u_table_store.u_ram0`` on skew (82.0 ps
  against 80) and ``u_assembler.u_ram`` at 6.3 ps of hold. A finer step,
  such as a weaker SRAM buffer one stage higher, was not tried.
* The setup repair itself pads hold where its moves cost it, with the cells
  the dont-use list leaves, which gave the 16 ``BUFx2`` hold buffers.
* Port inputs to D keep 217 hold cells against the 0 ps minimum input delay.
  The estimates of the wire model and the margins before routing were not
  changed.
* The hold floor of each class was not derived apart from the SRAM inputs.
