# After global routing and its repair: the figures at global-route parasitics
set ::summary_stage 5_1_grt
source [file join [file dirname [info script]] summary.tcl]
