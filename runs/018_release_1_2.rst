Run 31: make ci, make signoff and make handoff in one clean checkout
====================================================================

Run 31 repeats runs 29 and 30 in a clean clone of ``e65873c`` (``build/`` a
link to an empty folder, ``FLOW_THREADS=8``, ``SIGNOFF_THREADS=10``,
``SIGNOFF_ARGS=--record``), this time with ``make ci`` first in the same
checkout, as the release asks. The design's inputs are those of ``ac04cab``;
the commits since then change documents and bench fault cases only.

``make ci`` ended with status 0 (13 minutes), ``make signoff`` with status 0
and every step's status file 0, and ``make handoff`` with status 0 (both
states written, with their MANIFEST). The whole sequence took 2 hours 5
minutes, from 14:14 to 16:19.

Verdicts::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dtuq_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

Every figure equals run 29's and run 30's, and the top's routed DEF of the
frozen and the changed state are the same file byte for byte:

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

The frozen comparison of the changed top was tried again with sign-off 1.6d
on run 31's files and is still refused::

    OPEN  frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself

so the two goals that come from it (``cells_added``, ``cells_moved``) have no
figure, and the three ``tool:`` rows of ``signoff/pending`` stay. The own byte
comparison (``make own-frozen-dtuq_eco``) passed in the same run, and all four
own-check status files are 0.

The release bars were then run on the same files
(``signoff run signoff/NAME.toml --release -j 8``, ``build/signoff/NAME.release``)::

    SIGNOFF PASS dtuq_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtuq_pair_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dtuq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They were not run on the changed top, because its open tool rows bar them.
