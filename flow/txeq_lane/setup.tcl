# Lane partition settings

set design txeq_lane
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/spares.tcl

# Floorplan
set utilization 0.62
set growth 0.05
set aspect 2.0
set site asap7sc7p5t
set core_margin 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins on the north and south edges
set pin_layer M5
set north_pins {core_clk core_rst_n scan_en scan_in* scan_out* frm_* wt_* ctl_* lst_*}
set south_pins {dac_clk dac_rst_n dac_data* dac_valid}
set weight_pins {wt_*}

# Routing
set min_signal_layer M2
set max_signal_layer M5
set min_clock_layer M4

# Scan chains by clock, and the ports that enter a synchronizer
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {core_clk 7 dac_clk 1}
set raw_inputs {core_rst_n dac_rst_n}

# Placement
set place_density 0.66
set max_fanout 24

# Spare groups, about 2% of the routed standard-cell area, and the distance
# beyond which a row point gets a group of its own
set spare_groups 49
set spare_fill_distance 11.0
set spare_flop_clock tree
