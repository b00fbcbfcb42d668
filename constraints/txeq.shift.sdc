# txeq, scan shift mode (times in ps, loads in fF)

# Clock
# scan_mode is 1, so every clock mux passes scan_clk: one clock on the core
# tree, the four DAC trees and the mon tree.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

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
# scan_mode is 1, so each clock mux passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is 1 while the chains shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift. They reach only
# the clock muxes, which deselect them here, so they are no inputs of this
# mode.
set_case_analysis 0 [get_ports {core_clk dac_clk* mon_clk}]

# Drivers and loads
set data_inputs [get_ports {smp_* lb_* core_rst_n dac_rst_n* mon_rst_n scan_in*}]
set clock_inputs [get_ports {core_clk dac_clk* mon_clk scan_clk}]
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $clock_inputs
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan ports
# The tester's scan_in and scan_out are timed at 40% of the period each.
set_input_delay {*}$shift -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Functional ports
# They reach only the D pins that scan_en deselects, and the registers that
# drive the outputs shift. They keep the same loose budget as the scan ports.
# scan_clk reaches every tree within the skew target, so the loopback inputs
# and the outputs launched from the lanes' DAC trees need no tester hold
# beyond that of the scan ports.
set_input_delay {*}$shift -max 4000 [get_ports {smp_* lb_*}]
set_input_delay {*}$shift -min 0 [get_ports {smp_* lb_*}]
set_output_delay {*}$shift -max 4000 [get_ports {sts_* dac_data* dac_valid*}]
set_output_delay {*}$shift -min 0 [get_ports {sts_* dac_data* dac_valid*}]

# Asynchronous inputs
# The resets go straight into synchronizers and are held by the tester, so
# they are bounded to one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n dac_rst_n* mon_rst_n}]
# Their synchronizers sample them at any time, so no hold check
set_false_path -hold -from [get_ports {core_rst_n dac_rst_n* mon_rst_n}]

# Crossing first stages
# In this mode the loopback FIFO's synchronizers and the capture's word
# register, which samples the FIFO's storage, are scan_clk paths between
# the mon tree and the core tree. Their functional D inputs cross clock
# domains, and with no common clock they would get delay cells for hold
# against whatever skew the two trees have. scan_en is 1 here and
# deselects D on every scan flop, so no hold check is made there and no
# delay cells are spent on it. SI, which does shift, keeps its check.
# The scan shift simulation (make scansim) shifts a pattern through every
# chain with scan_en at 1 and finds every flop taking SI, never D.
set_false_path -hold -to [get_pins {u_adapt.u_loop_fifo.u_sync_*.first*/D u_adapt.u_capture.word_*/D}]

# Lanes read flat
# A flat run across both levels also sees each lane's DAC FIFO first stages
# and DAC port register, which the lane's own shift constraints free of hold
# for the same reason. Only where the lanes are read as netlists.
if {[llength [get_cells -quiet u_lane0/u_dac_fifo.*]]} {
  # Functional D is deselected in shift, as above
  set_false_path -hold -to [get_pins {u_lane*/u_dac_fifo.u_sync_*.first*/D u_lane*/u_dac_port.dac_data*/D}]
}
