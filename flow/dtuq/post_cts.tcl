# After the tree: the taps balanced against the partitions' own latency,
# budgets again, then setup and hold repair

source [file join [file dirname [info script]] balance.tcl]

# The plan's long wires come out slower on their routes than estimated from
# the placement, so the taps are balanced on a first global route.
global_route -allow_congestion
estimate_parasitics -global_routing
set ::balance_parasitics -global_routing
balance_clock 4_cts
detailed_placement
estimate_parasitics -placement

# port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# setup and hold repair
repair_timing_helper

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::summary_stage 4_cts
source [file join [file dirname [info script]] summary.tcl]
