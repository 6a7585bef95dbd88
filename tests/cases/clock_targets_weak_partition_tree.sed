# Every buffer of the partition's clock tree becomes a BUFx2, which adds well
# over 80 ps to the insertion inside the partition.
s/^\( *\)BUFx1[26]f\?_ASAP7_75t_S\?[LR] \(clkbuf_\)/\1BUFx2_ASAP7_75t_L \2/
