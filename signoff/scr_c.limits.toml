kind = "block"
kit = "ihp-sg13g2"
cells = 190000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 150 MHz, the speed grade of release 3.0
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

# Revision C (release 4.0): revision A's function, pins and clocks with the
# line stores on eight 1024x32 SRAMs. Its own outline, 1.4 to 1 at 58%
# utilization (about 4.14 mm2 from release 3.0's cell area), is fixed at its
# RTL freeze; it must come in well under revision A's 4.38 mm2.
[[goal]]
figure = "die_area_um2"
max = 4300000.0

# Workload power at 150 MHz at most revision A's goal of release 3.0
[[goal]]
figure = "power_mw"
max = 70.4
