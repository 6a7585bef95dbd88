Run 20: partition hold repair on sign-off's extraction
======================================================

Run 11 repaired hold with a 20 ps margin at every stage, and the repair pads
every end under the margin up to it. After the tree alone it padded 3,209
ends with 4,451 buffers, and the partition ended with 4,886 hold buffers among
its 23,481 cells. The margin had to cover the gap between the flow's wire
estimates and sign-off's extraction on a scan-in wire, plus the 4 to 6 ps
that flat timing loses inside a partition. The partition now repairs after
detailed routing on the same extraction as sign-off, as the top does, so the
earlier stages only need to cover the usual estimate error.

Measuring the gap
-----------------

``make dtuq_pair-hold-classes`` times every hold end of a routed partition at
the fast corner with four kinds of parasitics: the placement estimate (as
the repair after the tree sees it), the global-route estimate (as the repair
after global routing sees it), the router's own extraction, and sign-off's
SPEF. It classes each end by its pin and startpoint and prints, for each
reading, how much it overstates hold against sign-off (``scripts/hold_by_class.py``).

On run 11 (``build/dtuq_pair``, sign-off's parasitics from
``build/signoff/dtuq_pair.full``) the differences over all 17,827 ends were
large on long wires, up to 29.8 ps for the placement estimate on a scan
entry, 17.0 ps for the global-route estimate on a scan output and 4.4 ps for
the router's extraction on an SRAM pin. What sets the margin are the ends
that a repair actually works on. These are the 2,166 ends that the
global-route estimate put under 25 ps, and there the gaps are small:

.. list-table:: Run 11, hold read by the flow minus sign-off's, at ends the global-route estimate puts under 25 ps (ps)
   :header-rows: 1

   * - Class
     - Ends
     - Placement, p99 / max
     - Global route, p99 / max
     - Router, p99 / max
   * - scan shift (flop to SI)
     - 1,923
     - 2.4 / 4.4
     - 2.3 / 4.2
     - 1.3 / 2.1
   * - port input to D
     - 178
     - 5.4 / 5.4
     - 6.2 / 6.3
     - 2.7 / 3.1
   * - internal (flop to D)
     - 59
     - 1.6 / 1.6
     - 2.3 / 2.3
     - 1.1 / 1.1
   * - scan entry (scan_in to SI)
     - 4
     - 2.1 / 2.1
     - 6.4 / 6.4
     - 2.4 / 2.4
   * - SRAM input
     - 2
     - none under 25
     - 6.3 / 6.3
     - 2.5 / 2.5

The placement and router columns take the ends that their own reading puts
under 25 ps. The sign-off column is our own timing of sign-off's SPEF at the
fast corner. It gives sign-off's slack at every scan end. At about 2,000
other ends (internal, SRAM, port and output) it reads at most 0.6 ps more
and up to 17 ps less than sign-off's report, for reasons not looked into, so
the gaps above overstate rather than understate the flow's error. The open extractor run of ``flow/common/extract.tcl`` on run 11's DEF
gave every end the same slack as sign-off's SPEF, to 0.01 ps, so a repair
on it sees what sign-off will see.

Margins
-------

Sign-off must leave 6 ps of hold, the upper end of the flat-timing loss. Of
the 2,166 ends above, the global-route estimate read 2,151 at most 4 ps
better than sign-off. The margin for placement, the tree and global routing
is therefore 6 + 4 = 10 ps (``HOLD_SLACK_MARGIN``). The 15 others, ten port
inputs, two SRAM pins, two scan shift ends and a scan entry, can come out
below 6 ps, and the repair after routing takes them.

The repair after routing reads sign-off's own numbers, so it needs no
estimate margin. It stops once hold reaches the 6 ps floor
(``ROUTED_HOLD_FLOOR``). While the worst end is under the floor, each round
pads every end under 7 ps up to 7 ps (``ROUTED_HOLD_MARGIN``). The extra 1 ps keeps the wire changes of its own
ECO route from calling for another round. The rounds live in
``flow/common/routed_repair.tcl`` and serve both levels. The partition's hook
mends slew and capacitance violations with the stock repair, while the top
keeps its own wire splitting. Run on a copy of run 19's global route
(``build/pairhold_top``), the top's stage with the shared rounds repeated run
19's six rounds figure for figure (setup +3.9 ps, hold +8.1 ps, one net over
the slew aim, 409 split buffers).

Run 20
------

Run 20 is commit ``5f4c175`` (the next commit to the settings changes only
comments), made with ``make dtuq_pair-final
dtuq_pair_BUILD=build/pairhold FLOW_THREADS=4`` (under 4 minutes). The pins
and the 108.00 x 211.68 um outline are unchanged. The repair after routing
ended after one round::

    [INFO FLW-0981] Round 1: setup 53.2 ps, hold 5.5 ps, 0 slew and capacitance violations; 1 hold buffers, 0 other cells, 2 nets routed again, 22 s.
    [INFO FLW-0980] Round 2: setup 53.2 ps, hold 7.5 ps, 0 slew and capacitance violations; met.

Sign-off's timing and electrical checks (``signoff run signoff/dtuq_pair.toml
-D pair_build=build/pairhold --only timing,electrical -j 4 --out
build/signoff/pairhold.timing``, 9 minutes) passed::

    PASS  electrical   13 of 13 items passed, 235 s
    PASS  slack        36 of 36 items passed, 237 s
    figures: period_ns=1 setup_slack_ns=0.052351 hold_slack_ns=0.009624 timed_endpoints=30043 exceptions=1 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 11
     - Run 20
   * - Hold margin, placement to global route
     - 20 ps
     - 10 ps
   * - Hold buffers after the tree / global route / routing
     - 4,451 / 435 / none
     - 2,584 / 721 / 1
   * - Hold buffers (cells named ``hold*`` in the final DEF)
     - 4,886
     - 3,306
   * - Cells without taps and fill
     - 23,481
     - 21,901
   * - Cell area without taps
     - 3,768.5 um2
     - 3,632.2 um2
   * - Sign-off setup, SS
     - +49.7 ps
     - +52.4 ps
   * - Sign-off hold, FF (func and shift)
     - +16.2 ps
     - +9.6 ps
   * - Sign-off hold, TT / SS
     - +27.1 / +44.5 ps
     - +21.4 / +36.2 ps
   * - Global-route overflow, DRC after routing
     - 0, 0
     - 0, 0

Over the subsystem that saves 12,640 hold buffers. The worst hold end is now
``tone_data[10]`` to ``u_tone_packer.skid_tones[10]`` at +9.6 ps, an input
port, so 3.6 ps stay above the floor. The repair's last round read 7.5 ps on
the same extraction, with both corners loaded in one session, where sign-off
loads one corner at a time. Port budgets count from the register nearest the
mean clock arrival, and sign-off, which also times the registers behind clock
gates, picks its own. On run 20 our own timing of sign-off's SPEF read the
scan ends that start at a port 1.1 to 1.3 ps better than sign-off's report,
and the worst port input 1.1 ps better (10.7 against 9.6 ps), where on
run 11 the two agreed to 0.1 ps. The 1 ps above the
floor in the routed margin is no more than that, so the floor is held by the
3.6 ps seen here and not by the margin alone.

Not run
-------

Only sign-off's timing and electrical groups ran on run 20. DRC, LVS,
equivalence, the frozen-pin and placement checks, power, IR drop and the
rest were not run, nor were the project's own checks. The partition's timing
views were not written again, and the top was not run with this partition,
so flat hold across the hierarchy is not measured here. The 6 ps floor
assumes the 4 to 6 ps loss that earlier flat runs showed.
