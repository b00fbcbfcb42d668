# Top global and detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl

switch $::env(FLOW_STEP) {
  global {
    load_top_stage cts

    # Routes
    # Signals take M2 to M7 and leave M8 and M9 to the supply mesh.
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
    global_route -congestion_report_file $flow_out/groute.congestion.rpt
    estimate_parasitics -global_routing
    report_top_timing groute.before

    # Repair on the routes, which are then mended where cells changed
    set_dont_use {*_ASAP7_75t_SL}
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $flow_out/groute.congestion.rpt

    estimate_parasitics -global_routing
    report_top_timing groute
    save_stage global
  }
  shift {
    repair_shift_hold global groute global_routing
  }
  detail {
    load_top_stage groute
    detailed_route -output_drc $flow_out/route.drc.rpt -verbose 1
    save_stage route
  }
  default {
    error "route step must be global, shift or detail"
  }
}
