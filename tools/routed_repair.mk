# laypnr options for the repair after detailed routing, at both levels
# (flow/common/routed_repair.tcl)

# laypnr's hold repair also pads ends that already meet the margin. On the
# routed top of run 10, with a 5 ps margin, it raised every end to 16 ps and
# took 861 buffers for 40 failing ends. With -hold_missed_only it took 74.
export ROUTED_HOLD_ARGS = -hold_missed_only
