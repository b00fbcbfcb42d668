# Corners and stage loading after placement

# Bounds on the clock tree beyond OpenROAD's options come from the layout
# tool's hooks, where it has them.
proc clock_tree_bounds {skew sink_slew} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Kit Liberty of one corner (SS, FF or TT) in every Vt
proc corner_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  return $files
}

proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Slow and fast corners in one session, for repair
proc load_stage_corners {stage} {
  read_kit_lefs
  define_corners slow fast
  foreach {name corner} {slow SS fast FF} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $name $file
    }
  }
  read_db [stage_db $stage]
  read_constraints
  set_flow_dont_use
}

# One corner alone, as the timing views need
proc load_stage_corner {stage corner} {
  read_kit_lefs
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db [stage_db $stage]
  read_constraints
}

# Setup at the slow corner and hold at the fast one
proc report_corner_timing {stage} {
  global flow_out
  set report $flow_out/$stage.timing.rpt
  report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
  report_design_area >> $report
  puts [format "%s: setup %.1f ps, hold %.1f ps, tns %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Early and late clock arrival at each register clock pin of a clock, at
# one corner, as {pin early late}
proc clock_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [list [get_full_name $pin] $early $late]
    }
  }
  return $arrivals
}

proc mean_arrival {clock corner} {
  set sum 0.0
  set arrivals [clock_arrivals $clock $corner]
  foreach arrival $arrivals {
    lassign $arrival pin early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# Register clock arrivals by clock and corner, for the insertion and skew check
proc write_clock_arrivals {file} {
  set out [open $file w]
  puts $out "clock\tcorner\tpin\tearly_ps\tlate_ps"
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      foreach arrival [clock_arrivals $clock $corner] {
        puts $out [join [concat [get_name $clock] $corner $arrival] \t]
      }
    }
  }
  close $out
}

# Hold in shift mode. Only this mode's constraints time scan_in and the
# scan outputs against the core tree's mean arrival, so it gets a session
# of its own (SDC_FILE is the shift constraints) after each functional
# repair. On global routes the new buffers are routed incrementally.
# Ports in tree_timed_ports get no delay cells, because their hold is
# set by the clock tree.
proc repair_shift_hold {from to parasitics {tree_timed_ports {}}} {
  set ::clock_tree_built 1
  load_stage_corners $from
  set_dont_use {*_ASAP7_75t_SL}
  if {[llength $tree_timed_ports] > 0} {
    set_false_path -hold -to [get_ports $tree_timed_ports]
  }
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  estimate_parasitics -$parasitics
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
  report_corner_timing $to.shift
  save_stage $to
}
