Run 34: release 1.3, with the port buffers held at their pins
============================================================

Run 34 is the release sequence on ``d6d257b``, which adds two things to run
33's inputs: the top's port buffers held at their pins, with the balance
after routing working from both sides (record 021), and the bench's check of
the rows each line writes to its reorder SRAM (record 020). The partition's
flow and RTL did not change. The run used a clean clone with ``build/`` a link
to an empty folder, ``FLOW_THREADS=8``, ``SIGNOFF_THREADS=10`` and
``SIGNOFF_ARGS=--record``.

``make ci`` ended with status 0 (13 minutes), ``make signoff`` with status 0
and every own-check status file 0, and ``make handoff`` with status 0. The
sequence took 2 hours 5 minutes, from 00:15 to 02:20.

Verdicts::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtuq_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

The partition came out as in run 33, byte for byte in its routed DEF. The
top came out as run 32c, and sign-off's figures for it are the same. Sign-off
wrote the new figures to ``runs/signoff.csv``. Five figures moved for each
top state (cell area, hold and setup slack, power and wire length: 1.161
against 1.225 mm of wire), and none of the partition's.

.. list-table::
   :header-rows: 1

   * - Figure
     - dtuq, run 33
     - dtuq, run 34
     - dtuq ECO, run 34
   * - Setup, SS (ps)
     - +18.1
     - +32.7
     - +32.7
   * - Hold, FF (ps)
     - +9.2
     - +5.4
     - +5.4
   * - Port-register skew, SS / TT / FF (ps)
     - 19.3 / 27.6 / 35.2
     - 26.4 / 19.9 / 31.7
     - 26.4 / 19.9 / 31.7
   * - Worst slew (ps, limit 320)
     - no pin over
     - 287.8
     - 287.8
   * - IR drop, VDD / VSS (%)
     - 1.25 / 1.22
     - 1.25 / 1.30
     - 1.25 / 1.30
   * - Placed cells (hold buffers)
     - 25,819 (5,281)
     - 26,257 (5,791)
     - 26,257 (5,791)

The partition's figures are those of run 33: setup +52.4 ps and hold +9.6 ps
frozen, +28.0 and +7.7 ps changed, 0.53% drop, and 178 cells added by the ECO
with none moved.

The own checks on the flat design:

.. list-table::
   :header-rows: 1

   * - Own check
     - Run 33
     - Run 34, frozen
     - Run 34, changed
   * - Flat func setup, slow / hold, fast (ps)
     - +20.9 / +5.7
     - +2.9 / +5.4
     - +3.8 / +5.4
   * - Flat shift setup, slow / hold, fast (ps)
     - +835.2 / +9.0
     - +849.8 / +8.3
     - +849.8 / +8.2
   * - Clock skew, slow / fast (ps, limit 100)
     - 80.5 / 88.4
     - 66.9 / 86.2
     - 66.9 / 86.2
   * - Insertion delay, slow (ps, limit 600)
     - 551.2
     - 551.4
     - 551.4
   * - Insertion inside a partition, slow (ps, limit 350)
     - 244.4
     - 241.2
     - 241.7
   * - IR drop of both levels together (%, limit 3)
     - 1.77
     - 1.83
     - 1.83

The flat functional setup margin is the path from ``scan_in[58]`` to the
scan input of partition 7's first chain flop that record 021 describes. The
worst path between registers has +35.5 ps.

The changed top's frozen comparison is still refused::

    OPEN  frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

Release bars
------------

``signoff run signoff/dtuq.toml --release -j 12`` on run 34's files, after the
run (02:20 to 02:46)::

    SIGNOFF PASS dtuq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release bars were run on run 33's partition files, which
equal run 34's, with the bench of ``cd72311`` (the row check), in a scratch
clone at ``-j 4``::

    SIGNOFF PASS dtuq_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtuq_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

* ``--release`` on the changed top, which its open tool rows bar.
* The changed top's frozen comparison, which sign-off refuses.
