# txeq, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name dac_clk$lane -period 909 [get_ports dac_clk$lane]
}
create_clock -name mon_clk -period 1818 [get_ports mon_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memory clock offsets
# The tree stage clocks every memory early on buffers of its own, and the
# propagated clocks carry the offsets, so no command sets them here. The
# written reason, as sign-off's configuration gives it: the memories are
# clocked 55 to 95 ps before the registers at SS, so their 50 ps of input
# hold needs no delay buffers on some 430 write inputs, and the weight and
# accumulator reads gain the same time.

# The memories ship only a typical view, so they take 10% instead of 5%.
set memories [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Mode
# scan_mode is 0, so each clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift. It reaches only the clock
# muxes, which deselect it here, so it is no input of this mode.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set data_inputs [get_ports {smp_* lb_* core_rst_n dac_rst_n* mon_rst_n scan_in*}]
set clock_inputs [get_ports {core_clk dac_clk* mon_clk scan_clk}]
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $clock_inputs
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mon [at_mean_arrival mon_clk]

# West edge, sample input and status stream
set_input_delay {*}$core -max 410 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]
set_output_delay {*}$core -max 320 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# East edge, loopback capture
set_input_delay {*}$mon -max 910 [get_ports lb_*]
set_input_delay {*}$mon -min 0 [get_ports lb_*]

# South edge, DAC ports
# The converters sit at the die edge and sample against the forwarded clock,
# so each port is timed from its own dac_clkN pin and not from the mean of
# the registers.
foreach lane {0 1 2 3} {
  set_output_delay -clock dac_clk$lane -max 500 [get_ports "dac_data$lane* dac_valid$lane"]
  set_output_delay -clock dac_clk$lane -min 0 [get_ports "dac_data$lane* dac_valid$lane"]
}

# Asynchronous inputs
# The resets are raw ports that go straight into reset synchronizers, here
# and in the lanes. A bound of one core cycle keeps their wires short.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n dac_rst_n* mon_rst_n}]
# Their synchronizers sample them at any time, so no hold check
set_false_path -hold -from [get_ports {core_rst_n dac_rst_n* mon_rst_n}]

# Scan ports
# With scan_en at 0 the chains carry nothing in this mode, so scan_in is
# treated as an asynchronous input and scan_out as an asynchronous output.
# Shift mode times them.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_in*]
# scan_in is never selected in this mode, so no hold check
set_false_path -hold -from [get_ports scan_in*]
# scan_out carries nothing in this mode, bounded like scan_in
set_max_delay 909 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check on scan_out in this mode
set_false_path -hold -to [get_ports scan_out*]

# Crossings between mon_clk and core_clk
# Every path between the two clocks goes through the loopback FIFO: Gray
# pointers and the clear handshake into two-flop synchronizers, and the
# FIFO's storage into the capture's word register, which is read only after
# the write pointer has crossed. One core cycle bounds the skew between the
# bits of a pointer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks mon_clk] -to [get_clocks core_clk]
# The read pointer and the handshake back to the write side, bounded alike
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mon_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks mon_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mon_clk]

# Lanes read flat
# A flat run across both levels also sees each lane's DAC FIFO, whose
# crossings the lane's own constraints bound. They are bounded alike here,
# only where the lanes are read as netlists, because a lane's timing view
# has no path between its two clocks.
if {[llength [get_cells -quiet u_lane0/u_dac_fifo.*]]} {
  foreach lane {0 1 2 3} {
    # Lane N's write pointer, handshake and storage into its DAC clock
    set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk$lane]
    # Lane N's read pointer and handshake back to the write side
    set_max_delay 909 -ignore_clock_latency -from [get_clocks dac_clk$lane] -to [get_clocks core_clk]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk$lane]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks dac_clk$lane] -to [get_clocks core_clk]
  }
}
