# Top settings

set design txeq
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/spares.tcl

# Kit memories and the lane's abstract
set memory_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
foreach master $memory_masters {
  lappend extra_lefs $platform_dir/lef/$master.lef
  lappend extra_libs $platform_dir/lib/NLDM/$master.lib
}
lappend extra_lefs $::env(LANE_ABSTRACT).lef
lappend extra_libs $::env(LANE_ABSTRACT)_slow.lib

# Floorplan
set site asap7sc7p5t
set core_margin 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set channel 5.0
set south_strip 3.0
set west_column 22.0
set east_column 22.0
set north_band 20.0
set top_utilization 0.55
set macro_halo_x 2.0
set macro_halo_y 1.0
set min_row_width 14.0

# Lanes land on the M5 track pitch and the row height in both kits' grids
set lane_step_x 0.432
set lane_step_y 2.16

# Pins, placed from flow/txeq/pins.tsv; the DAC clocks move in front of
# their lanes' pins on the vertical layer at the tree stage
set vertical_pin_layer M5

# Scan chains of the top's own flops, on scan_in and scan_out 32 to 39
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set first_chain 32
set scan_domains {core_clk 7 mon_clk 1}
set raw_inputs {core_rst_n mon_rst_n dac_rst_n0 dac_rst_n1 dac_rst_n2 dac_rst_n3}

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Placement
set place_density 0.62
set max_fanout 24

# Clock trees
set clock_ports {core_clk dac_clk* mon_clk scan_clk}
set mode_ports {scan_mode scan_clk}
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set dac_port_buffer BUFx12f_ASAP7_75t_SL
set tree_clock_ports {core_clk mon_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_sink_slew 60
set memory_clock_offset 60
set memory_clock_buffer BUFx8_ASAP7_75t_L
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set clock_trim_buffer BUFx4_ASAP7_75t_L
set lane_balance 12
set scan_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_branch_buffer BUFx2_ASAP7_75t_L

# Repair after the tree
# The margin covers the step from estimated to extracted wires. The
# memories' own 50 ps of hold is in their views. At 10 ps the first layout
# with spares took 7,988 hold cells (7.71% of the top's area, 7,106 of them
# on scan inputs); at 7 ps a trial took 6,942 and still ended at +10.9 ps
# of hold at FF.
set hold_margin 7
# Setup repair aims 20 ps past the limit, the release's own aim at
# sign-off, because the first build of the merged RTL with spares ended
# its route at 13.1 ps on the gradient's multipliers.
set setup_margin 20
# Extra margin on the paths from the scan_in ports into the lanes' chain
# heads in shift mode. The lane's models carry these hold arcs
# (flow/lib/views.tcl); on the release 1.2 candidate, flat timing read
# lane 0's scan_in[7] 5.5 ps better than its model did.
set lane_scan_hold_margin 20

# Spare groups, about 2% of the routed standard-cell area, and the distance
# beyond which a row point gets a group of its own
set spare_groups 89
set spare_fill_distance 15.0
# The spare flops' clock pins are tied, and a fix joins one to its nearest
# leaf. As sinks of the core tree they made the builder spread its leaves
# (271 leaf buffers against 175) and set every register 90 ps later, which
# took scan_clk to 631 ps at SS in shift mode.
set spare_flop_clock tie
