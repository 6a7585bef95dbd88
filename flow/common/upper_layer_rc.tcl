# Layer values for a level that routes and feeds power above M6

source $::env(SET_RC_TCL)

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Most signal nets here are long bus runs, which the router puts on M6 across
# and M7 up and down. The kit's average has about three times M7's
# resistance, and would have every bus over a partition buffered.
set_wire_rc -signal -layers {M6 M7}

# Clock wires are priced as M5, where the tree runs, as in the partitions.
set_wire_rc -clock -layer M5
