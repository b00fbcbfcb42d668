# Lane fill, extraction and hand-off views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/backend.tcl
source [file dirname [info script]]/../lib/views.tcl

set ::clock_tree_built 1
set rcx_rules $platform_dir/rcx_patterns.rules

switch $::env(FLOW_STEP) {
  fill {
    load_stage_corners eco

    # Fill
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement

    # The database and DEF are written before extraction, which drops
    # the router's patches.
    save_stage final
    save_def final

    # Extracted timing at both corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $flow_out/final.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $flow_out/final.spef
    }
    report_corner_timing final
    write_clock_arrivals $flow_out/final.clock.tsv
  }
  view {
    # One corner a session, since a view written with several corners
    # loaded takes the slow clock to output.
    set ::timing_views 1
    set role $::env(VIEW_ROLE)
    set corner [dict get {slow SS fast FF typical TT} $role]
    load_stage_corner final $corner
    read_spef $flow_out/final.spef
    keep_scan_hold_arcs
    write_timing_model -library_name ${design}_$role $flow_out/${design}_$role.lib
    if {$role eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
    }
  }
  default {
    error "finish step must be fill or view"
  }
}
