# Top clock trees, early memory clocks and repair at both corners

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl

switch $::env(FLOW_STEP) {
  scan {
    # scan_clk to the clock muxes, timed in shift mode
    load_top_stage tree
    distribute_scan_clock
    check_placement
    report_top_timing scan
    save_stage scan
    exit
  }
  shift {
    repair_shift_hold scan cts placement
    exit
  }
  tree {}
  default {
    error "cts step must be tree, scan or shift"
  }
}

load_top_stage place

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and
# placement left some ports on cells or straight on the lanes' pins. Clock
# ports, which the buffering leaves out, get theirs by hand.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach port [get_ports $clock_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [get_nets -of_objects $port] \
    -buffer_name [get_full_name $port]_port_buffer -location $location]
  set_dont_touch $buffer
  dict set port_buffers [get_full_name $port] [get_full_name $buffer]
}
detailed_placement

# Memory clock pins off the tree
# The tree builder would put the memories on a tree of their own with the
# partitions, clocked well apart from the registers. They are hung on the
# register tree once it stands.
set memory_pins [memory_clock_pins]
set gated_pins 0
foreach pin $memory_pins {
  set iterm [odb_iterm $pin]
  set gate [driving_gate $iterm]
  if {$gate eq ""} {
    $iterm disconnect
    continue
  }
  lassign [$iterm getAvgXY] found x y
  $gate setLocation [expr {$x - 4 * $dbu}] $y
  incr gated_pins
}
puts "cts: [llength $memory_pins] memory clock pins taken off the tree, $gated_pins of them behind gates"

# Clock gates off the tree
# Every gate is hung once the trees stand. Each unit's gate moves to the
# middle of its registers and heads a tree of its own. The RTL's gate is the kit's smallest, which takes
# 144 ps at SS to drive a memory's clock pin, so every gate takes the
# strongest.
set gate_nets {}
foreach gate [clock_gates] {
  [$gate findITerm CLK] disconnect
  replace_cell [get_cells [$gate getName]] $clock_gate_cell
}
foreach gate [unit_gates] {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
}
detailed_placement
puts "cts: [llength [clock_gates]] clock gates taken off the tree, [llength $gate_nets] of them heading trees"

# Trees of core_clk and mon_clk
# The lanes' clock pins carry the insertion delay of their views, so the
# builder reaches them early by that much and the top's registers line up
# with the lanes' own.
set tree_nets {}
foreach port $tree_clock_ports {
  lappend tree_nets [get_full_name [clock_mux_output $port]]
}
# The leaves take 48 registers each. Left to itself the builder filled them
# to 45 to 47 on one placement of this release and to 25 to 27 on another
# that differed only by release 1.2's pin places, which gave 292 leaves in
# place of 177 and set every register 80 ps later.
clock_tree_synthesis -clk_nets [concat $tree_nets $gate_nets] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size 48 {*}[clock_tree_bounds $clock_max_skew $clock_sink_slew]
hold_spare_flops
set ::clock_tree_built 1

read_top_constraints
estimate_parasitics -placement

# DAC clocks
# Each DAC clock reaches only its lane's pin, and every picosecond in front
# of the pin counts against the lane's DAC ports. The port moves in front of
# the pin with its buffer, and the mux beside the pin takes the fastest Vt.
foreach lane_pin [get_pins u_lane*/dac_clk] {
  set port dac_clk[string index [get_full_name [$lane_pin instance]] end]
  lassign [[odb_iterm $lane_pin] getAvgXY] found x y
  place_pin -pin_name $port -layer $vertical_pin_layer -location [list [expr {double($x) / $dbu}] 0] \
    -force_to_die_boundary
  set port_buffer [$block findInst [dict get $port_buffers $port]]
  $port_buffer setLocation $x [expr {$y - 3 * $dbu}]
  set mux [get_cells -of_objects [get_pins -of_objects [clock_mux_output $port] -filter "direction == output"]]
  [$block findInst [get_full_name $mux]] setLocation [expr {$x - 2 * $dbu}] [expr {$y - 2 * $dbu}]
  regsub {_ASAP7_75t_\w+$} [get_property $mux ref_name] _ASAP7_75t_SL fast_mux
  replace_cell $mux $fast_mux
}

# The DAC ports' own buffers drive the converters' 10 fF, and the smallest
# buffer took 45 ps of the top's 89 ps there. Repair would leave them,
# because the ports meet their constraints with the lanes' spare time.
# Repair at placement, before the ports had buffers, can leave a buffer
# between the lane's pin and the port's buffer, which took 20 ps of the
# share in a clean build. Such buffers are taken out, and the net from the
# lane's pin to the port's buffer is kept from repair after.
proc bypass_buffers_before {inst} {
  set removed 0
  set input [$inst findITerm A]
  while 1 {
    set net [$input getNet]
    set driver_pin NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver_pin $iterm }
    }
    if {$driver_pin eq "NULL"} { break }
    set driver [$driver_pin getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { break }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      error "[$net getName] behind [$inst getName] has other loads"
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}
set bypassed 0
foreach port [get_ports {dac_data* dac_valid*}] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  replace_cell $driver $dac_port_buffer
  set driver_inst [$block findInst [get_full_name $driver]]
  incr bypassed [bypass_buffers_before $driver_inst]
  set_dont_touch $driver
  set_dont_touch [get_nets [[[$driver_inst findITerm A] getNet] getName]]
}
puts "cts: $bypassed buffers taken out between the lanes' DAC pins and the ports' buffers"
detailed_placement

# Lanes brought back to the register mean
trim_partitions core_clk $::env(LANE_SLOW_VIEW) $lane_balance
detailed_placement

# Unit gates on the register tree
hang_unit_gates core_clk [unit_gates] $memory_clock_buffer
detailed_placement

# Memories on the register tree
# The study of the hold cells that the offset saves sets it to 0.
if {[info exists ::env(MEMORY_CLOCK_OFFSET)]} {
  set memory_clock_offset $::env(MEMORY_CLOCK_OFFSET)
}
hang_memories_early core_clk $memory_pins $memory_clock_offset
detailed_placement

# Repair at both corners
# Repair keeps to the Vt mix of synthesis, as placement does. The mode
# ports are held by case analysis, and repair leaves a constant net alone,
# so their cases are lifted while repair_design buffers their nets, and
# the buffers are then kept from setup repair.
set_dont_use {*_ASAP7_75t_SL}
unset_case_analysis [get_ports $mode_ports]
estimate_parasitics -placement
repair_design
keep_port_trees $mode_ports
read_top_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_memory_offsets core_clk $memory_pins $flow_out/cts.offsets.rpt
report_top_timing cts
save_stage tree
