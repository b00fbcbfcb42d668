include = "signoff/txeq_lane.limits.toml"
design = "designs/txeq_lane.json"

# Layout stage read as files.def, place before routing
[vars]
stage = "final"

[files]
synth = "build/synth/txeq_lane/synth.v"
def = "build/pnr/txeq_lane/$stage.def"
gds = "build/pnr/txeq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_lane.shift.sdc"]

# North edge, from and to the top's registers
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "wt_page"
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "wt_page_act"
modes = ["func"]
output_ns = [0.0, 0.30]
load_ff = 8

[[timing.port]]
name = "lst_*"
modes = ["func"]
output_ns = [0.0, 0.30]
load_ff = 8

# North edge, weight memory clocked 60 ps early
[[timing.port]]
name = "wt_rdata*"
modes = ["func"]
input_ns = [0.12, 0.25]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "wt_raddr*"
modes = ["func"]
output_ns = [0.0, 0.18]
load_ff = 8

[[timing.port]]
name = "wt_ren"
modes = ["func"]
output_ns = [0.0, 0.18]
load_ff = 8

# South edge, DAC port timed at the dac_clk pin
[[timing.port]]
name = "dac_data*"
modes = ["func"]
output_ns = [0.0, 0.589]
load_ff = 4
against = "pin"

[[timing.port]]
name = "dac_valid"
modes = ["func"]
output_ns = [0.0, 0.589]
load_ff = 4
against = "pin"

# Raw resets and scan ports, bounded by set_max_delay in func
[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 8

# Clock pins, driven by a clock buffer of the top
[[timing.port]]
name = "*_clk"
driver = "BUFx4f_ASAP7_75t_L"

# Shift, every data port at 40% of the scan_clk period
[[timing.port]]
name = "wt_rdata*"
modes = ["shift"]
input_ns = [0.12, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "frm_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "wt_page"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 8

[[timing.port]]
name = "wt_raddr*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 8

[[timing.port]]
name = "wt_ren"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 8

[[timing.port]]
name = "wt_page_act"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 8

[[timing.port]]
name = "lst_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 8

[[timing.port]]
name = "dac_data*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = "dac_valid"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "dac_rst_n"]
reason = "raw reset pins, each taken into its own clock by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dac_fifo.write_gray", "u_dac_fifo.read_gray"]
reason = "Gray-coded pointers of the DAC FIFO, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_dac_fifo.write_request", "u_dac_fifo.write_ack", "u_dac_fifo.read_request", "u_dac_fifo.read_ack"]
reason = "clear request and acknowledge of the DAC FIFO, each held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_dac_fifo.storage*"]
reason = "DAC FIFO words, read by the DAC port only once the write pointer has crossed"

# Power from the top's workload, fed over the M5 strap pins
[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
