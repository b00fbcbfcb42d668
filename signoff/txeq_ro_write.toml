# Release 1.5: release 1.4's routed top with ERRORS bit 9 and ID 0x02 made
# from its spare cells, with metal and vias only
include = "signoff/txeq.limits.toml"
design = "designs/txeq.json"

# Layout stage read as files.def, place before routing
[vars]
stage = "final"
# Bench run whose activity gives power: the workload, or another run's
# plusargs with -D power_workload=+test=NAME (the follower run is outside
# the bench's twelve)
power_workload = "test=workload"

[files]
synth = "build/synth/txeq_ro_write/synth.v"
def = "build/pnr/txeq-ro-write/final.def"
gds = "build/pnr/txeq-ro-write/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The placed lane has a slow view only, and the same view at every corner
# would be read as typical-only. The lane's timing views join here once
# the routed lane writes all three.
[[macro]]
name = "txeq_lane"
lef = "build/pnr/txeq_lane/txeq_lane.lef"
gds = "build/pnr/txeq_lane/final.gds"
lib = { slow = "build/pnr/txeq_lane/txeq_lane_slow.lib", fast = "build/pnr/txeq_lane/txeq_lane_fast.lib", typical = "build/pnr/txeq_lane/txeq_lane_typical.lib" }

# Port drivers and loads; the budgets of smp_*, sts_*, dac_* and lb_* are locked
[[timing.port]]
name = "smp_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "lb_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sts_*"
load_ff = 10

[[timing.port]]
name = "dac_data*"
load_ff = 10

[[timing.port]]
name = "dac_valid*"
load_ff = 10

# Raw resets and scan ports, bounded by set_max_delay in func
[[timing.port]]
name = "*_rst_n*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 10

# Clock ports, driven by a clock buffer of the chip
[[timing.port]]
name = "*_clk*"
driver = "BUFx4f_ASAP7_75t_L"

# Shift, every data port at 40% of the scan_clk period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "lb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dac_data*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dac_valid*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Every memory clock pin is scheduled early
[[timing.offset]]
name = [
  "u_weight_ram*.u_macro",
  "u_adapt.u_accum_ram.u_macro",
  "u_adapt.u_ref_ram.u_macro",
  "u_adapt.u_loop_ram.u_macro",
]
reason = "the memories are clocked 50 to 95 ps before the registers at SS, so their 50 ps of input hold needs no delay buffers on some 430 write inputs, and the weight and accumulator reads gain the same time"

# Crossings
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "dac_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.dac_rst_n"]
reason = "each lane takes its raw resets into two-flop synchronizers of its own, which the lane's own run checks"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan_in reaches only the lanes' chain heads, whose SI pins scan_en at 0 deselects in functional mode"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "mon_rst_n"]
reason = "raw reset pins, each taken into its own clock by a two-flop reset synchronizer; dac_rst_n0 to 3 go straight to the lanes, whose own runs hold their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_adapt.u_loop_fifo.write_gray", "u_adapt.u_loop_fifo.read_gray"]
reason = "Gray-coded pointers of the loopback FIFO, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_adapt.u_loop_fifo.write_request", "u_adapt.u_loop_fifo.write_ack", "u_adapt.u_loop_fifo.read_request", "u_adapt.u_loop_fifo.read_ack"]
reason = "clear request and acknowledge of the loopback FIFO, each held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_adapt.u_loop_fifo.storage*"]
reason = "loopback FIFO words, taken by the capture only once the write pointer has crossed"

# Power from the workload, fed at the chip's pads on the M9 straps
# Each rail has a pad every 40 um in both directions, VSS 20 um east of VDD.
# A pad is taken as three points along the strap under it, 7 um apart.
[power]
workload = "$power_workload"
sources.VDD = [
  ["M9", 7.14, 18.32], ["M9", 7.14, 25.32], ["M9", 7.14, 32.32],
  ["M9", 47.14, 18.32], ["M9", 47.14, 25.32], ["M9", 47.14, 32.32],
  ["M9", 87.14, 18.32], ["M9", 87.14, 25.32], ["M9", 87.14, 32.32],
  ["M9", 127.14, 18.32], ["M9", 127.14, 25.32], ["M9", 127.14, 32.32],
  ["M9", 167.14, 18.32], ["M9", 167.14, 25.32], ["M9", 167.14, 32.32],
  ["M9", 207.14, 18.32], ["M9", 207.14, 25.32], ["M9", 207.14, 32.32],
  ["M9", 247.14, 18.32], ["M9", 247.14, 25.32], ["M9", 247.14, 32.32],
  ["M9", 287.14, 18.32], ["M9", 287.14, 25.32], ["M9", 287.14, 32.32],
  ["M9", 7.14, 58.32], ["M9", 7.14, 65.32], ["M9", 7.14, 72.32],
  ["M9", 47.14, 58.32], ["M9", 47.14, 65.32], ["M9", 47.14, 72.32],
  ["M9", 87.14, 58.32], ["M9", 87.14, 65.32], ["M9", 87.14, 72.32],
  ["M9", 127.14, 58.32], ["M9", 127.14, 65.32], ["M9", 127.14, 72.32],
  ["M9", 167.14, 58.32], ["M9", 167.14, 65.32], ["M9", 167.14, 72.32],
  ["M9", 207.14, 58.32], ["M9", 207.14, 65.32], ["M9", 207.14, 72.32],
  ["M9", 247.14, 58.32], ["M9", 247.14, 65.32], ["M9", 247.14, 72.32],
  ["M9", 287.14, 58.32], ["M9", 287.14, 65.32], ["M9", 287.14, 72.32],
  ["M9", 7.14, 98.32], ["M9", 7.14, 105.32], ["M9", 7.14, 112.32],
  ["M9", 47.14, 98.32], ["M9", 47.14, 105.32], ["M9", 47.14, 112.32],
  ["M9", 87.14, 98.32], ["M9", 87.14, 105.32], ["M9", 87.14, 112.32],
  ["M9", 127.14, 98.32], ["M9", 127.14, 105.32], ["M9", 127.14, 112.32],
  ["M9", 167.14, 98.32], ["M9", 167.14, 105.32], ["M9", 167.14, 112.32],
  ["M9", 207.14, 98.32], ["M9", 207.14, 105.32], ["M9", 207.14, 112.32],
  ["M9", 247.14, 98.32], ["M9", 247.14, 105.32], ["M9", 247.14, 112.32],
  ["M9", 287.14, 98.32], ["M9", 287.14, 105.32], ["M9", 287.14, 112.32],
  ["M9", 7.14, 138.32], ["M9", 7.14, 145.32], ["M9", 7.14, 152.32],
  ["M9", 47.14, 138.32], ["M9", 47.14, 145.32], ["M9", 47.14, 152.32],
  ["M9", 87.14, 138.32], ["M9", 87.14, 145.32], ["M9", 87.14, 152.32],
  ["M9", 127.14, 138.32], ["M9", 127.14, 145.32], ["M9", 127.14, 152.32],
  ["M9", 167.14, 138.32], ["M9", 167.14, 145.32], ["M9", 167.14, 152.32],
  ["M9", 207.14, 138.32], ["M9", 207.14, 145.32], ["M9", 207.14, 152.32],
  ["M9", 247.14, 138.32], ["M9", 247.14, 145.32], ["M9", 247.14, 152.32],
  ["M9", 287.14, 138.32], ["M9", 287.14, 145.32], ["M9", 287.14, 152.32],
]
sources.VSS = [
  ["M9", 24.54, 18.32], ["M9", 24.54, 25.32], ["M9", 24.54, 32.32],
  ["M9", 64.54, 18.32], ["M9", 64.54, 25.32], ["M9", 64.54, 32.32],
  ["M9", 104.54, 18.32], ["M9", 104.54, 25.32], ["M9", 104.54, 32.32],
  ["M9", 144.54, 18.32], ["M9", 144.54, 25.32], ["M9", 144.54, 32.32],
  ["M9", 184.54, 18.32], ["M9", 184.54, 25.32], ["M9", 184.54, 32.32],
  ["M9", 224.54, 18.32], ["M9", 224.54, 25.32], ["M9", 224.54, 32.32],
  ["M9", 264.54, 18.32], ["M9", 264.54, 25.32], ["M9", 264.54, 32.32],
  ["M9", 24.54, 58.32], ["M9", 24.54, 65.32], ["M9", 24.54, 72.32],
  ["M9", 64.54, 58.32], ["M9", 64.54, 65.32], ["M9", 64.54, 72.32],
  ["M9", 104.54, 58.32], ["M9", 104.54, 65.32], ["M9", 104.54, 72.32],
  ["M9", 144.54, 58.32], ["M9", 144.54, 65.32], ["M9", 144.54, 72.32],
  ["M9", 184.54, 58.32], ["M9", 184.54, 65.32], ["M9", 184.54, 72.32],
  ["M9", 224.54, 58.32], ["M9", 224.54, 65.32], ["M9", 224.54, 72.32],
  ["M9", 264.54, 58.32], ["M9", 264.54, 65.32], ["M9", 264.54, 72.32],
  ["M9", 24.54, 98.32], ["M9", 24.54, 105.32], ["M9", 24.54, 112.32],
  ["M9", 64.54, 98.32], ["M9", 64.54, 105.32], ["M9", 64.54, 112.32],
  ["M9", 104.54, 98.32], ["M9", 104.54, 105.32], ["M9", 104.54, 112.32],
  ["M9", 144.54, 98.32], ["M9", 144.54, 105.32], ["M9", 144.54, 112.32],
  ["M9", 184.54, 98.32], ["M9", 184.54, 105.32], ["M9", 184.54, 112.32],
  ["M9", 224.54, 98.32], ["M9", 224.54, 105.32], ["M9", 224.54, 112.32],
  ["M9", 264.54, 98.32], ["M9", 264.54, 105.32], ["M9", 264.54, 112.32],
  ["M9", 24.54, 138.32], ["M9", 24.54, 145.32], ["M9", 24.54, 152.32],
  ["M9", 64.54, 138.32], ["M9", 64.54, 145.32], ["M9", 64.54, 152.32],
  ["M9", 104.54, 138.32], ["M9", 104.54, 145.32], ["M9", 104.54, 152.32],
  ["M9", 144.54, 138.32], ["M9", 144.54, 145.32], ["M9", 144.54, 152.32],
  ["M9", 184.54, 138.32], ["M9", 184.54, 145.32], ["M9", 184.54, 152.32],
  ["M9", 224.54, 138.32], ["M9", 224.54, 145.32], ["M9", 224.54, 152.32],
  ["M9", 264.54, 138.32], ["M9", 264.54, 145.32], ["M9", 264.54, 152.32],
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# The change against release 1.4's final top. Its nets run on M1 to M5
# (flow/txeq/ro_write.tcl), every other net is held where it was, and no
# cell is added, removed, resized or moved, the used spares included.
[frozen]
start = "build/pnr/txeq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on release 1.4's routed top: 13 spare gates join the logic through the 32 nets that the plan lists, routed on M1 to M5, so every cell and every shape from V5 up stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's 32 changed nets, and 2 more for a tie net of a spare group
# chosen again if a group's place changes
[[goal]]
figure = "nets_rerouted"
max = 34
