# After synthesis: the constraints name only real objects and time every endpoint
source [file join [file dirname [info script]] checks.tcl]

check_constraint_names $::env(SDC_FILE)
check_timed_endpoints
