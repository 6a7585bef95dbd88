# Scan stitch after the first global placement: the top's four chains, on
# scan_in[67:64] and scan_out[67:64], cut from one serpentine walk over the die
source [file join [file dirname [info script]] .. common scan.tcl]
stitch_scan_chains 4 64
