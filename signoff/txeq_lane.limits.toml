# Lane partition of DUNSMUIR-TXEQ, placed four times in the top
kind = "block"
kit = "asap7"
# Ceiling at twice the planned 26,000 cells a lane
cells = 52000

# Static drop of 3% per rail, shared as 0.5% in a lane and 2.5% at the top
[limits]
ir_drop_pct = 0.5

# Signals and supplies on M1 to M5 in a partition
[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline frozen at RTL freeze: the lane at 62% utilization, a 2:1 rectangle
# (59.832 x 118.800 um)
[[goal]]
figure = "die_area_um2"
max = 7108.1
