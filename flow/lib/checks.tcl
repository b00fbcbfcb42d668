# Flow rules held in CI

# An endpoint that the timer calls unconstrained still counts as bounded
# when a set_max_delay reaches it, as for the raw reset and scan inputs,
# because sign-off takes such a bound as a constraint.
proc count_unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set count 0
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $pins -path_delay max -unconstrained] {
      if {![$path_end is_unconstrained]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      puts "unconstrained: $name"
      incr count
    }
  }
  return $count
}

# The constraints are read again with the messages captured, because a
# name that matches nothing is only a warning to the timer.
proc count_unmatched_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {not found} $line]} {
      puts $line
      incr count
    }
  }
  return $count
}

# Macros lie in the core, on the manufacturing grid, in R0 or MY, and
# apart from each other
proc count_illegal_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set count 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set faults {}
    if {![$inst isPlaced]} {
      lappend faults "not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    if {[llength $faults] > 0} {
      puts "macro $name: [join $faults {, }]"
      incr count
    }
  }
  return $count
}

# Every supply pin is on a supply net of its kind, and every supply net
# has a grid and pins
proc count_unconnected_supplies {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr count
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
      puts "supply: net [$net getName] has no grid or no pins"
      incr count
    }
  }
  return $count
}

proc check_flow_rules {} {
  set results [dict create \
    "unconstrained endpoints" [count_unconstrained_endpoints] \
    "constraints that match nothing" [count_unmatched_constraints] \
    "illegal macros" [count_illegal_macros] \
    "unconnected supplies" [count_unconnected_supplies]]
  set failed 0
  dict for {rule count} $results {
    puts [format "%-32s %d" $rule $count]
    if {$count > 0} {
      set failed 1
    }
  }
  if {$failed} {
    error "flow rules broken"
  }
}
