# txeq_lane, scan shift mode (times in ps, loads in fF)

# Clock
# The top's clock muxes pass scan_clk to both clock pins of the lane, so it
# is one clock on two trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk dac_clk}]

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
# scan_en is 1 while the chains shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports {frm_* wt_rdata* wt_page ctl_* core_rst_n dac_rst_n scan_in*}]
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports {core_clk dac_clk}]
}
set_load 8 [get_ports {wt_raddr* wt_ren wt_page_act lst_* scan_out*}]
set_load 4 [get_ports {dac_data* dac_valid}]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan ports
# The tester's scan_in and scan_out are timed at 40% of the period each, so
# a chain end may sit anywhere on its edge of the lane.
set_input_delay {*}$shift -max 4000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Functional ports
# They reach only the D pins that scan_en deselects, and the registers that
# drive the outputs shift. They keep the same loose budget as the scan ports.
# The weight memory is clocked by scan_clk too and still takes 120 ps or
# more to change its read data, as in functional mode.
set_input_delay {*}$shift -max 4000 [get_ports {frm_* wt_rdata* wt_page ctl_*}]
set_input_delay {*}$shift -min 0 [get_ports {frm_* wt_page ctl_*}]
set_input_delay {*}$shift -min 120 [get_ports wt_rdata*]
set_output_delay {*}$shift -max 4000 [get_ports {wt_raddr* wt_ren wt_page_act lst_* dac_data* dac_valid}]
set_output_delay {*}$shift -min 0 [get_ports {wt_raddr* wt_ren wt_page_act lst_* dac_data* dac_valid}]

# Asynchronous inputs
# The resets go straight into synchronizers and are held by the tester, so
# they are bounded to one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n dac_rst_n}]
# Their synchronizers sample them at any time, so no hold check
set_false_path -hold -from [get_ports {core_rst_n dac_rst_n}]

# Crossing first stages
# In this mode the DAC FIFO's synchronizers and the DAC port's data register
# are scan_clk paths from one tree to the other, with about 500 ps of
# insertion on the core tree against 150 ps on the DAC tree, so their
# functional D inputs would miss hold at the fast corner by some 300 ps.
# scan_en is 1 here and deselects D on every scan flop, so no hold check is
# made there and no delay cells are spent on it. SI, which does shift, keeps
# its check. The scan shift simulation (make scansim) shifts a pattern through
# every chain with scan_en at 1 and finds every flop taking SI, never D.
set_false_path -hold -to [get_pins {u_dac_fifo.u_sync_*.first*/D u_dac_port.dac_data*/D}]
