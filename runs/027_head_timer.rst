Run 36: the head timer follows TIMEOUT, flat timing with the SRAM derate, standalone hand-off constraints
===========================================================================================================

The per-line head timer loaded TIMEOUT into a down-counter when a wait began,
so a write of TIMEOUT during a wait was ignored until the head moved, and a
counter loaded while TIMEOUT was 0 expired as soon as any value was written.
The line now counts the cycles waited and compares them with TIMEOUT as it
stands (``rtl/dtuq_reorder_line.sv``). The timeout run of the bench ends with
three cases of TIMEOUT written during a wait (turned on, raised, lowered), and
the reference model accepts a timeout skip only from the earliest cycle that
the line's TIMEOUT values allow. ``make bench-faults`` puts the down-counter
back and sees each case fail its own run; the bench passes without it (18 of
18 cases).

The change is in the frozen RTL, so both levels of both states were laid out
again. Run 36 is a clean clone with ``build/`` linked to an empty folder,
``FLOW_THREADS=8``, ``SIGNOFF_THREADS=7`` and ``SIGNOFF_ARGS=--record``.
``make ci`` passed on ``fe5bf2d``. The first ``make signoff`` on that commit
stopped at three faults, each mended in a commit of its own, and the run went
on from the stage that each mend changed:

* The changed partition's ECO lost scan chain 4, which timing repair had
  routed through a ``CKINVDCx16`` rebuffer, and the scan shift check failed
  the same chain for the same cell. Both now take ``CKINV`` cells as
  inverters (``c34c539``, ``a5855d4``).
* The top's clock balance at global route put a delay buffer beside the clock
  pins of ``u_pair2`` and ``u_pair3``. Those pins stand in column channels
  that placement blockages keep free, so legalization moved each buffer about
  106 um to the die's south edge, after the balance had made its estimate.
  The two partitions were clocked 80 to 100 ps after the other six, and the
  flat design missed its insertion limit (614.7 ps) and skew limit (128.1 ps
  slow, 142.9 ps fast). The buffers now go beside the clock node that drives
  the pin, and the long wire moves to the buffer's output with the clock's
  wide rule (``11aebe4``).
* The changed top missed the changed partition's minimum period by 15.4 ps
  (``min_period/func/SS`` at every partition clock pin). The top times the
  partition's view with its own 5% derate on the view's internal arcs, and
  the late counters' ripple carry had only +12.2 ps inside the changed
  partition, against +28.0 ps in run 35. The ECO's repair now aims at 40 ps
  on the new logic alone, with the frozen ends left out of its session by
  setup-only false paths, and may use SLVT gates (``570be1d``, ``b6500fc``).

The frozen partition's sign-off ran at ``fe5bf2d``, the frozen top's at
``11aebe4``, and the changed partition's and the changed top's at ``b6500fc``.
The later commits left the frozen layouts in place, since their content
stamps did not change. The clone ran the changed state with ``make -j2
signoff-eco``, so the changed top's sign-off started while the changed
partition's was rewriting its report, and its power, ir and levels checks
found no report to read. The changed top's whole run was then made again into a folder of its own
(``build/signoff/dtuq_eco.rerun``), after the changed partition's run had
ended, and gives SIGNOFF PASS; its parasitics equal the first run's but for
the date line. The changed state's own IR check was run again on that
report (1.66% together); its other own checks read the first run's
parasitics and passed.

Verdicts::

    SIGNOFF PASS dtuq_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dtuq_pair_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dtuq_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 36 frozen
     - Run 36 changed
   * - Partition setup / hold (ps)
     - +52.4 / +9.6
     - +43.6 / +7.5
     - +43.0 / +6.7 (run 35: +28.0 / +7.7)
   * - Partition cell area (um2)
     - 3,632.24
     - 3,647.99
     - 3,675.22
   * - Partition cells placed, ECO cells added
     - 21,901
     - 21,997
     - 180 added, none moved
   * - Top setup / hold (ps)
     - +32.7 / +5.4
     - +33.0 / +5.4
     - +33.1 ps / +5.4 ps
   * - Top cell area (um2), power (mW)
     - 4,421.11, 290.72
     - 4,333.63, 290.53
     - 4,333.63, 290.76
   * - Port-register skew, SS / TT / FF (ps, limit 50)
     - 26.4 / 19.9 / 31.7
     - 23.0 / 28.6 / 33.6
     - the frozen top's
   * - Flat insertion, slow (ps, limit 600)
     - 551.4
     - 560.4
     - 560.4 ps
   * - Flat skew, slow / fast (ps, limit 100)
     - 66.9 / 86.2
     - 70.3 / 84.3
     - 70.1 ps slow; 84.3 ps fast
   * - Insertion inside a partition, slow (ps, limit 350)
     - 241.2
     - 244.8
     - 244.9 ps
   * - Flat func setup, slow / hold, fast (ps)
     - +2.9 / +5.4 (SRAMs at 5%)
     - +35.1 / +5.4
     - +35.1 / +5.4
   * - Flat shift setup, slow / hold, fast (ps)
     - +849.8 / +8.3
     - +855.5 / +11.4
     - +855.5 / +7.7
   * - Static IR drop, partition / top / together (%)
     - 0.53 / 1.25 / 1.83
     - 0.42 / 1.25 / 1.66
     - 0.42% partition; top 1.25% VDD, 1.22% VSS; 1.66% together

Flat timing now reads the partition's SRAM derate (``flow/dtuq_pair/sram.sdc``)
after the top's constraints, so the 40 SRAMs are timed flat with 10% at both
corners, as in the partition's own sign-off; until run 35 they had the top's
global 5%. The flat functional setup margin rose from +2.9 to +35.1 ps
with the new layouts; its worst path runs from the OLR slice's read pointer in
the top's control column into partition 1's table store.

Hand-off constraints
--------------------

``make handoff`` no longer copies the flow's constraints, which sourced a Tcl
file of the sign-off installation and took their port budgets from the mean
clock arrival only when the clocks were propagated before the file was read.
It writes one standalone SDC per level, mode and sign-off corner
(``scripts/handoff_sdc.tcl``), with every port delay resolved against the
routed tree at that corner, and reads each back in a plain STA session in the
usual order (netlist, parasitics, SDC) with ``scripts/handoff_sdc_check.tcl``.
In the frozen state all twelve files gave sign-off's port slacks within
0.002 ps (622 partition ports against up to 12,594 of sign-off's port paths a
file, 995 top ports against up to 2,303), and the check refused its two bad
inputs, each for its own reason::

    FAIL flow/dtuq_pair/func.sdc brings sign-off's at_mean_arrival into the session
    FAIL 13840 port slacks of build/checks/handoff/bad/ideal_edge.sdc differ by more than 0.1 ps

In the changed state all twelve files also gave sign-off's port slacks within 0.002 ps (622 partition ports, 995 top ports). The changed top's files were made from its first sign-off run, whose parasitics equal the rerun's but for the date line.

Not run
-------

``signoff run --release`` was not run on run 36. The three cases of TIMEOUT
written during a wait run inside the existing ``timeout`` run, since the late
change's tree already has the twelve bench runs that sign-off allows; the
three runs of one case each that ``make bench-faults`` uses are not in
sign-off's list. The head timer's hold at 0xFFFFF is reached by no run.
