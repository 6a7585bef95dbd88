Run 7: the partition's whole sign-off run
=========================================

The routed partition of run 6 went through ``signoff run
signoff/dtuq_pair.toml`` in full, with the bench of commit afa9355 (ten runs,
the model counterexamples included) and the assertions that wait for eight
edges of reset release.

::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL dtuq_pair (not signed off): 27 passed; failed: record
            fail pending/*: nothing fails under the pending row dtuq_pair:record: remove the row
    figures: synth_cells=16488 cell_area_um2=3809.5 power_mw=34.249
             setup_slack_ns=0.039652 hold_slack_ns=0.010584

Every layout, timing, logic and function check passed. ``record`` failed
only because the pending row that had stood for it while
``runs/signoff.csv`` was empty was still listed. The run wrote the figures
(``--record``), and the row was removed in commit 88b34d9. A second whole run
on that commit ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

This signs off the partition alone. The top is not routed yet, so the
design is not signed off. Power and IR drop rest on the SRAM's Liberty and
the 3 mW per SRAM that the configuration adds, so they are estimates. The DRC
deck treats the SRAM as a black box, since the platform has no GDS of it.

The project's own scripts on the same layout gave these results. Insertion
delay was 269.0 ps (slow) and 164.1 ps (fast) against 350 ps, and skew was
17.1 ps. SLVT was 0%. IR drop was 0.485% against the partition's 1% share.
The 8 chains of 697 to 698 flops shifted clean. No control output was
unknown after reset.
