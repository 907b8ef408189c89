kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 cells; this ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, 125 MHz speed grade of the core
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 48.876
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# commands and results keep the stated 3.4 ns, more than 40% of 8.0 ns
[[timing.port]]
name = "cmd_data*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = "cmd_valid"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 25.0

# samples, 22 ns stated, and their ready
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

# register port, 20 ns stated
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

# every port, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

# rate-bin throughput, scaled by the lane count
[[goal]]
figure = "bin_cycles_times_lanes"
value = "bench_bin_cycles * bench_lanes"
max = 13200

# outline of the base revision, kept by the speed grade
[[goal]]
figure = "die_area_um2"
max = 3600000
