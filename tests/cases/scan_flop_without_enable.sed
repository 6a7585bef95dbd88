# The first scan flop of the netlist loses its scan enable, so it takes its
# functional input while its chain shifts.
0,/\.SE([^)]*)/s//.SE(1'b0)/
