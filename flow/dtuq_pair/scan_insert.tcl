# Scan swap: every flop becomes its scan twin, with SE on scan_en and SI open
# until the chains are stitched after the first placement
source [file join [file dirname [info script]] .. common scan.tcl]
swap_scan_flops
