# Top outline, partitions, memories, pins and taps

source [file dirname [info script]]/setup.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Partitions, XI to YQ by instance number
set lanes [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> first
  regexp {(\d+)$} [$b getName] -> second
  expr {$first - $second}
}}} [instances_of txeq_lane]]
if {[llength $lanes] != 4} {
  error "floorplan: [llength $lanes] lane partitions"
}

# Memories
# Each weight memory belongs to the lane whose wt_raddr it reads, or else
# to the lane of its instance number.
set weight_memory {}
foreach memory [instances_of fakeregfile_32x46] {
  set index 0
  foreach lane $lanes {
    if {[net_of $memory {raddr_in[0]}] eq [net_of $lane {wt_raddr[0]}]
        || [string match *weight_ram${index}* [$memory getName]]} {
      dict set weight_memory [$lane getName] $memory
    }
    incr index
  }
}
if {[dict size $weight_memory] != 4} {
  error "floorplan: [dict size $weight_memory] weight memories found at lanes' wt_raddr"
}
foreach memory [instances_of fakeram_256x64] {
  if {[string match *ref* [$memory getName]]} {
    set reference_memory $memory
  } elseif {[string match *loop* [$memory getName]]} {
    set loopback_memory $memory
  }
}
set accumulator_memory [lindex [instances_of fakeregfile_128x64] 0]

# Outline
# The north band grows until the top's own cells, as scan flops, fit at
# top_utilization in the rows that the partitions and memories leave.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_pitch [snap_up [expr {$lane_width + $channel}] $lane_step_x]
set lane_x [snap_up [expr {$core_margin + $west_column}] $lane_step_x]
set lane_y [snap_up [expr {$core_margin + $south_strip}] $lane_step_y]
set east_x [expr {$lane_x + 3 * $lane_pitch + $lane_width}]
set die_width [snap_up [expr {$east_x + $east_column + $core_margin}] $lane_step_x]

proc memory_width {memory} {
  return [microns [[$memory getMaster] getWidth]]
}
proc memory_height {memory} {
  return [microns [[$memory getMaster] getHeight]]
}

set blocked 0.0
foreach memory [concat [dict values $weight_memory] $reference_memory $loopback_memory $accumulator_memory] {
  set blocked [expr {$blocked + ([memory_width $memory] + 2 * $macro_halo_x) * ([memory_height $memory] + 2 * $macro_halo_y)}]
}
# Rows beside the column memories are too short for taps, so they count as blocked
set blocked [expr {$blocked + $west_column * [memory_height $reference_memory]}]
set blocked [expr {$blocked + $east_column * ([memory_height $loopback_memory] + [memory_height $accumulator_memory])}]
set blocked [expr {$blocked + 4 * ($lane_width + 2 * $macro_halo_x) * ($lane_height + 2 * $macro_halo_y)}]
set blocked [expr {$blocked + 3 * ($lane_pitch - $lane_width) * $lane_height}]

while 1 {
  set die_height [snap_up [expr {$lane_y + $lane_height + $north_band + $core_margin}] $lane_step_y]
  set free [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $blocked}]
  if {$cell_area <= $top_utilization * $free} {
    break
  }
  set north_band [expr {$north_band + 2.0}]
}
puts [format "top cells %.1f um2 with scan flops, die %.3f x %.3f um, north band %.1f um, %.0f%% of free rows" \
  $cell_area $die_width $die_height $north_band [expr {100 * $cell_area / $free}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Partitions in a row along the south edge
set index 0
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -orientation R0 -exact \
    -location [list [expr {$lane_x + $index * $lane_pitch}] $lane_y]
  incr index
}

# Weight memories above their lanes' wt_* pins, which sit mid-edge
# Memories stand on the lanes' 2.16 um grid in y, because their M4 pins are
# only 24 nm tall and the router reaches none that lies off its tracks.
set site_width 0.054
foreach lane $lanes {
  set memory [dict get $weight_memory [$lane getName]]
  set box [$lane getBBox]
  set x [snap_up [expr {([microns [$box xMin]] + [microns [$box xMax]] - [memory_width $memory]) / 2}] $site_width]
  set y [snap_up [expr {[microns [$box yMax]] + 2 * $macro_halo_y}] $lane_step_y]
  place_macro -macro_name [$memory getName] -orientation R0 -exact -location [list $x $y]
}

# Column memories flush with the core edge, pins toward the partitions
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set y [snap_up [expr {$lane_y + ($lane_height - [memory_height $reference_memory]) / 2}] $lane_step_y]
place_macro -macro_name [$reference_memory getName] -orientation MY -exact -location [list $core_margin $y]

set x [expr {$core_right - [memory_width $loopback_memory]}]
set y [snap_up [expr {$lane_y + $lane_height - [memory_height $loopback_memory]}] $lane_step_y]
place_macro -macro_name [$loopback_memory getName] -orientation R0 -exact -location [list $x $y]

set x [expr {$core_right - [memory_width $accumulator_memory]}]
place_macro -macro_name [$accumulator_memory getName] -orientation R0 -exact -location [list $x $lane_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps
# Row pieces narrower than min_row_width would get no tap, so they are
# dropped, which leaves the channels between partitions plain.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

# Pins
# Every signal pin stands where release 1.2 put it (flow/txeq/pins.tsv):
# each lane's DAC port on the south edge in front of its partition, the
# clock, reset, sample and status pins on the west edge and the loopback
# pins on the east. A chip that takes a new release keeps its routing to
# the block.
set pin_file [file dirname [info script]]/pins.tsv
set placed {}
foreach line [split [string trim [read [open $pin_file]]] "\n"] {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
set ports {}
foreach port [get_ports *] {
  if {[[$block findBTerm [get_full_name $port]] getSigType] ni {POWER GROUND}} {
    lappend ports [get_full_name $port]
  }
}
set unlisted [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
if {[llength $unlisted] > 0 || [llength $placed] != [llength $ports]} {
  error "floorplan: pins.tsv leaves out [llength $unlisted] ports ([lrange $unlisted 0 4]) or names others"
}

# Power grid
source [file dirname [info script]]/pdn.tcl

save_stage floorplan
