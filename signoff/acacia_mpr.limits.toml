kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0, fakeram7_128x64 = 2.0 }

[timing]
max_delay_ns = 0.9775

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9775
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_shapes_per_s"
min = 96000

# OUTLINE
# The L's bounding box, fixed at the RTL freeze: 190.296 x 190.080 um.
[[goal]]
figure = "die_area_um2"
max = 36171.5
