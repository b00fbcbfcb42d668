# Corners, clock tree queries and reports of the top after placement

# Bounds on the clock tree beyond OpenROAD's options come from the layout
# tool's hooks, where it has them.
proc clock_tree_bounds {skew sink_slew} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Both corners
# The memories ship only a typical view, so it stands at both corners. The
# lane brings one view a corner, each written in a session of its own.
proc read_top_corners {} {
  global platform_dir extra_lefs memory_masters
  define_corners slow fast
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  foreach {corner kit_corner lane_view} [list slow SS $::env(LANE_SLOW_VIEW) fast FF $::env(LANE_FAST_VIEW)] {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach master $memory_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
    read_liberty -corner $corner $lane_view
  }
}

proc set_top_rc {} {
  set_flow_rc
  # M8 and M9 carry no resistance in the platform's values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

source [file dirname [info script]]/shift_gates.tcl

proc read_top_constraints {} {
  read_sdc $::env(SDC_FILE)
  open_gates_in_shift $::env(SDC_FILE)
  set_top_rc
}

# Every stage after the tree reads the constraints with it built
proc load_top_stage {stage} {
  global min_signal_layer max_signal_layer min_clock_layer
  read_top_corners
  read_db [stage_db $stage]
  set ::clock_tree_built [expr {$stage ne "place"}]
  read_top_constraints
  set_flow_dont_use
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

# Memories and their clock pins
proc memory_instances {} {
  global memory_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memory_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [memory_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc odb_iterm {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# Clock arrival at a pin in ps, late and rising, at one corner
proc clock_arrival {pin corner {clock *}} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set times {}
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> name early late]
        && [string match $clock $name]} {
      lappend times $late
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

# Top registers of a clock, without memories and partitions
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean, least and greatest clock arrival of a set of pins
proc arrival_spread {pins corner} {
  set values {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend values $time
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Slow-corner setup and fast-corner hold, with a line for the log
proc report_top_timing {stage} {
  global flow_out
  set report $flow_out/$stage.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report
  puts [format "%s: setup slack %.1f ps, hold slack %.1f ps, setup TNS %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Nets of a clock's tree, each with its driver's pin and location
proc clock_tree_drivers {clock corner} {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} {
        continue
      }
      set time [clock_arrival $pin $corner $clock]
      if {$time eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend drivers [list [$iterm getNet] $time $x $y]
    }
  }
  return $drivers
}

# Tree nets behind a clock's mux, through buffers and inverters alone, so
# never ahead of the mux, which would lose scan_clk, nor behind a gate, nor
# a tap's long wire
proc mux_tree_drivers {port corner} {
  set output [clock_mux_output $port]
  buffered_loads $output passed 0
  set nets [dict create [get_full_name $output] 1]
  foreach cell $passed {
    if {![string match *_tap_buffer [get_full_name $cell]]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] 1
    }
  }
  set drivers {}
  foreach driver [clock_tree_drivers $port $corner] {
    if {[dict exists $nets [[lindex $driver 0] getName]]} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Clock gates
# The RTL gates the memories' idle clocks and the adaptation's units, each
# through an integrated clock gate. A gate whose output reaches a memory
# clock pin stands in for that pin's clock buffer. Any other gate heads a
# tree of its own.
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc driving_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

proc unit_gates {} {
  global memory_masters
  set gates {}
  foreach gate [clock_gates] {
    set memory 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $memory_masters} {
        set memory 1
      }
    }
    if {!$memory} {
      lappend gates $gate
    }
  }
  return $gates
}

# A clock input hung on the tree
# The delay behind the input, to the pins that it clocks, is measured once
# from the nearest tree net. The sixteen tree nets that would then land the
# pins nearest the target, with 0.1 ps for each um of wire to them, are
# tried, and the one that brings the pins' mean closest to the target,
# never more than 8 ps late, is kept. Where none is early enough, the
# closest is kept and reported. With a tap cell, the input is fed by a
# buffer of that cell beside the tree net's driver, so that the tree net
# sees one small pin and the tap drives the long wire. Without it, that
# wire slowed a tree buffer's other loads by up to 120 ps.
proc hang_clock_input {name input pins target drivers {tap_cell ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$input getAvgXY] found x y
  set feed $input
  if {$tap_cell ne ""} {
    set tap [odb::dbInst_create $block [$db findMaster $tap_cell] ${name}_tap_buffer]
    set tap_net [odb::dbNet_create $block ${name}_tap]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $input connect $tap_net
    $tap setPlacementStatus PLACED
    global_connect
    set feed [$tap findITerm A]
  }

  set nearest ""
  foreach driver $drivers {
    lassign $driver net time driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  hang_try $feed $nearest
  set behind [expr {[lindex [arrival_spread $pins slow] 0] - [lindex $nearest 1]}]
  $feed disconnect

  set candidates {}
  foreach driver $drivers {
    lassign $driver net time driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    lappend candidates [list $driver [expr {abs($time + $behind + 0.1 * $distance - $target)}]]
  }
  set best ""
  set closest ""
  foreach candidate [lrange [lsort -real -increasing -index 1 $candidates] 0 15] {
    hang_try $feed [lindex $candidate 0]
    set time [lindex [arrival_spread $pins slow] 0]
    $feed disconnect
    if {$time <= $target + 8 && ($best eq "" || abs($time - $target) < abs($best_time - $target))} {
      set best [lindex $candidate 0]
      set best_time $time
    }
    if {$closest eq "" || abs($time - $target) < abs($closest_time - $target)} {
      set closest [lindex $candidate 0]
      set closest_time $time
    }
  }
  if {$best eq ""} {
    set best $closest
    set best_time $closest_time
    puts [format "cts: %s lands %.1f ps late, no tree net is early enough" $name [expr {$best_time - $target}]]
  }
  hang_try $feed $best
  if {$tap_cell ne ""} {
    set_dont_touch [get_cells [$tap getName]]
  }
  puts [format "cts: %s from %s at %.1f ps for %.1f ps" $name [[lindex $best 0] getName] $best_time $target]
}

proc hang_try {feed driver} {
  lassign $driver net time driver_x driver_y
  set inst [$feed getInst]
  if {[string match *_tap_buffer [$inst getName]]} {
    $inst setLocation $driver_x $driver_y
  }
  $feed connect $net
  estimate_parasitics -placement
}

# Registers behind a gate, through its tree
proc gate_registers {gate} {
  set pins {}
  foreach pin [buffered_loads [get_nets [[[$gate findITerm GCLK] getNet] getName]]] {
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Every n-th pin, for a mean over a large tree
proc sample_pins {pins count} {
  set step [expr {max(1, [llength $pins] / $count)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  return $sample
}

# Each gate's registers come to the mean of the registers that no gate
# holds, so the gate and its own tree take the place of the tree's lower
# levels.
proc hang_unit_gates {clock gates tap_cell} {
  set gated {}
  foreach gate $gates {
    dict set gated [$gate getName] [gate_registers $gate]
  }
  set held [dict create]
  dict for {name pins} $gated {
    foreach pin $pins {
      dict set held [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [register_clock_pins $clock] {
    if {![dict exists $held [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set target [lindex [arrival_spread $free slow] 0]
  set drivers [mux_tree_drivers $clock slow]
  foreach gate $gates {
    set pins [sample_pins [dict get $gated [$gate getName]] 100]
    hang_clock_input [$gate getName] [$gate findITerm CLK] $pins $target $drivers $tap_cell
    set_dont_touch [get_cells [$gate getName]]
  }
  estimate_parasitics -placement
}

# Memories clocked early
# Each memory gets a clock buffer of its own beside its clock pins, because
# the pins load a tree net with 25 fF each at the end of a long wire. A
# pin behind a clock gate takes the gate in place of the buffer. The
# buffer's or gate's input is hung to bring the pins to the register mean
# less the offset. Repair keeps off the buffers and gates.
proc hang_memories_early {clock pins offset} {
  global memory_clock_buffer
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [arrival_spread [register_clock_pins $clock] slow]
  set target [expr {[lindex $registers 0] - $offset}]
  set drivers [mux_tree_drivers $clock slow]

  set by_memory {}
  foreach pin $pins {
    dict lappend by_memory [get_full_name [$pin instance]] $pin
  }
  dict for {name memory_pins} $by_memory {
    set direct {}
    foreach pin $memory_pins {
      set gate [driving_gate [odb_iterm $pin]]
      if {$gate eq ""} {
        lappend direct $pin
        continue
      }
      hang_clock_input [$gate getName] [$gate findITerm CLK] [list $pin] $target $drivers $memory_clock_buffer
      set_dont_touch [get_cells [$gate getName]]
    }
    if {[llength $direct] == 0} {
      continue
    }
    lassign [[odb_iterm [lindex $direct 0]] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] ${name}_clock_buffer]
    $buffer setLocation [expr {$x - 4 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    set memory_net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm Y] connect $memory_net
    foreach pin $direct {
      [odb_iterm $pin] connect $memory_net
    }
    global_connect
    hang_clock_input $name [$buffer findITerm A] [list [lindex $direct 0]] $target $drivers $memory_clock_buffer
    set_dont_touch [get_cells [$buffer getName]]
  }
  estimate_parasitics -placement
}

# Offset of every memory clock pin from the register mean, at both corners
proc report_memory_offsets {clock pins report} {
  set channel [open $report w]
  foreach corner {slow fast} {
    lassign [arrival_spread [register_clock_pins $clock] $corner] mean least greatest count
    puts $channel [format "%s: %d registers, mean %.1f ps, from %.1f to %.1f ps" \
      $corner $count $mean $least $greatest]
    foreach pin $pins {
      set time [clock_arrival $pin $corner $clock]
      puts $channel [format "  %-40s %8.1f ps  offset %7.1f ps" [get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
  close $channel
}

# A laid-out top for the reports: DB_FILE, with SPEF_FILE where the
# wires are extracted and estimates from the routes or cells otherwise
proc load_top_layout {} {
  global min_signal_layer max_signal_layer min_clock_layer
  read_top_corners
  read_db $::env(DB_FILE)
  set ::clock_tree_built 1
  read_top_constraints
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
}

# Insertion delay of a partition's clock pin, as its view for a corner
# gives it: the latest register (max) or the earliest (min). The view's
# table is read at 20 ps of slew at the pin, about what the top's tree
# leaves there.
proc view_insertion {view pin {type max}} {
  set text [read [open $view]]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  if {![regexp [string map [list TYPE $type] $pattern] $body -> template values]} {
    error "$view has no ${type}_clock_tree_path on $pin"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set table [string range $text [string first "lu_table_template($template)" $text] end]
  regexp {index_1\("([^"]+)"\)} $table -> index
  set index [split $index ,]
  set slew 20.0
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The net behind the clock mux that a clock port feeds, past the port's
# buffer
proc clock_mux_output {port} {
  set net [get_nets -of_objects [get_ports $port]]
  while 1 {
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    set cell [get_cells -of_objects $load]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return $net
    }
  }
}

# Pins that a net reaches through buffers, inverters and, unless told
# otherwise, clock gates entered at their clock pin, and the cells on the way
proc buffered_loads {net {passed_name ""} {through_gates 1}} {
  if {$passed_name ne ""} {
    upvar $passed_name passed
  }
  set passed {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master]
          || ($through_gates && [string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
        lappend passed $cell
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
    set nets $next
  }
  return $loads
}

proc port_loads {port} {
  return [buffered_loads [get_nets -of_objects [get_ports $port]]]
}

# Partitions brought back to the register mean
# The tree builder can leave a lane's pin early of the others, since it
# weighs the lanes' insertion delay as one sink among thousands. Buffers in
# front of such a pin bring the lane's registers, at the pin's arrival plus
# the view's insertion delay, to within tolerance of the top's mean.
proc trim_partitions {clock view tolerance} {
  global clock_trim_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [lindex [arrival_spread [register_clock_pins $clock] slow] 0]
  foreach pin [get_pins -quiet u_lane*/*clk] {
    set time [clock_arrival $pin slow $clock]
    if {$time eq ""} {
      continue
    }
    set inside [view_insertion $view [get_property $pin lib_pin_name]]
    lassign [[odb_iterm $pin] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
    set trims 0
    while {$mean - ($time + $inside) > $tolerance && $trims < 6} {
      set trim [insert_buffer -buffer_cell $clock_trim_buffer -load_pins $pin \
        -buffer_name [get_full_name [$pin instance]]_clock_trim -location $location]
      set_dont_touch $trim
      incr trims
      estimate_parasitics -placement
      set time [clock_arrival $pin slow $clock]
    }
    puts [format "cts: %s at %.1f ps with %d trim buffers, mean %.1f ps" [get_full_name $pin] \
      [expr {$time + $inside}] $trims $mean]
  }
}

# Hold in shift mode
# Only the shift constraints time the inputs against the trees in shift
# mode, so each functional repair is followed by a session of its own, with
# SDC_FILE naming the shift constraints. Paths that start at registers are
# left out. Sign-off found them met on the extracted layout, while the
# estimates here put some far short, and padding a lane's scan_out broke
# that port's functional bound. On global routes the new buffers are routed
# incrementally. The scan inputs, which run into the lanes' chain heads,
# then get the lane margin on top, because flat timing reads a lane's own
# path from its scan input several ps shorter than its view does.
proc repair_shift_hold {from to parasitics} {
  global hold_margin lane_scan_hold_margin
  load_top_stage $from
  set_dont_use {*_ASAP7_75t_SL}
  set_false_path -hold -from [all_registers]
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  estimate_parasitics -$parasitics
  repair_timing -hold -hold_margin $hold_margin
  set other_inputs {}
  foreach port [all_inputs] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from $other_inputs
  repair_timing -hold -hold_margin [expr {$hold_margin + $lane_scan_hold_margin}]
  detailed_placement
  check_placement
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_parasitics -$parasitics
  report_top_timing $to.shift
  save_stage $to
}

# Buffers and inverters behind ports, kept from later repair
# The mode ports are constant in functional mode, so setup repair would
# take away the buffers that repair_design gave their long nets.
proc keep_port_trees {ports} {
  set nets [get_nets -of_objects [get_ports $ports]]
  set kept 0
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        set_dont_touch $cell
        incr kept
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  puts "cts: $kept buffers and inverters behind $ports kept"
}

# scan_clk to the clock muxes
# In shift mode every mux passes scan_clk, and its tree's registers must
# meet those of the others within the skew target. The mux with the
# longest tree after it keeps scan_clk straight from the port's buffer.
# The others hang on a trunk that runs past them, nearest first, each
# behind a chain of buffers that makes up its tree's shortfall. Chain
# lengths are set by timing, so the stage runs with the shift constraints.

# Clock arrival of a cell's output pin, rising and late
proc output_arrival {cell corner} {
  return [clock_arrival [get_pins -of_objects $cell -filter "direction == output"] $corner scan_clk]
}

# Middle of the span of late arrivals over a mux's tree: the top's
# registers, and each lane's registers from its pin's arrival plus the min
# and max clock tree paths of its view. Memories are scheduled apart.
proc scan_tree_middle {mux corner} {
  global memory_masters
  set view [dict get [list slow $::env(LANE_SLOW_VIEW) fast $::env(LANE_FAST_VIEW)] $corner]
  set times {}
  set output [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
  foreach pin [buffered_loads $output] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $memory_masters} {
      continue
    }
    set time [clock_arrival $pin $corner scan_clk]
    if {$time eq ""} {
      error "scan_clk has no arrival at [get_full_name $pin]"
    }
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      set name [get_property $pin lib_pin_name]
      lappend times [expr {$time + [view_insertion $view $name min]}] [expr {$time + [view_insertion $view $name max]}]
    } elseif {[get_property $pin is_register_clock]} {
      lappend times $time
    } else {
      error "[get_full_name $pin] on [get_full_name $mux]'s tree is no register clock"
    }
  }
  if {[llength $times] == 0} {
    error "[get_full_name $mux] has no register behind it"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Buffers and inverters between the port's buffer and the muxes are taken
# out, and the muxes' pins put on the buffer's net
proc strip_port_net {port_buffer} {
  set block [ord::get_db_block]
  set source [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  set source_net [$block findNet [get_full_name $source]]
  set loads [buffered_loads $source buffers]
  set removed {}
  foreach cell $buffers {
    if {[string match INV* [get_property $cell ref_name]]} {
      error "an inverter on scan_clk's net: [get_full_name $cell]"
    }
    lappend removed [get_full_name $cell]
  }
  foreach pin $loads {
    set iterm [odb_iterm $pin]
    $iterm disconnect
    $iterm connect $source_net
  }
  foreach name $removed {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
  return [llength $removed]
}

# A branch: count buffers in a chain from a trunk net to a mux's pins,
# beside the mux. The old chain, if any, is taken out first.
proc build_branch {name pins trunk_net count} {
  global scan_branch_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    set iterm [odb_iterm $pin]
    $iterm disconnect
    $iterm connect $trunk_net
  }
  set old {}
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      lappend old $inst
    }
  }
  set old_nets {}
  foreach inst $old {
    lappend old_nets [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
  lassign [[odb_iterm [lindex $pins 0]] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $scan_branch_buffer -load_pins $pins -buffer_name $name -location $location
  }
}

# Late arrival at every branch's mux output at both corners, on legal
# placement
proc time_branches {branches} {
  detailed_placement
  estimate_parasitics -placement
  set arrivals {}
  dict for {mux branch} $branches {
    foreach corner {slow fast} {
      dict set arrivals $mux $corner [output_arrival [get_cells $mux] $corner]
    }
  }
  return $arrivals
}

proc set_branch_count {branches_name mux count} {
  upvar $branches_name branches
  set branch [dict get $branches $mux]
  build_branch [dict get $branch name] [dict get $branch pins] [dict get $branch net] $count
  dict set branches $mux count $count
}

proc distribute_scan_clock {} {
  global clock_ports scan_trunk_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Port buffer and muxes
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] \
    -filter "direction == input"]]
  if {[llength $port_buffer] != 1 || ![string match BUF* [get_property $port_buffer ref_name]]} {
    error "scan_clk must drive its port's buffer alone"
  }
  puts "cts: [strip_port_net $port_buffer] buffers taken off scan_clk's net"
  set muxes {}
  set dac_muxes {}
  foreach port [get_ports $clock_ports] {
    if {[get_full_name $port] ne "scan_clk"} {
      set mux [get_cells -of_objects [get_pins -of_objects [clock_mux_output [get_full_name $port]] \
        -filter "direction == output"]]
      dict set muxes [get_full_name $mux] {}
      if {[string match dac_clk* [get_full_name $port]]} {
        lappend dac_muxes [get_full_name $mux]
      }
    }
  }
  foreach pin [port_loads scan_clk] {
    set mux [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $muxes $mux]} {
      error "scan_clk reaches [get_full_name $pin], which is no clock mux"
    }
    dict lappend muxes $mux $pin
  }
  dict for {mux pins} $muxes {
    if {[llength $pins] == 0} {
      error "scan_clk does not reach $mux"
    }
  }

  # Each tree's delay after its mux, the longest at SS being the reference
  estimate_parasitics -placement
  set tree_delay {}
  set reference ""
  dict for {mux pins} $muxes {
    foreach corner {slow fast} {
      dict set tree_delay $mux $corner \
        [expr {[scan_tree_middle [get_cells $mux] $corner] - [output_arrival [get_cells $mux] $corner]}]
    }
    puts [format "cts: %s tree %.1f ps at SS and %.1f ps at FF after the mux" $mux \
      [dict get $tree_delay $mux slow] [dict get $tree_delay $mux fast]]
    if {$reference eq "" || [dict get $tree_delay $mux slow] > [dict get $tree_delay $reference slow]} {
      set reference $mux
    }
  }
  puts "cts: $reference keeps scan_clk from the port's buffer"

  # Trunk past the other muxes, nearest first
  set trunk_net [$block findNet [get_full_name [get_nets -of_objects \
    [get_pins -of_objects $port_buffer -filter "direction == output"]]]]
  $trunk_net setSigType CLOCK
  set scan_nets [list $trunk_net]
  lassign [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getAvgXY] found port_x port_y
  set order {}
  dict for {mux pins} $muxes {
    if {$mux ne $reference} {
      lassign [[odb_iterm [lindex $pins 0]] getAvgXY] found x y
      lappend order [list $mux [expr {abs($x - $port_x) + abs($y - $port_y)}] $x $y]
    }
  }
  set branches {}
  set index 0
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry mux distance x y
    set buffer [odb::dbInst_create $block [$db findMaster $scan_trunk_buffer] scan_clk_trunk$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
    set trunk_net [odb::dbNet_create $block scan_clk_trunk${index}_out]
    $trunk_net setSigType CLOCK
    lappend scan_nets $trunk_net
    [$buffer findITerm Y] connect $trunk_net
    dict set branches $mux [dict create net $trunk_net name scan_clk_branch${index}_ pins [dict get $muxes $mux] count 0]
    set_branch_count branches $mux 0
    incr index
  }
  global_connect

  # Required arrival at each mux's output, from the reference tree
  set bare [time_branches $branches]
  set required {}
  foreach corner {slow fast} {
    set target [expr {[output_arrival [get_cells $reference] $corner] + [dict get $tree_delay $reference $corner]}]
    dict for {mux branch} $branches {
      dict set required $mux $corner [expr {$target - [dict get $tree_delay $mux $corner]}]
    }
  }

  # Chains lengthened or shortened until each is within half a buffer's
  # delay at SS. A buffer's delay is first taken as 12 ps and then as the
  # chain's mean.
  set arrivals $bare
  for {set round 1} {1} {incr round} {
    set changed 0
    dict for {mux branch} $branches {
      set count [dict get $branch count]
      set step 12.0
      if {$count > 0} {
        set step [expr {max(2.0, ([dict get $arrivals $mux slow] - [dict get $bare $mux slow]) / $count)}]
      }
      set error [expr {[dict get $required $mux slow] - [dict get $arrivals $mux slow]}]
      if {abs($error) > $step / 2} {
        set_branch_count branches $mux [expr {max(0, $count + round($error / $step))}]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    if {$round == 8} {
      error "cts: scan_clk's branches did not settle in 8 rounds"
    }
    set arrivals [time_branches $branches]
  }

  # One buffer either way is tried on every chain, and each keeps the
  # length with the smaller error over both corners
  set best {}
  dict for {mux branch} $branches {
    set count [dict get $branch count]
    set worst [expr {max(abs([dict get $required $mux slow] - [dict get $arrivals $mux slow]),
                         abs([dict get $required $mux fast] - [dict get $arrivals $mux fast]))}]
    dict set best $mux [list $count $worst]
  }
  foreach change {-1 1} {
    dict for {mux branch} $branches {
      set_branch_count branches $mux [expr {max(0, [lindex [dict get $best $mux] 0] + $change)}]
    }
    set trial [time_branches $branches]
    dict for {mux branch} $branches {
      set worst [expr {max(abs([dict get $required $mux slow] - [dict get $trial $mux slow]),
                           abs([dict get $required $mux fast] - [dict get $trial $mux fast]))}]
      if {$worst < [lindex [dict get $best $mux] 1]} {
        dict set best $mux [list [dict get $branch count] $worst]
      }
    }
  }
  dict for {mux branch} $branches {
    set_branch_count branches $mux [lindex [dict get $best $mux] 0]
  }
  set arrivals [time_branches $branches]

  # The DAC ports' hold in shift mode is taken against the core registers'
  # mean, and the chains, all cells, gain more from SS to FF than the core
  # tree's wires, so a DAC chain that lands early at FF eats that margin.
  # Each DAC chain grows until it is no earlier than its need at FF.
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach mux $dac_muxes {
      if {[dict get $arrivals $mux fast] < [dict get $required $mux fast]} {
        set_branch_count branches $mux [expr {[dict get $branches $mux count] + 1}]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    set arrivals [time_branches $branches]
  }

  # Kept from repair, routed as clock nets
  foreach inst [$block getInsts] {
    if {[string match scan_clk_trunk* [$inst getName]] || [string match scan_clk_branch* [$inst getName]]} {
      $inst setDoNotTouch 1
      set net [[$inst findITerm Y] getNet]
      $net setSigType CLOCK
      $net setDoNotTouch 1
    }
  }
  foreach net $scan_nets {
    $net setDoNotTouch 1
  }
  dict for {mux branch} $branches {
    puts [format "cts: %s on %d buffers, %.1f ps for %.1f at SS, %.1f ps for %.1f at FF" $mux \
      [dict get $branch count] [dict get $arrivals $mux slow] [dict get $required $mux slow] \
      [dict get $arrivals $mux fast] [dict get $required $mux fast]]
  }
}
