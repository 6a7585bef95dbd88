# After the floorplan: every top flop becomes its scan twin
source [file join [file dirname [info script]] .. common scan.tcl]
swap_scan_flops
