kind = "block"
kit = "asap7"
cells = 36000

# The top's share of the 3% per rail, after the bank's 0.45%.
[limits]
ir_drop_pct = 2.55

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "lsu*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_hits_per_clock"
min = 2.0

[[goal]]
figure = "bench_fill_lines_per_clock"
min = 0.5

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_fill_latency_cycles"
max = 7

# Outline at RTL freeze: eight banks, the band and the two port strips.
[[goal]]
figure = "die_area_um2"
max = 325100.0
