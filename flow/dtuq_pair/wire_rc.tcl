# Wire estimates: the kit's layer values, with clock wires priced as M5
source $::env(SET_RC_TCL)

# The kit's clock average is 51 ohm/um against 19 on M5, where the tree runs,
# so with it the tree comes out far longer than it routes.
set_wire_rc -clock -layer M5
