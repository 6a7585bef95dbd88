# Scan stitch after the first global placement: eight chains cut from one
# serpentine walk over the die, so each chain covers a compact band of rows.
source [file join [file dirname [info script]] .. common scan.tcl]
stitch_scan_chains 8 0
