# Lane routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/backend.tcl

set ::clock_tree_built 1

switch $::env(FLOW_STEP) {
  global {
    load_stage_corners cts
    set_dont_use {*_ASAP7_75t_SL}

    # Global route
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
    global_route -verbose -congestion_report_file $flow_out/groute.congestion.rpt
    estimate_parasitics -global_routing
    report_corner_timing groute.before

    # Repair on the routes
    # scan_en is freed for the chains' hold, as after the clock tree
    global_route -start_incremental
    unset_case_analysis [get_ports $scan_enable]
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 10
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $flow_out/groute.congestion.rpt

    read_constraints
    estimate_parasitics -global_routing
    report_corner_timing global
    save_stage global
  }
  shift {
    repair_shift_hold global groute global_routing {dac_data* dac_valid}
  }
  detail {
    load_stage_corners groute
    detailed_route -output_drc $flow_out/route.drc.rpt \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
    save_stage route
  }
  default {
    error "route step must be global, shift or detail"
  }
}
