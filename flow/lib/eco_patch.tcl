# Functional patch of a routed database, as scripts/eco_cones.py writes it

set eco_new_cells {}
set eco_new_registers {}
set eco_clock_siblings {}
set eco_cut_nets {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no instance $name in the database"
  }
  return $inst
}

# Net of a register's output as synthesis named the pin. The scan swap
# kept QN, and a flop that had Q got an inverter behind its QN.
proc eco_register_net {name pin} {
  set inst [eco_find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" && $pin eq "Q"} {
    set inverter [eco_find_inst ${name}_scan_inverter]
    return [[$inverter findITerm Y] getNet]
  }
  if {$iterm eq "NULL"} {
    error "eco patch: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco patch: $name/$pin drives no net"
  }
  return $net
}

# An input port's net as the logic sees it, behind its input buffer
proc eco_port_net {name} {
  set bterm [[eco_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco patch: no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_net {kind args} {
  set block [eco_block]
  switch $kind {
    register {
      return [eco_register_net {*}$args]
    }
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "eco patch: no net [lindex $args 0] in the database"
      }
      return $net
    }
    port {
      return [eco_port_net [lindex $args 0]]
    }
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
      return $net
    }
    default {
      error "eco patch: unknown net kind $kind"
    }
  }
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco patch: no master $name"
  }
  return $master
}

# A new register is its scan twin from the start, so the chains can take it
proc eco_register {name master siblings} {
  global eco_new_cells eco_new_registers eco_clock_siblings
  set twin [scan_twin [eco_master $master]]
  if {$twin eq ""} {
    error "eco patch: $master has no scan twin"
  }
  set inst [odb::dbInst_create [eco_block] $twin $name]
  lappend eco_new_cells $inst
  lappend eco_new_registers $inst
  dict set eco_clock_siblings $name $siblings
}

proc eco_gate {name master} {
  global eco_new_cells
  lappend eco_new_cells [odb::dbInst_create [eco_block] [eco_master $master] $name]
}

proc eco_connect {name pin kind args} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco patch: $name has no pin $pin"
  }
  $iterm connect [eco_net $kind {*}$args]
}

proc eco_register_output {name pin kind args} {
  eco_connect $name $pin $kind {*}$args
}

# An existing register or macro pin moves to its new cone. The net it
# leaves is swept for gates that feed nothing any more.
proc eco_rewire {name pin kind args} {
  global eco_cut_nets
  set iterm [[eco_find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    lappend eco_cut_nets $old
  }
  $iterm connect [eco_net $kind {*}$args]
}

proc eco_rewire_port {name kind args} {
  error "eco patch: output port $name changes, which this patch does not handle"
}

# Gates whose outputs no longer reach anything, from the cut nets back
proc eco_sweep {} {
  global eco_cut_nets
  set block [eco_block]
  set removed {}
  set work {}
  foreach net $eco_cut_nets {
    lappend work [$net getName]
  }
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![string match *_ASAP7_75t_* $master]} {
      continue
    }

    # A gate with another output still in use stays
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} {
            set used 1
          }
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [lsearch {POWER GROUND} [$input getSigType]] < 0} {
        lappend work [$input getName]
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Centre of the drivers of a cell's inputs and the loads of its outputs,
# where they are placed
proc eco_pull {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND CLOCK} [$net getSigType]] >= 0} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      if {[$cell getPlacementStatus] in {NONE UNPLACED} || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# New cells start at the centre of what they connect to, new neighbours
# included once they have a place, and are legalized later
proc eco_seed_places {cells} {
  set pending $cells
  for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
    set next {}
    foreach inst $pending {
      set place [eco_pull $inst]
      if {$place eq ""} {
        lappend next $inst
        continue
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
    set pending $next
  }
  if {[llength $pending] > 0} {
    error "eco patch: [llength $pending] new cells connect to nothing placed"
  }
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_nearest {inst names} {
  set best ""
  set best_distance 0
  foreach name $names {
    set other [[eco_block] findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    set distance [eco_distance $inst $other]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco patch: none of [llength $names] registers near [$inst getName] is in the database"
  }
  return $best
}

# Each new register hangs on the clock and scan enable nets of the nearest
# register that shares its clock in the patched netlist. A leaf of the tree
# takes at most eight new sinks, so that no leaf's slew and delay move much,
# and a scan enable net stays within the flow's fanout limit.
proc eco_hang_registers {max_fanout} {
  global eco_new_registers eco_clock_siblings
  set added {}
  foreach inst $eco_new_registers {
    set candidates {}
    foreach name [dict get $eco_clock_siblings [$inst getName]] {
      set sibling [[eco_block] findInst $name]
      if {$sibling ne "NULL"} {
        lappend candidates [list [eco_distance $inst $sibling] $sibling]
      }
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set sibling [lindex $candidate 1]
      set clock [[$sibling findITerm CLK] getNet]
      set enable [[$sibling findITerm SE] getNet]
      if {$clock eq "NULL" || $enable eq "NULL"} {
        continue
      }
      set clock_added [expr {[dict exists $added [$clock getName]] ? [dict get $added [$clock getName]] : 0}]
      if {$clock_added >= 8 || [llength [$enable getITerms]] - 1 >= $max_fanout} {
        continue
      }
      set chosen $sibling
      break
    }
    if {$chosen eq ""} {
      error "eco patch: no register near [$inst getName] has room on its clock leaf and scan enable"
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable
    dict incr added [$clock getName]
    puts "eco patch: [$inst getName] on the clock of [$chosen getName] ([$clock getName]),\
      scan enable [$enable getName] ([llength [$enable getITerms]] loads)"
  }
}

# The new registers join the chain of the nearest register of their clock,
# just ahead of it, in a nearest-neighbour order that starts from the far end
proc eco_stitch_registers {} {
  global eco_new_registers eco_clock_siblings
  if {[llength $eco_new_registers] == 0} {
    return
  }
  set names {}
  foreach inst $eco_new_registers {
    lappend names {*}[dict get $eco_clock_siblings [$inst getName]]
  }
  set names [lsort -unique $names]

  # Order from the register nearest to an existing chain member
  set first [lindex $eco_new_registers 0]
  set anchor [eco_nearest $first $names]
  set left $eco_new_registers
  set order {}
  set current $anchor
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [eco_distance $current [lindex $left $index]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }

  # The chain reaches the anchor's scan input through the new registers,
  # last one first, so the anchor's own feed now enters the farthest one
  set order [lreverse $order]
  set si [$anchor findITerm SI]
  set feed [$si getNet]
  if {$feed eq "NULL"} {
    error "eco patch: [$anchor getName] is on no chain"
  }
  $si disconnect
  set previous $feed
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $si connect $previous
  puts "eco patch: [llength $order] registers ahead of [$anchor getName] on its chain"
}

# One repair round of the patched database. As the shared ECO round, but
# every start cell is held (setDoNotTouch) and a start cell that the
# legalizer would move stops the round by name.
proc eco_patch_repair {failures setup_margin hold_margin} {
  global flow_out min_signal_layer max_signal_layer
  set block [ord::get_db_block]
  set before [eco_cells]

  if {[lsearch -regexp $failures {^(slew|capacitance|fanout)$}] >= 0} {
    repair_design
  }
  # The repair may neither move a cell, nor touch the clock tree, nor copy
  # a register, so that the start cells keep their places and the tree
  # its cells
  set options {-skip_cell_moves -skip_last_gasp -skip_placing_again -copy_registers off}
  if {[lsearch -glob $failures setup.*] >= 0} {
    repair_timing -setup -setup_margin $setup_margin {*}$options
  }
  if {[lsearch -glob $failures hold.*] >= 0} {
    repair_timing -hold -hold_margin $hold_margin {*}$options
  }

  # Cells that changed, and start cells that the repair moved
  set changed {}
  set locked {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      continue
    }
    set shifted [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before $name] 1 end]}]
    if {$shifted && ![$inst isDoNotTouch]} {
      lappend changed $inst
      continue
    }
    if {$shifted} {
      lappend moved $name
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The repair shifts a few held cells aside for its buffers, even with
  # cell moves off. They go back where they stood, and the legalizer
  # places the new cells around them.
  foreach name $moved {
    set inst [$block findInst $name]
    lassign [dict get $before $name] master x y orient
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco repair: [llength $changed] cells new or resized, [llength $moved] held cells put back: [lrange $moved 0 9]"
  set moved {}

  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $locked {
    if {[$inst isDoNotTouch]
        && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before [$inst getName]] 1 end]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    error "eco repair: legalization moved [llength $moved] start cells: [lrange $moved 0 19]"
  }

  # Routes of the nets that touch a changed cell
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco repair: [dict size $nets] nets routed again"
  detailed_route -output_drc $flow_out/eco.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  return [llength $changed]
}

# Rounds of one mode until nothing fails or a round gains nothing
proc eco_patch_rounds {mode from setup_margin hold_margin {rounds 3}} {
  global flow_out
  eco_extract $flow_out/eco.$mode.before.spef
  set failures [eco_failures [eco_report $mode before]]
  set changes 0
  for {set round 1} {$round <= $rounds && [llength $failures] > 0} {incr round} {
    puts "eco $mode round $round: repairing [join $failures {, }]"
    set changed [eco_patch_repair $failures $setup_margin $hold_margin]
    incr changes $changed
    eco_extract $flow_out/eco.$mode.after.spef
    set failures [eco_failures [eco_report $mode after.$round]]
    if {$changed == 0} {
      break
    }
  }
  save_stage eco
  puts "eco $mode: $changes cells changed, [llength $failures] checks still failing"
  return $changes
}

# Copies of a start net behind its plain buffers, the net itself first.
# Repair and the tree spread a net's loads over such buffers, and the
# gates that the patch removed leave room on them. Hold cells add delay on
# purpose, so no copy is taken behind one.
proc eco_net_copies {net} {
  set copies [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && [llength [$output getBTerms]] == 0} {
        lappend copies $output
        lappend work $output
      }
    }
  }
  return $copies
}

proc eco_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Each input of a new cell that a start net feeds takes the copy of that
# net whose driver stands nearest to the cell
proc eco_localize {cells} {
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set changed 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [dict exists $new [$driver getName]]} {
        continue
      }
      set best $net
      set best_distance -1
      foreach copy [eco_net_copies $net] {
        set place [eco_driver_place $copy]
        if {$place eq ""} {
          continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr changed
      }
    }
  }
  return $changed
}
