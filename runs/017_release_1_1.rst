Runs 29 and 30: release 1.1, make signoff from a clean checkout
================================================================

Run 29 is the frozen design and run 30 the design with the late change, both
built and judged by one ``make signoff`` in a clean clone of ``ac04cab``
(``build/`` a link to an empty folder, ``FLOW_THREADS=8``,
``SIGNOFF_THREADS=14``, ``SIGNOFF_ARGS=--record``, one make job), followed by
``make handoff`` in the same checkout. The only change to the design's inputs
since release 1.0 (runs 24 and 25) is the balance of the port registers' taps
(record 016). The top's routed layout of run 29 equals run 28's byte for byte,
and the partition's equals run 24's.

Frozen state
------------

Both levels pass their whole sign-off runs::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the release bars, run afterwards on the same files
(``signoff run ... --release``, ``build/signoff/dtuq_pair.release`` and
``build/signoff/dtuq.release``)::

    SIGNOFF PASS dtuq_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtuq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's run::

    port_skew/func/FF/clk pass 0.035152 ns (at most 0.05), u_merge.dtu_out_data[33]$_DFF_P_/CLK at 0.3624, mean 0.3272; 0 of 1111 port registers over
    setup/func/SS pass 0.018102 ns (at least 0), u_control3.u_olr_slice.read_pointer$_DFFE_PP_/QN to u_pair3/olr_valid
    hold/func/FF pass 0.009225 ns (at least 0), u_tone_channel5.entry[0][5]$_DFFE_PP_/QN to u_pair5/tone_data[5]
    drop/VDD pass 1.246 % (at most 2), 8.72 mV at u_pair7 (439.344, 343.257)
    drop/VSS pass 1.2204 % (at most 2), 8.54 mV at u_pair2 (319.68, 120.393)
    deck pass ran 258 rules
    levels dtuq_pair pass build/signoff/dtuq_pair.full/report.json says PASS

The top's drop is now 1.25% against 0.95% in run 24. Since the
configurations name the partition's own sign-off report (after run 24), the
top's power check takes the partitions' power from it (8 x 34.5 mW, 290.7 mW
in all at TT on the workload run, against 14.7 mW for the top's own cells in
run 24), and the drop at the partitions' feed into the top's grid is counted.

Every own check of the frozen state passed (``build/checks/dtuq_pair.status``
and ``build/checks/dtuq.status`` both 0), and each bad input failed for its
own reason:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top and flat design
   * - Four-state reset
     - pass (13 samples, no unknown control bit)
     - pass
   * - Scan shift
     - 8 chains, 697 to 698 flops
     - 68 chains, 697 to 1,139 flops
   * - Clock targets, slow (insertion, inside a partition, skew)
     - pass
     - pass (551.2, 244.4, 80.5 ps)
   * - Clock targets, fast (skew)
     - pass
     - pass (88.4 ps)
   * - IR-drop shares
     - pass (0.53%)
     - pass (0.53% + 1.25% = 1.77%, against 3%)
   * - Flat timing, func mode, setup slow / hold fast
     - 
     - +20.9 / +5.7 ps
   * - Flat timing, shift mode, setup slow / hold fast
     - 
     - +835.2 / +9.0 ps

Changed state
-------------

The changed partition passes its whole run, with its frozen comparison
against run 29's partition and its goals::

    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    goals cells_added pass 178 (at most 200)
    goals cells_moved pass 0 (at most 0)
    frozen placement pass 0 changes

The changed top, run 29's top layout with the changed partition's views and
GDS, passes every check that ran, DRC included (not run in run 25)::

    OPEN  frozen       0 of 1 items passed
    OPEN  goals        4 of 6 items passed
    SIGNOFF OPEN dtuq_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

Its setup is +18.1 ps and hold +9.2 ps, port-register skew 35.2 ps at FF,
and IR drop 1.25% VDD and 1.22% VSS. The open items are the ``tool:`` rows
of ``signoff/pending``: sign-off refuses the frozen comparison of a layout
that equals its start, and so measures no cells added or moved; the byte
comparison of ``make own-frozen-dtuq_eco`` stands in. The release bars pass
on the changed partition (``build/signoff/dtuq_pair_eco.release``)::

    SIGNOFF PASS dtuq_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and were not run on the changed top, where the open rows bar them.

Every own check of the changed state passed (``build/checks/eco/*.status``
all 0): reset, scan (8 chains of 700 to 703 flops, 68 in all), clock targets
(551.2 ps insertion, 244.9 ps inside a partition, skew 80.2 ps slow and 88.4
ps fast), IR shares (0.53% + 1.25% = 1.78%), flat timing (func setup +21.1 ps
slow, hold +5.9 ps fast; shift hold +8.8 ps fast), the byte comparison of the
unchanged top, and each bad input failed for its own reason.

``make signoff`` ended with every step's status 0, and ``make handoff`` wrote
``build/handoff/frozen`` and ``build/handoff/eco`` (GDS, LEF, Liberty per
corner, netlist, SPEF per corner and SDC of both levels, with a MANIFEST of
checksums).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.0)
     - Run 29
   * - Top verdict
     - SIGNOFF FAIL (clocks, a stale pending row, levels)
     - SIGNOFF PASS
   * - Port-register skew SS / TT / FF
     - 31.5 / 44.7 / 54.7 ps
     - 19.3 / 27.6 / 35.2 ps
   * - Top setup / hold
     - +18.5 / +5.8 ps
     - +18.1 / +9.2 ps
   * - Flat skew slow / fast (own check)
     - 80.7 / 112.6 ps
     - 80.5 / 88.4 ps
   * - Top hold buffers
     - 5,361
     - 5,281
   * - Top IR drop VDD / VSS
     - 0.95% / 0.96% (top's own power)
     - 1.25% / 1.22% (partitions' power included)
