kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 25

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

[[goal]]
figure = "bench_min_derotate_latency_cycles"
min = 16

[[goal]]
figure = "bench_max_derotate_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 64

[[goal]]
figure = "bench_max_relock_symbols"
max = 1440

[[goal]]
figure = "die_area_um2"
min = 3855700
max = 3855850
