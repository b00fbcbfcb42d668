# A copy of the routed lane with setup and hold misses that the ECO stage must mend

source [file dirname [info script]]/../../../flow/txeq_lane/setup.tcl
source [file dirname [info script]]/../../../flow/lib/backend.tcl

set ::clock_tree_built 1
load_stage_corners route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FAULT_DIR)/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FAULT_DIR)/route.spef
}

# Each cell is swapped for its twin of another Vt, whose footprint is the
# same, so every wire still meets its pins.
proc swap_vt {paths from to} {
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0} {
        continue
      }
      set master [get_property $cell ref_name]
      set twin [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
      if {$twin ne $master && [llength [get_lib_cells -quiet */$twin]] > 0} {
        replace_cell $cell $twin
        incr swapped
      }
    }
  }
  return $swapped
}

# Slower cells on the worst setup paths, faster ones on the worst hold paths
set setup_paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -sort_by_slack]
puts "planted: [swap_vt $setup_paths L R] cells to RVT on 20 setup paths"
set hold_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -sort_by_slack]
puts "planted: [swap_vt $hold_paths R SL] RVT cells and [swap_vt $hold_paths L SL] LVT cells to SLVT on 200 hold paths"

# Later capture clocks on the worst hold paths, whose leaf buffers move
# from LVT to RVT
set leaves {}
foreach path [lrange $hold_paths 0 19] {
  set capture [get_cells -of_objects [get_property $path endpoint]]
  set clock_net [get_nets -of_objects [get_pins -of_objects $capture -filter "is_clock"]]
  set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {[string match *_ASAP7_75t_L $master] && [lsearch $leaves [get_full_name $driver]] < 0} {
    replace_cell $driver [regsub {_L$} $master _R]
    lappend leaves [get_full_name $driver]
  }
}
puts "planted: [llength $leaves] clock leaf buffers to RVT"
write_db $::env(FAULT_DIR)/route.odb
