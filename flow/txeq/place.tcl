# Top placement

source [file dirname [info script]]/setup.tcl

switch $::env(FLOW_STEP) {
  global {
    load_stage swap
    global_placement -skip_io -density $place_density
    global_placement -timing_driven -routability_driven -density $place_density
    save_stage gplace
  }
  detail {
    load_stage stitch

    # Repair keeps to the Vt mix that synthesis chose, so that SLVT stays
    # under its 25% share of the cells.
    set_dont_use {*_ASAP7_75t_SL}

    # scan_en is held at 0 by the functional constraints, and repair leaves
    # a constant net alone. The case is lifted while the fanout limit gives
    # scan_en its buffer tree.
    estimate_parasitics -placement
    set_max_fanout $max_fanout [current_design]
    unset_case_analysis [get_ports $scan_enable]
    repair_design
    read_constraints
    repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
    repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

    # Spare groups
    insert_spares $spare_groups $spare_fill_distance $spare_flop_clock
    detailed_placement
    fix_spares
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    optimize_mirroring
    check_placement

    estimate_parasitics -placement
    report_stage_timing place
    save_stage place
    save_def place
  }
  default {
    error "place step must be global or detail"
  }
}
