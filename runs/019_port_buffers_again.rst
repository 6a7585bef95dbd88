Run 32: port buffers held at their pins again, on the balanced port registers
=============================================================================

Run 21b held every port buffer beside its pin and met the slew limit at
``apb_prdata[23]``, but missed the port-register skew, and the hook was taken
out (record 012). The balance of the port registers' taps has landed since
(record 016), so run 32 tried the hook again on the current flow: the script
of ``abefee7^`` (``scripts/hold_port_buffers.tcl``) as the top's
``PRE_RESIZE_TCL``, with ``PORT_BUFFER_REACH`` = 10 um and the check after the
routed repair. The top was built to GDS from ``bd34185`` with this change, on
run 31's partition (``FLOW_THREADS=8``), and judged with
``signoff run signoff/dtuq.toml --only slack,electrical,clocks``.

The hook placed all 992 port buffers within 3.43 um of their pins, and all of
them were still within 10 um after the routed repair. The routed repair
needed five rounds and added 7 delay buffers at three taps with early port
registers. Setup improved a lot, but two pins went over the slew limit, and
the port-register skew at the fast corner went over by 1.9 ps:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 31
     - Run 32
   * - Setup, SS
     - +18.1 ps
     - +44.8 ps
   * - Hold, FF
     - +9.2 ps
     - +5.6 ps
   * - Slew misses
     - none
     - 2 pins, 326 ps against 320
   * - Port-register skew, FF
     - 35.2 ps
     - 51.9 ps (122 of 1,111 over)

::

    fail slew/func/SS: 2 pins over; worst u_arbiter.u_col3.u_data_gate.u_icg/SE 0.326 ns (at most 0.32), max_cap84091/A 0.3259 ns (at most 0.32)
    fail port_skew/func/FF/clk: 0.051902 ns (at most 0.05), u_arbiter.u_col3.bus_data[101]$_SDFF_PP0_/CLK at 0.3748, mean 0.3229; 122 of 1111 port registers over

The late port registers sit behind column 3's data gate, as in run 21b. The
balance after routing delays the taps that come early, but it has no way to
pull a late tap forward, so a gate tap that arrives late with the hook stays
late. The two slew misses are on the scan-enable net of that same gate and on
a capacitance buffer of the repair, and the routed repair did not look at
either one. Run 32 is rejected. The top keeps run 31's placement, where the
port buffers stand where global placement leaves them. What still has to be
done is to aim the balance at the port-register mean from both sides (so a
late tap can pull every other tap along), and to include the clock gates'
scan-enable pins in the repair's slew aim. Not run on run 32: the drop, DRC,
LVS, the flat checks and the rest of the whole run.
