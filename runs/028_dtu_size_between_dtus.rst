Run 37: DTU_BYTES written between DTUs, and both states laid out again
=======================================================================

The fault
---------

In ``rtl/dtuq_byte_gather.sv`` the flag ``fresh`` marks a line's gather as
waiting for the first byte of a DTU. While it is set, the size of the DTU in
progress is read from ``DTU_BYTES``; once bytes are taken, from ``left``. At
a DTU end the flag is set only when no byte of the beat is carried into the
next DTU, and ``left`` is loaded with ``DTU_BYTES`` less the carried bytes.
With the assignment of ``fresh`` at a DTU end removed, the flag stays clear
after a DTU that ends with the last byte of its beat, and the next DTU takes
its size from ``left``, that is from ``DTU_BYTES`` as it stood when the DTU
before ended. The two agree unless ``DTU_BYTES`` is written in between, and
since ``DTU_BYTES`` is never below 64, ``left`` alone never ends a DTU in its
first beat. No bench run wrote ``DTU_BYTES`` after the line's byte gather had
taken bytes: the runs that write it do so after reset, before any tone beat,
or on lines whose DTUs come only from the return link. So every run passed
with the fault.

The interface page (DTUs) allows a write of ``DTU_BYTES`` while the line
carries no traffic. A line that has stopped at a DTU boundary and is then
given a new size is in that case, and the next DTU must have the new size.

The test
--------

``size_change_between_dtus`` in ``tb/dtuq_tb_tests.svh`` runs inside the
``table_races`` run, after the OLR back-pressure case, on the second line of
every partition (lines 1, 3, ..., 15), which carry no traffic before it:

* ``DTU_BYTES`` is set to 512, 64, 128, 256, 512, 64, 128 and 256 on the
  eight lines, and each line is given a table of 2 bits on every tone, so a
  symbol gives 8,192 bits, or 1,024 bytes, a whole number of DTUs.
* One symbol is sent on each line, and the bench waits until every DTU has
  left on ``rs_req``. The run fails at set-up unless the reference model
  holds no byte of an unfinished DTU on any of the eight lines.
* ``DTU_BYTES`` is written to 145, 1,020, 300, 200, 64, 100, 700 and 146,
  with the lines idle, and a second symbol is sent on each line. The bench's
  packet checks compare every ``rs_req`` packet with the reference model's
  DTU of the new size, and the line status words are read at the end.

The case adds 20,070 cycles to the run (29,857 before, 49,927 with it, in
the simulator with sign-off's zero start).

``tests/cases/byte_gather_fresh_kept.patch`` removes the assignment.
``make bench-faults`` (at ``091d2b5``, 4 threads, 2 min 10 s) passed all 19
cases, each caught by its run with its own message, and each named run passed
without a fault::

    PASS frozen +test=table_races without a fault: BENCH PASS
    PASS byte_gather_fresh_kept fails +test=table_races: BENCH FAIL rs_req packet of line 3 that the model does not expect (test table_races, cycle 25475)
    PASS 19 bench faults, each caught by its run with its own message

Line 3's second size is 1,020 bytes; with the fault its first DTU after the
write goes out at the old 64 bytes, before the model has a DTU complete.

``make function`` and ``make function-eco`` passed at ``091d2b5`` (run side
by side with 5 threads each): bench, coverage and mutants at both levels and
on the changed partition. Sign-off's mutants came out as before: 30 of 30 at
the partition, 29 of 30 at the top with the known ``layout_slots[5]``
survivor, 30 of 30 on the changed partition. The late change's bench patch
was regenerated for the moved hunks; its content is unchanged.

Run 37
------

Run 37 is a clean clone of ``bb71a60`` with ``build/`` linked to an empty
folder, ``SIGNOFF_THREADS=7`` and ``SIGNOFF_ARGS=--record``, made with
``make -j2 signoff``. ``bb71a60`` makes each top's sign-off run wait for its
partition's run, whose report its levels check reads; in run 36 the changed
top's run had started beside the changed partition's and found no report.
The RTL and the layout scripts are those of run 36, so the run rebuilds the
same layouts and runs the new bench in every gate simulation of sign-off.

The first attempt used ``FLOW_THREADS=7`` in place of the flow's pinned 8.
The partitions came out as in run 36, but the top did not: after placement
repair it had 35,096 components against 34,435 at 8 threads, and 13,808 of
the 28,640 instances that both placements hold stood elsewhere. The clock
tree stage then took 36.5 minutes in place of 1.6, and global route stopped
after 18.2 minutes on congestion (``GRT-0232``, up to 149% of the tracks near
(98.0, 229.1) um). With ``build/dtuq/3_6_place_repair_timing.def`` removed,
the top's floorplan and placement were made again from its synthesized
netlist with ``FLOW_THREADS=8``, and the stages after them followed.

Verdicts::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtuq_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every gate simulation passed with the new case: sign-off's ``gatesim`` ran
``table_races`` on the synthesized and the final netlist of each partition,
from three random starts and from all ones. The changed partition's bench
runs took 51 s in all in its whole run, over sign-off's 40 s guide.

``make -j2 signoff`` ended with status 0, and the status files of the four
sign-off runs and the four own-check steps all hold 0. ``runs/signoff.csv``
came out of the ``--record`` runs byte-equal to run 36's, and the own checks
gave run 36's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Changed
   * - Partition setup / hold (ps)
     - +43.6 / +7.5
     - +43.0 / +6.7
   * - Partition cells, cell area (um2), power (mW)
     - 21,997, 3,647.99, 34.50
     - 22,177 (180 added, none moved), 3,675.22, 34.54
   * - Top setup / hold (ps)
     - +33.0 / +5.4
     - +33.1 / +5.4
   * - Top cells, cell area (um2), power (mW)
     - 26,235, 4,333.63, 290.53
     - 26,235, 4,333.63, 290.76
   * - Flat insertion, slow (ps, limit 600)
     - 560.4
     - 560.4
   * - Flat skew, slow / fast (ps, limit 100)
     - 70.3 / 84.3
     - 70.1 / 84.3
   * - Insertion inside a partition, slow (ps, limit 350)
     - 244.8
     - 244.9
   * - Flat func setup, slow / hold, fast (ps)
     - +35.1 / +5.4
     - +35.1 / +5.4
   * - Flat shift setup, slow / hold, fast (ps)
     - +855.5 / +11.4
     - +855.5 / +7.7
   * - SLVT share (flat)
     - 1.11%
     - 1.19%
   * - Static IR drop, partition / top / together (%)
     - 0.42 / 1.25 / 1.66
     - 0.42 / 1.25 / 1.66

Not run
-------

``signoff run --release`` and ``make handoff`` were not run on run 37.
