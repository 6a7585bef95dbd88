Runs 32a to 32c: port buffers held at their pins, with the port registers balanced from both sides
==================================================================================================

The top's port buffers stand where global placement leaves them, and the
hook that holds each one beside its pin (then ``scripts/hold_port_buffers.tcl``,
now ``flow/dtuq/port_buffers.tcl``, before placement repair) has failed twice: in run 21b on port-register skew,
and in run 32 (record 019) on port-register skew at FF (51.9 ps against 50)
and on two slew misses of 326 ps. These runs bring the hook back for good and
mend what run 32 left open. Each is the top built to GDS from synthesis with
``make dtuq-final`` (``FLOW_THREADS=4``) and judged with
``signoff run signoff/dtuq.toml --only slack,electrical,clocks -j 4``.

The partition was built once (``make dtuq_pair-final dtuq_pair-abstract``).
Its routed DEF and its views equal those of the release run that was in
progress at the same time, byte for byte, and its GDS differs only in the
dates of its header. The release run's partition folder and its whole sign-off
report (``SIGNOFF PASS``) were therefore copied into ``build/`` before the
whole run below, so that the top's levels check finds the report that judged
that GDS. The content stamps saw every stage of both levels as current, and
run 32b's GDS was merged again with the copied partition GDS; run 32c was
built after the copy.

Run 32a: run 32 again
---------------------

Run 32a is commit ``30f3f01``, the hook alone as in run 32. It repeats run
32's figures exactly::

    fail slew/func/SS: 2 pins over; worst u_arbiter.u_col3.u_data_gate.u_icg/SE 0.326 ns (at most 0.32), max_cap84091/A 0.3259 ns (at most 0.32)
    fail port_skew/func/FF/clk: 0.051902 ns (at most 0.05), u_arbiter.u_col3.bus_data[101]$_SDFF_PP0_/CLK at 0.3748, mean 0.3229; 122 of 1111 port registers over

Both slew misses lie on the ``scan_en`` tree: ``port_buffer83964``
(``BUFx3``) drives a chain of ``max_cap`` buffers from placement repair, and
the gate's ``SE`` and ``max_cap84091/A`` hang on two of its nets. The flow's
timer lists no slew on pins that case analysis holds constant, and in
functional mode ``scan_en`` and ``test_mode`` are held low, so neither repair
after routing nor the slew pass after global routing ever saw these nets. With
both ports freed, the same timer listed exactly these two pins (326.2 and
325.9 ps).

The late port registers hang on two clock-gate taps at the north end of
column 3's spine, read on the extraction (offsets from the port registers'
mean, SS late or FF early, whichever is larger):

.. list-table::
   :header-rows: 1

   * - Tap
     - Gate
     - Port registers
     - Delay buffers ahead
     - After the mean
   * - ``clock_tap_gate_5``
     - ``u_merge.u_data_gate``
     - 128
     - 1
     - 48.6 ps
   * - ``clock_tap_gate_11``
     - ``u_arbiter.u_col3.u_data_gate``
     - 1
     - 1
     - 49.0 ps

Each path is the spine end, a delay buffer (28 ps at SS, 14.5 ps at FF), the
tap buffer, the RVT gate (28 ps at SS) and a two-level LVT tree. The balance
after routing only delays early taps, so nothing could bring these forward.
The placement puts both gates in the north band on either side of column 3's
spine (x = 359 and 414 um, the spine at 378 um), each at the middle of its
flops.

Changes
-------

``flow/dtuq/slew.tcl`` reads the slew report with ``scan_en`` and
``test_mode`` freed and holds them low again after it. The slew pass after
global routing and the slow-load list of the repair after routing now use it,
so the ``scan_en`` tree is split or given stronger drivers like any data net.

The balance of the port registers (``flow/dtuq/balance.tcl``) now works from
both sides after routing. A tap more than ``PORT_SPREAD`` (30 ps) after the
mean is brought forward one step at a time: the delay buffer ahead of it is
taken out, its clock gate goes from RVT to LVT and then SLVT, and then the
buffers of the gate's tree go to SLVT. A step is kept only if it lowers the
tap's offset, raises no tap's offset above the largest before it, and keeps
the tap's earliest flop inside the window. When no step is left, the earliest
tap takes a delay buffer, which moves the mean toward the late tap. A tap that
no step helps is not counted as a broken limit in later rounds. Before routing
the balance is unchanged.

Run 32b (``165f87f``) met every sign-off check that these runs judge, with
port-register skew 34.0 ps at FF and setup +59.6 ps. The project's flat clock
check then failed at the fast corner::

    FAIL skew 103.1 ps, over 100 ps

The latest flop was ``u_router.u_col2.ret_data[70]`` and the earliest
``u_tone_channel5.entry[1][4]``, on ``clock_tap_channel_1``, which reaches the
window through ten ``BUFx2`` delay buffers. These lose about half their delay
at FF, and the window is kept at the slow corner alone (81.3 ps there). The
repair after routing therefore also keeps a window at the fast corner, on
early arrivals: a tap whose earliest flop comes more than
``FAST_CLOCK_SPREAD`` (80 ps) before the top's latest flop takes one more
delay buffer, while its latest flop at the slow corner stays before the slow
window's end. Early arrivals spread less than the late ones that the check
reads (90.6 against 103.1 ps on run 32b), so 80 ps is about 91 ps late.

Run 32c (``62e25ef``) added 9 delay buffers for the fast window, on
``clock_tap_channel_0``, ``channel_1``, ``west_north``, ``west_south``,
``south_0`` and ``north_0``. The balance then took out the delay buffer ahead
of each late gate tap, made both gates SLVT and the tree of column 3's gate
SLVT, and delayed the earliest port tap by one buffer. An SLVT tree for the
merge gate was tried and taken back by the rule above. The repair
after routing met in three rounds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 32a
     - Run 32b
     - Run 32c
   * - Setup, SS (sign-off)
     - +18.1 ps
     - +44.8 ps
     - +59.6 ps
     - +32.7 ps
   * - Hold, FF (sign-off)
     - +9.2 ps
     - +5.6 ps
     - +5.4 ps
     - +5.4 ps
   * - Slew misses (sign-off)
     - none
     - 2 pins, 326 ps
     - none, worst 287.8 ps
     - none, worst 287.8 ps
   * - Port-register skew SS / TT / FF
     - 19.3 / 27.6 / 35.2 ps
     - 39.6 / 46.4 / 51.9 ps
     - 22.1 / 28.2 / 34.0 ps
     - 26.4 / 19.9 / 31.7 ps
   * - Flat clock skew slow / fast (own check)
     - 80.5 / 88.4 ps
     - not run
     - 81.3 / 103.1 ps
     - 66.9 / 86.2 ps
   * - Cells, without taps and fill
     - 25,819
     - 26,277
     - 26,256
     - 26,257
   * - Hold buffers
     - 5,281
     - 5,789
     - 5,794
     - 5,791
   * - Delay buffers in the plan
     - 159
     - not counted
     - 141
     - 147

Sign-off's lines for run 32c (``build/signoff/dtuq.try2``)::

    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  clocks       13 of 13 items passed, 370 s
    setup/func/SS 0.032693 ns (at least 0), u_control1.u_olr_slice.entry[0][43]$_DFFE_PP_/QN to u_pair1/olr_valid
    hold/func/FF 0.00543 ns (at least 0), u_arbiter.u_col3.bus_data[90]$_SDFF_PP0_/QN to u_router.u_col3.ret_data[42]$_DFF_P_/SI
    port_skew/func/FF/clk 0.031665 ns (at most 0.05), u_merge.dtu_out_data[34]$_DFF_P_/CLK at 0.3564, mean 0.3247; 0 of 1111 port registers over
    slew/func/SS 0 pins over; worst load_slew84487/A 0.2878 ns (at most 0.32)

All 992 port buffers stood within 3.43 um of their pins after the hook and
within 10 um after the repair after routing. Setup gains 14.6 ps over run 31
and hold loses 3.8 ps. The fast-window buffers delay the OLR slice's tap,
which launches the worst setup path, so run 32c gives back 26.9 ps of run
32b's setup. Two clock gates and the five buffers of one gate's tree are now SLVT (96
SLVT cells in the top, against 89 plan buffers). The
routed picture of run 32c came out byte for byte as run 34's,
``doc/images/dtuq_routed.png``, which is kept in its place.

The whole sign-off run on run 32c (``signoff run signoff/dtuq.toml -D
top_build=build/dtuq_try2 -j 4 --out build/signoff/dtuq.whole``) passed 29
checks, DRC, LVS, IR and levels among them, and failed only the record check,
because the wire length moved by more than its tolerance from the figure that
run 31 recorded in ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 4049 s
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 1.161e+06, recorded as 1.2249e+06 (within 2.45e+04)
    SIGNOFF FAIL dtuq (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded figures must be renewed by a run with ``--record`` before a
release; that was not done here.

The project's own checks on run 32c, with that run's parasitics, all pass.
The IR-drop share reads 1.298% at the top and 1.826% for both levels, against
3%:

.. list-table::
   :header-rows: 1

   * - Own check
     - Run 31
     - Run 32c
   * - Clock targets, slow (insertion, skew)
     - 551.2, 80.5 ps
     - 551.4, 66.9 ps
   * - Clock targets, fast (skew)
     - 88.4 ps
     - 86.2 ps
   * - Flat timing, func mode, setup slow / hold fast
     - +20.9 / +5.7 ps
     - +2.9 / +5.4 ps
   * - Flat timing, shift mode, setup slow / hold fast
     - +835.2 / +9.0 ps
     - +849.8 / +8.3 ps
   * - Reset, scan shift, bad input of the flat clock check
     - pass
     - pass

The flat setup margin fell to +2.9 ps on ``scan_in[58]`` into
``u_pair7/u_status.select[18]``, a path of 876 ps with 257 ps of wire that
starts at the port buffer now held at its pin. The report shows the rest: the
port's wire runs to partition 7's scan input through four slew buffers of the
repair (about 550 ps), then the partition's input buffer and three hold
buffers, and ends on the scan input of the chain's first flop. Only the scan
flop's scan-input arc, which the functional mode's case analysis leaves in
place, makes it a functional path at all. It is met, and the scan pin's place
was not changed.

Not run
-------

* Run 32a's own checks, so its fast flat skew is not known, and whether the
  hook alone or run 32b's balance moved it from 88.4 to 103.1 ps was not
  settled.
* The whole sign-off run of run 32b was stopped in its DRC once run 32b had
  failed the own clock check. Every check of it that had ended had passed
  (all but DRC, levels, goals, faults and record).
* The changed top (``dtuq_eco``) and its sign-off, ``make signoff``, ``make
  handoff`` and the release bars were not run on this layout.
* The fast window ignores the partitions' flops, which on run 32c lie inside
  the top's own range at both corners.
* Runs 32b and 32c were built in their own folders (``build/dtuq`` and
  ``build/dtuq_try2``) and judged in ``build/signoff/dtuq.try1`` and
  ``dtuq.try2``; run 32a's sign-off is in ``dtuq.try0``.
