kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_band_row_cycles"
max = 96

[[goal]]
figure = "bench_band_fill_cycles"
max = 10000

# outline of four partitions with 12 um channels at 1.5:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 141380
