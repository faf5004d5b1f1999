kind = "block"
kit = "ihp-sg13g2"
cells = 190000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Release 3.0, the 150 MHz speed grade (release 2.0: 8.0 ns)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fs_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fs_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Port budgets are the neighbours' own delays in ns, the same at the faster grade
[[timing.port]]
name = ["s0_axis_*", "s1_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["m0_axis_*", "m1_axis_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["fsb_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_channel_msps"
min = 27.0

# Outline frozen at RTL freeze: revision A's height, east edge 7% of its width further in
[[goal]]
figure = "die_width_um"
min = 2302.9
max = 2303.9

[[goal]]
figure = "die_height_um"
min = 1768.54
max = 1769.54

[[goal]]
figure = "die_area_um2"
min = 4073500.0
max = 4076100.0

# Release 4.1: workload power at 150 MHz with revision C's clock-tree step
# (release 3.0, run B34 70.3 mW; release 4.0's C8 clock network 16.5 mW)
[[goal]]
figure = "power_mw"
max = 69.5
