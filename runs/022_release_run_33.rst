Run 33: the release sequence again, with the late counter's wrap test
===================================================================

Run 33 repeats run 31 on ``3054e1f``, whose bench takes the late counter
through its 16-bit wrap and whose mutant proof of the reorder line's ``miss``
reset sits outside ``make ci``. The design's inputs are those of ``ac04cab``.
It ran in a clean clone with ``build/`` a link to an empty folder,
``FLOW_THREADS=8``, ``SIGNOFF_THREADS=10`` and ``SIGNOFF_ARGS=--record``,
while other work shared the machine.

``make ci`` ended with status 0 (13 minutes), ``make signoff`` with status 0
and every own-check status file 0, and ``make handoff`` with status 0. The
sequence took 2 hours 27 minutes, from 21:10 to 23:37. A separate
``.ci/run`` on a clean clone of the same commit, with an empty HOME, passed in
20.5 minutes.

Verdicts::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtuq_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

Sign-off wrote its figures to ``runs/signoff.csv``, and the file came out
unchanged, so every recorded figure equals run 31's. The main ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - dtuq_pair
     - dtuq
     - dtuq_pair ECO
     - dtuq ECO
   * - Setup, SS (ps)
     - +52.4
     - +18.1
     - +28.0
     - +18.1
   * - Hold, FF (ps)
     - +9.6
     - +9.2
     - +7.7
     - +9.2
   * - Port-register skew, FF (ps)
     - 8.1
     - 35.2
     - 8.3
     - 35.2
   * - IR drop, VDD (%)
     - 0.53
     - 1.25
     - 0.53
     - 1.25
   * - Placed cells
     - 21,901
     - 25,819
     - 22,079 (178 added, 0 moved)
     - 25,819

The own flat checks gave setup +20.9 ps (slow) and hold +5.7 ps (fast) on the
frozen pair of netlists, +21.1 and +5.9 ps on the changed pair, skew 80.5 ps
slow and 88.4 ps fast, and 551.2 ps of insertion at the slow corner.

The frozen comparison of the changed top was tried again, as sign-off 1.6d
now stands, and is still refused::

    OPEN  frozen       0 of 1 items passed, 31 s
            error run: frozen.start is the final layout itself

The three ``tool:`` rows of ``signoff/pending`` stay, and the own byte
comparison passed in the same run. ``--release`` was not run again, since the
layouts are those that passed it in run 31.

Gate simulation time of the wrap test
-------------------------------------

The wrap test lengthened the ``late_status`` run of the changed bench from
33,920 to 293,697 cycles. Sign-off's gate simulation runs each bench run on
two netlists from four starts. We ran it on run 33's changed partition with
three benches in turn (``signoff run signoff/dtuq_pair_eco.toml --only gatesim
-j 4``, in a scratch clone, while other runs shared the machine):

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
     - gatesim time
   * - ``bdd0fc7``, before the wrap test
     - 24 of 24 runs pass
     - 277 s
   * - ``3054e1f``, with the wrap test
     - 24 of 24 runs pass
     - 364 s
   * - ``48601c4``, with the reorder SRAM row check as well
     - 24 of 24 runs pass
     - 390 s

The wrap test adds about a minute and a half to the changed partition's gate
simulation at four threads, and the row check (record 020) about half a
minute more. With other runs on the machine these times are good to some
tens of seconds. In run 33's whole runs, at ten threads, the
check took 700 s on the changed partition and 505 s on the changed top.

Not run
-------

* ``signoff run --release`` on run 33's files.
* The changed top's frozen comparison, which sign-off refuses (above).
