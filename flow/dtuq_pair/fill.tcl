# Fill and decap cells in every free site before detailed routing

# The decaps have M1 shapes of their own. Placed after routing they can break
# spacing to wires already there, so the router sees them instead.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
