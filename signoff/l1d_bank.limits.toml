kind = "block"
kit = "asap7"
cells = 48000

# The bank's share of the 3% per rail: its measured 0.40% (VDD) with margin; the top takes the rest.
[limits]
ir_drop_pct = 0.45

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_32x46 = 1.5 }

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

[[goal]]
figure = "macro_area_um2"
min = 6162.0

# Outline at RTL freeze: 52% starting utilization of the scan-swapped cells and the twelve macros.
[[goal]]
figure = "die_area_um2"
max = 23511.0
