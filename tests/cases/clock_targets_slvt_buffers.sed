# Every buffer and inverter of the layout becomes its SLVT twin, which puts
# about half of the cells in SLVT.
s/^\(    - \S\+ \(BUF\|INV\)\S*_ASAP7_75t_\)[RL] /\1SL /
