# txeq_lane, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name dac_clk -period 909 [get_ports dac_clk]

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

# Mode
# scan_en is 0 in functional mode, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The lane's inputs are driven by the top's buffers or straight by a macro,
# and its clock pins by a clock buffer of the top. Timing views are written
# without any driving cell, because write_timing_model would count a clock
# port's driver into every arc of the lane.
set data_inputs [get_ports {frm_* wt_rdata* wt_page ctl_* core_rst_n dac_rst_n scan_in*}]
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports {core_clk dac_clk}]
}
set_load 8 [get_ports {wt_raddr* wt_ren wt_page_act lst_* scan_out*}]
set_load 4 [get_ports {dac_data* dac_valid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# North edge, from and to the top's registers
# A top register is clocked with the lane's registers (the top's tree is
# balanced to them). It has about 60 ps of clock to output, up to 200 um of
# buffered route across the north band (about 150 ps at SS) and 38 ps of OCV
# on the 380 ps of clock path that the two levels do not share, so each side
# of the boundary is given 300 ps and the lane keeps 579 ps.
set_input_delay {*}$core -max 300 [get_ports {frm_* wt_page ctl_*}]
set_input_delay {*}$core -min 0 [get_ports {frm_* wt_page ctl_*}]
set_output_delay {*}$core -max 300 [get_ports {wt_page_act lst_*}]
set_output_delay {*}$core -min 0 [get_ports {wt_page_act lst_*}]

# North edge, weight memory
# The lane's weight memory sits above it at the top and is clocked 60 ps
# before the registers. Its read data leave 218 ps after its clock, 240 ps
# with the 10% derate of a typical-only view, so 180 ps after the lane's
# registers. With 30 ps of route down to the pins and the 38 ps of unshared
# clock OCV, wt_rdata arrives at 250 ps. The fastest case is 218 x 0.9 - 60
# plus 10 ps of route less 23 ps of hold OCV, about 120 ps.
set_input_delay {*}$core -max 250 [get_ports wt_rdata*]
set_input_delay {*}$core -min 120 [get_ports wt_rdata*]

# The memory wants 50 ps of setup on raddr_in and ren_in at a clock 60 ps
# early. With 30 ps of route and 38 ps of OCV the address must leave the
# lane's pins 180 ps before the next edge. Its 50 ps of hold falls before
# the lane's edge, so the hold budget is 0.
set_output_delay {*}$core -max 180 [get_ports {wt_raddr* wt_ren}]
set_output_delay {*}$core -min 0 [get_ports {wt_raddr* wt_ren}]

# South edge, DAC port
# The top times dac_dataN 500 ps before the next edge at its dac_clkN pin,
# which leaves 909 - 500 - 30 = 379 ps. Its clock mux and buffer in front of
# the lane and its port buffer behind it take about 85 ps, so the lane gets
# about 290 ps from its dac_clk pin to its dac_data pins, which is an output
# delay of 909 - 30 - 290 = 589 ps. It is timed against the pin, so no
# reference register is named.
set_output_delay -clock dac_clk -max 589 [get_ports {dac_data* dac_valid}]
set_output_delay -clock dac_clk -min 0 [get_ports {dac_data* dac_valid}]

# Asynchronous inputs
# core_rst_n and dac_rst_n are raw ports that go straight into reset
# synchronizers. A bound of one cycle keeps their wires short.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n dac_rst_n}]
# Their synchronizers sample them at any time, so no hold check
set_false_path -hold -from [get_ports {core_rst_n dac_rst_n}]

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

# Crossings between core_clk and dac_clk
# Every path between the two clocks goes through the DAC FIFO: Gray
# pointers and the clear handshake into two-flop synchronizers, and the
# FIFO's storage into the DAC port register, read only after the write
# pointer has crossed. One cycle bounds the skew between the bits of a
# pointer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk]
# The read pointer and the handshake back to the write side, bounded alike
set_max_delay 909 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]
