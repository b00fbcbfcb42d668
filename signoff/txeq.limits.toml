# DUNSMUIR-TXEQ top: four lane partitions, seven SRAMs and the adaptation logic
kind = "block"
kit = "asap7"
# Ceiling at twice the top's own logic as first synthesized at full size
# (about 38,000 cells), which corrects the planned 17,000
cells = 76000

# Static drop of 3% per rail, shared as 2.5% at the top and 0.5% in a lane
[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram_256x64 = 6.0
fakeregfile_128x64 = 4.0
fakeregfile_32x46 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "dac_clk*"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mon_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Sample input and configuration packets, valid 410 ps after core_clk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.41]

# Status stream
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.32]

# DAC ports, timed at each forwarded dac_clk pin because the converters sit at the die edge
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [0.0, 0.50]
against = "pin"

[[timing.port]]
name = "dac_valid*"
modes = ["func"]
output_ns = [0.0, 0.50]
against = "pin"

# Loopback capture, 910 ps after mon_clk
[[timing.port]]
name = "lb_*"
modes = ["func"]
input_ns = [0.0, 0.91]

# A lane takes a frame every 16 cycles, from the sustained workload's FIGURE frame_cycles
[[goal]]
figure = "bench_frame_cycles"
max = 16.0

# Outline frozen at RTL freeze: four lanes at 62% in a row, plain channels,
# memory columns and the north band (301.104 x 168.480 um)
[[goal]]
figure = "die_area_um2"
max = 50730.1
