# Routed figures with the extracted parasitics read for each corner

# The stock report reads the SPEF once for all corners, which leaves the fast
# corner's hold a few ps off what sign-off reads.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

set ::summary_stage 6_final
source [file join [file dirname [info script]] summary.tcl]
