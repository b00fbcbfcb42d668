# Metal-only trial on the routed lane: a spare inverter in front of the DAC
# port register nearest the core's south-east corner, wired and routed
# without touching a base layer

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/backend.tcl

set ::clock_tree_built 1
read_kit_lefs
read_db $::env(START_DB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DAC port register at the far corner
set corner_x [$core xMax]
set corner_y [$core yMin]
set target ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_dac_port.* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $corner_x) + abs($y - $corner_y)}]
  if {$target eq "" || $distance < $best} {
    set target $inst
    set best $distance
  }
}

# Nearest free spare inverter
lassign [centre $target] target_x target_y
set spare ""
foreach inst [spare_insts *_inv*] {
  lassign [centre $inst] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$spare eq "" || $distance < $spare_distance} {
    set spare $inst
    set spare_distance $distance
  }
}
puts [format "spare trial: %s in front of %s/D, %.1f um apart" [$spare getName] [$target getName] \
  [expr {double($spare_distance) / $dbu}]]

# Rewire: D's net feeds the inverter, whose output becomes D
set data_pin [$target findITerm D]
set data_net [$data_pin getNet]
set input_pin [$spare findITerm A]
set tie_net [$input_pin getNet]
set output_net [odb::dbNet_create $block eco_trial_[$target getName]]
foreach net [list $data_net $tie_net] {
  $net setDoNotTouch 0
}
$spare setDoNotTouch 0
$input_pin disconnect
$data_pin disconnect
$input_pin connect $data_net
$data_pin connect $output_net
[$spare findITerm Y] connect $output_net
$tie_net setDoNotTouch 1

# Touched nets lose their wires and are routed again
set rerouted 0
foreach net [list $data_net $tie_net $output_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route
detailed_route -output_drc $flow_out/route.drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
puts "spare trial: $rerouted nets routed again"

check_placement
write_db $flow_out/final.odb
write_def $flow_out/final.def
