Run 35: release 1.4, the changed top signed off on the frozen top's layout
==========================================================================

Run 35 is the release sequence on ``bbd0ba8``. Its only change from run 34 is
the changed top's sign-off configuration. Until then ``signoff/dtuq_eco.toml``
signed off copies of the frozen top's DEF and netlist and compared them with
the frozen top's DEF, so its frozen comparison measured a layout against a
byte-equal copy of itself, and sign-off refused it ("frozen.start is the final
layout itself"). The late change leaves the top's own layout as it is, so the
configuration now reads the frozen top's DEF and netlist in place, at the
paths that ``signoff/dtuq.toml`` reads. It takes the changed state's files
only where they differ: the GDS merged on the changed partition, the changed
partition's views, and the changed tree's RTL and bench. The change itself and
its frozen comparison, with ``cells_added`` and ``cells_moved``, stand in the
changed partition's configuration, where they pass (178 added, none moved).
The three ``tool:`` rows, the byte comparison that stood in for them and its
bad case went, and ``signoff/pending`` is empty.

The run used a clean clone with ``build/`` a link to an empty folder,
``FLOW_THREADS=8``, ``SIGNOFF_THREADS=10`` and ``SIGNOFF_ARGS=--record``, as
run 34 did. ``make ci`` ended with status 0 (06:07 to 06:23), ``make signoff``
with status 0 and every own-check status file 0, and ``make handoff`` with
status 0 (make signoff ended at 10:17 and make handoff at 10:18). Other runs shared the machine, so the sequence took
longer than run 34's 2 hours 5 minutes.

Verdicts::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels came out as in run 34, and sign-off wrote the same figures to
``runs/signoff.csv`` for all four configurations: the file did not change.
The changed top passes the same 29 checks as the frozen top, DRC and LVS
included, with the same setup (+32.7 ps), hold (+5.4 ps), cell area
(4,421.11 um2) and wire length (1.161 mm). Its power is 290.95 mW, which is
the frozen top's 290.72 mW with the changed partition's views.

Release bars
------------

After the sequence, ``signoff run --release`` ran on that run's files, the two
tops side by side at ``-j 7`` and the two partitions beside them at ``-j 4``,
on a machine shared with other runs (10:18 to 13:04)::

    SIGNOFF PASS dtuq_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtuq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtuq_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtuq_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every own check passed in both states, with run 34's figures:

.. list-table::
   :header-rows: 1

   * - Own check
     - Frozen
     - Changed
   * - Flat func setup, slow / hold, fast (ps)
     - +2.9 / +5.4
     - +3.8 / +5.4
   * - Flat shift setup, slow / hold, fast (ps)
     - +849.8 / +8.3
     - +849.8 / +8.2
   * - Clock skew, slow / fast (ps, limit 100)
     - 66.9 / 86.2
     - 66.9 / 86.2
   * - Insertion delay, slow (ps, limit 600)
     - 551.4
     - 551.4
   * - Insertion inside a partition, slow (ps, limit 350)
     - 241.2
     - 241.7

Not run
-------

Nothing of the release sequence was left out. The hold-buffer work that
follows this release was not part of this run.
