# Hold, slew and capacitance repair on extracted parasitics after detailed routing

source [file join [file dirname [info script]] .. common routed_repair.tcl]

proc broken_limits {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

set hold_options [expr {[info exists ::env(ROUTED_HOLD_ARGS)] ? $::env(ROUTED_HOLD_ARGS) : {}}]
repair_routed_rounds $::env(ROUTED_REPAIR_ROUNDS) $::env(ROUTED_HOLD_FLOOR) $::env(ROUTED_HOLD_MARGIN) \
    $hold_options broken_limits "slew and capacitance violations" repair_design
