# The stock post-placement repair step reads no dont-use list, so it could
# pick delay cells and flops without a scan twin; the list is set again here.
set_dont_use $::env(DONT_USE_CELLS)
