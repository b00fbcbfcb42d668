# Lane outline, pins and taps

source [file dirname [info script]]/setup.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_flow_dont_use

# Outline
# The core is sized from the netlist as it will be once every flop is a
# scan flop, with room for the clock tree and repair on top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_object ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

# Taps take one site in every row end and every tap_distance along a row
set tap_master_object [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_object getWidth]) * [$tap_master_object getHeight] / $dbu / $dbu}]
set core_area [expr {$cell_area * (1 + $growth) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set rows [expr {int(ceil($aspect * $core_width / $row_height))}]
set taps_per_row [expr {2 + $core_width / $tap_distance}]
set core_area [expr {$core_area + $rows * $taps_per_row * $tap_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]

set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($aspect * $sites * $site_width / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cell area %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Pins
# The weight pins sit in the middle half of the north edge, under the
# weight memory that the top places there.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
set weight_names [port_names $weight_pins]
set other_north_names {}
foreach name [port_names $north_pins] {
  if {$name ni $weight_names} {
    lappend other_north_names $name
  }
}
set weight_begin [expr {$die_width / 4}]
set weight_end [expr {3 * $die_width / 4}]
set_io_pin_constraint -pin_names $weight_names -region top:$weight_begin-$weight_end
set_io_pin_constraint -pin_names $other_north_names -region top:*
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 1.0

# Power grid
source [file dirname [info script]]/pdn.tcl

save_stage floorplan
