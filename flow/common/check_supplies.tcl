# After the power grid: supplies and macros
source [file join [file dirname [info script]] checks.tcl]

check_supplies
check_macros $::env(SRAM_HALO)
