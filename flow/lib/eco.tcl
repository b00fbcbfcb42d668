# Engineering change on a routed database, shared by both levels

# Extracted parasitics at both corners
# The kit has one set of extraction rules, so both corners read the same
# SPEF, as sign-off's own extraction does.
proc eco_extract {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold of each corner, and the limit violations
proc eco_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "eco: no $check path at the $corner corner"
      }
      dict set figures $check.$corner [expr {[[lindex $paths 0] slack] * 1e12}]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc eco_report {mode tag} {
  global flow_out
  set report $flow_out/eco.$mode.$tag.rpt
  set out [open $report w]
  close $out
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -scenes $corner -path_delay $side -group_path_count 5 -sort_by_slack \
          -fields {slew cap fanout} -digits 1
      }
      set out [open $report a]
      puts $out "== $mode $corner [dict get {max setup min hold} $side]"
      puts $out $text
      close $out
    }
  }
  set figures [eco_figures]
  set out [open $report a]
  puts $out "== $mode limits"
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $out $text
  close $out
  puts [format "eco %s %s: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at SS, %.1f ps at FF;\
    %d slew, %d capacitance, %d fanout violations" $mode $tag \
    [dict get $figures setup.slow] [dict get $figures setup.fast] \
    [dict get $figures hold.slow] [dict get $figures hold.fast] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  return $figures
}

# What fails, as a list of reasons. Setup at the slow corner may be held
# to a target above zero.
proc eco_failures {figures {setup_target 0}} {
  set failures {}
  if {[dict get $figures setup.slow] < $setup_target} {
    lappend failures setup.slow
  }
  foreach check {setup.fast hold.slow hold.fast} {
    if {[dict get $figures $check] < 0} {
      lappend failures $check
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures $limit] > 0} {
      lappend failures $limit
    }
  }
  return $failures
}

# Every placed cell's master, place and orientation
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Repair with every other cell held where it stands
# Only new and resized cells are legalized, and the nets on their pins
# lose their wires and are routed again.
proc eco_repair {failures setup_margin hold_margin} {
  global flow_out min_signal_layer max_signal_layer
  set block [ord::get_db_block]
  set before [eco_cells]

  if {[lsearch -regexp $failures {^(slew|capacitance|fanout)$}] >= 0} {
    repair_design
  }
  if {[lsearch -glob $failures setup.*] >= 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[lsearch -glob $failures hold.*] >= 0} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Cells that changed
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed 0
  dict for {name cell} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: [llength $changed] cells new or resized, $removed removed"

  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every other cell must stand where it stood
  set moved 0
  foreach inst $locked {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before [$inst getName]] 1 end]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved unchanged cells moved"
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
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route
  detailed_route -output_drc $flow_out/eco.drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  return [expr {[llength $changed] + $removed}]
}

# One mode's rounds: report, repair what fails, route, extract and report
# again, until nothing fails or a round gains nothing. Where nothing fails
# the database is left as it was read.
proc eco_rounds {mode from setup_margin hold_margin {rounds 3} {setup_target 0}} {
  global flow_out
  eco_extract $flow_out/eco.$mode.before.spef
  set figures [eco_report $mode before]
  set failures [eco_failures $figures $setup_target]
  if {[llength $failures] == 0} {
    puts "eco $mode: nothing fails, nothing changed"
    if {[stage_db $from] ne [stage_db eco]} {
      file copy -force [stage_db $from] [stage_db eco]
    }
    return 0
  }
  set changes 0
  for {set round 1} {$round <= $rounds && [llength $failures] > 0} {incr round} {
    puts "eco $mode round $round: repairing [join $failures {, }]"
    set changed [eco_repair $failures $setup_margin $hold_margin]
    incr changes $changed
    eco_extract $flow_out/eco.$mode.after.spef
    set figures [eco_report $mode after]
    set failures [eco_failures $figures $setup_target]
    if {$changed == 0} {
      break
    }
  }
  save_stage eco
  puts "eco $mode: $changes cells changed, [llength $failures] checks still failing"
  return $changes
}
