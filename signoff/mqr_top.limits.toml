kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0343

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0343
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "leg_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "rej_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "H*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[power.macro_mw]
fakeram_256x128 = 6.0

[[goal]]
figure = "bench_legs_per_cycle"
min = 0.85

[[goal]]
figure = "bench_decision_latency_cycles"
max = 12

[[goal]]
figure = "bench_header_latency_cycles"
max = 15

[[goal]]
figure = "die_area_um2"
max = 140500
