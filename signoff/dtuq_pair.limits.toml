# dtuq_pair: one hardened partition, serving two lines
kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: a 1:2 portrait rectangle at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22862
