# Lane clock tree and its repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/backend.tcl

switch $::env(FLOW_STEP) {
  tree {
    set ::clock_tree_built 0
    load_stage_corners place
    set_dont_use {*_ASAP7_75t_SL}

    # Port buffers
    # Sign-off wants a buffer at every port that switches. scan_en, held
    # by case analysis, already has the tree that placement gave it.
    buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
    detailed_placement

    # Clock tree
    # Sign-off holds clock pins to 60 ps at the typical corner, and the
    # tree is built for the slow one, so 60 ps there leaves room.
    set clock_root_buffer BUFx12f_ASAP7_75t_L
    set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set clock_sink_slew 60
    set clock_max_skew 40
    estimate_parasitics -placement
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
      {*}[clock_tree_bounds $clock_max_skew $clock_sink_slew]
    detailed_placement
    hold_spare_flops

    # Port budgets follow the tree's mean arrival
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement

    # DAC tree delay
    # In shift mode scan_clk drives both trees, and the DAC outputs are
    # timed against the core tree's mean arrival, about 70 ps later at the
    # fast corner. Delay cells on the outputs would cost nearly three times
    # as much at the slow corner, more than the 290 ps functional budget
    # leaves. Buffers at the root of the DAC tree cost less than twice as
    # much, so the tree is delayed until it is within 15 ps of the core
    # tree at the fast corner, which leaves about 10 ps of slack in either
    # mode.
    set dac_root [get_nets -of_objects [get_ports dac_clk]]
    for {set count 0} {$count < 12} {incr count} {
      set gap [expr {[mean_arrival [get_clocks core_clk] fast] - [mean_arrival [get_clocks dac_clk] fast]}]
      puts [format "DAC tree %.1f ps before the core tree at the fast corner" $gap]
      if {$gap <= 15} {
        break
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $dac_root \
        -buffer_name dac_tree_delay -net_name dac_tree_delay
      detailed_placement
      estimate_parasitics -placement
    }

    # Repair at both corners
    # scan_en is freed so that the chains' SI paths get their hold repair
    # on the trees that shift mode uses too.
    unset_case_analysis [get_ports $scan_enable]
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 10
    detailed_placement
    check_placement
    save_stage tree
  }
  shift {
    repair_shift_hold tree cts placement {dac_data* dac_valid}
  }
  default {
    error "cts step must be tree or shift"
  }
}
