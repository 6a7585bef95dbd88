# Fill and decap cells in every free site before detailed routing

# The channels between the columns take fill too, or a well there that no
# fill joins to a tap is open.
source [file join [file dirname [info script]] channels.tcl]
open_channels

# Placed after routing, the decaps' own M1 shapes could break spacing to the
# wires already there, so the router sees them instead.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
