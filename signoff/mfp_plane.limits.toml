kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.4

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# outline at 54% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 20220
