# Kit views, stage databases and reports shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set flow_out $::env(FLOW_OUT)
file mkdir $flow_out

# Four threads, so that runs can share the machine
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Kit views at the slow corner, and those of the level's macros
set extra_lefs {}
set extra_libs {}

proc read_kit {} {
  global platform_dir extra_lefs extra_libs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# The optimizer keeps off the thin cells, which crowd M1 pins, and off
# the scan flops, which only the scan step places.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Wire values
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets will run on M5, whose resistance is a third of the platform's clock estimate
  set_wire_rc -clock -layer M5
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_flow_rc
}

proc stage_db {stage} {
  global flow_out
  return $flow_out/$stage.odb
}

proc load_stage {stage} {
  read_kit
  read_db [stage_db $stage]
  read_constraints
  set_flow_dont_use
}

proc save_stage {stage} {
  write_db [stage_db $stage]
}

# Setup paths at the slow corner
proc report_stage_timing {stage} {
  global flow_out
  set report $flow_out/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report
  puts [format "%s: worst slack %.1f ps" $stage [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

proc save_def {stage} {
  global flow_out
  write_def $flow_out/$stage.def
}
