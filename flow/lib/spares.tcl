# Spare-cell groups for metal-only changes

# Group contents, in their order along the row, each with the tie that
# holds its inputs. The ties stand in the middle to keep their nets short.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L 2 hi
  and2 AND2x2_ASAP7_75t_L 1 hi
  aoi22 AOI22x1_ASAP7_75t_L 1 hi
  oai21 OAI21x1_ASAP7_75t_L 1 hi
  tiehi TIEHIx1_ASAP7_75t_L 1 {}
  tielo TIELOx1_ASAP7_75t_L 1 {}
  nor2 NOR2x1_ASAP7_75t_L 2 lo
  or2 OR2x2_ASAP7_75t_L 1 lo
  xor2 XOR2x1_ASAP7_75t_L 1 lo
  inv INVx2_ASAP7_75t_L 2 lo
  buf BUFx2_ASAP7_75t_L 1 lo
  bufl BUFx4f_ASAP7_75t_L 1 lo
  flop SDFHx1_ASAP7_75t_L 1 lo
}
set spare_prefix spare_

proc spare_group_cells {} {
  global spare_kinds
  set cells {}
  foreach {kind master count tie} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name $kind
      if {$count > 1} {
        append name $index
      }
      lappend cells [list $name $master $tie]
    }
  }
  return $cells
}

proc spare_group_width {} {
  set width 0
  foreach cell [spare_group_cells] {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# Row pieces as {xmin ymin xmax ymax site_width}, sorted by y
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  }
  return [lsort -integer -index 1 $rows]
}

# The group origin on a row that puts the group's centre nearest to x y,
# as {distance origin_x origin_y centre_x centre_y}, or {} if no row piece
# within reach can hold a group
proc spare_nearest_origin {rows x y width reach} {
  set best {}
  foreach row $rows {
    lassign $row xmin ymin xmax ymax site
    set centre_y [expr {($ymin + $ymax) / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$dy > $reach || $xmax - $xmin < $width} {
      continue
    }
    set origin [expr {$x - $width / 2}]
    set origin [expr {$xmin + round(double($origin - $xmin) / $site) * $site}]
    if {$origin < $xmin} {
      set origin $xmin
    }
    set last [expr {$xmin + (($xmax - $xmin - $width) / $site) * $site}]
    if {$origin > $last} {
      set origin $last
    }
    set centre_x [expr {$origin + $width / 2}]
    set distance [expr {abs($centre_x - $x) + $dy}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $origin $ymin $centre_x $centre_y]
    }
  }
  return $best
}

proc spare_far_from {sites x y distance} {
  foreach site $sites {
    if {abs([lindex $site 3] - $x) + abs([lindex $site 4] - $y) < $distance} {
      return 0
    }
  }
  return 1
}

# Points binned on a square grid, for searches within a distance
proc spare_bins {points size} {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins [expr {$x / $size}],[expr {$y / $size}] $point
  }
  return $bins
}

proc spare_near {bins size x y distance} {
  set reach [expr {$distance / $size + 1}]
  set bin_x [expr {$x / $size}]
  set bin_y [expr {$y / $size}]
  for {set i [expr {$bin_x - $reach}]} {$i <= $bin_x + $reach} {incr i} {
    for {set j [expr {$bin_y - $reach}]} {$j <= $bin_y + $reach} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach point [dict get $bins $i,$j] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $distance} {
          return 1
        }
      }
    }
  }
  return 0
}

# Group sites on a diamond lattice of radius pitch: centres 2 pitch apart
# along x, rows of centres pitch apart and offset by pitch. Every point of
# the plane then lies within pitch of a centre, measured in x plus y.
# Lattice points off the rows move to the nearest row piece within pitch,
# or are dropped, and so is a moved point that lands within pitch of a site.
proc spare_lattice {rows pitch width} {
  set core [[ord::get_db_block] getCoreArea]
  set sites {}
  set row_index 0
  for {set y [$core yMin]} {$y <= [$core yMax] + $pitch} {set y [expr {$y + $pitch}]} {
    set x [expr {[$core xMin] + ($row_index % 2) * $pitch}]
    for {} {$x <= [$core xMax] + $pitch} {set x [expr {$x + 2 * $pitch}]} {
      set site [spare_nearest_origin $rows $x $y $width $pitch]
      if {$site ne "" && [spare_far_from $sites [lindex $site 3] [lindex $site 4] $pitch]} {
        lappend sites $site
      }
    }
    incr row_index
  }
  return $sites
}

# A group wherever a point of a row is still farther than fill from every
# group, in rows about 1 um apart and at 1 um steps along each
proc spare_fill {rows sites width fill} {
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach site $sites {
    lappend centres [lrange $site 3 4]
  }
  set bins [spare_bins $centres $fill]
  foreach row $rows {
    lassign $row xmin ymin xmax ymax
    if {($ymin / ($ymax - $ymin)) % 4 != 0} {
      continue
    }
    set y [expr {($ymin + $ymax) / 2}]
    for {set x $xmin} {$x <= $xmax} {incr x $step} {
      if {[spare_near $bins $fill $x $y $fill]} {
        continue
      }
      set site [spare_nearest_origin $rows $x $y $width $fill]
      if {$site ne ""} {
        lappend sites $site
        dict lappend bins [expr {[lindex $site 3] / $fill}],[expr {[lindex $site 4] / $fill}] [lrange $site 3 4]
      }
    }
  }
  return $sites
}

# Lattice sites at the largest pitch at which they and the groups that
# fill the holes come to count
proc spare_sites {count fill_distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows [spare_rows]
  set width [spare_group_width]
  set fill [expr {round($fill_distance * $dbu)}]

  # Searched up from about the pitch at which count diamonds cover the
  # rows' area
  set area 0.0
  foreach row $rows {
    lassign $row xmin ymin xmax ymax
    set area [expr {$area + double($xmax - $xmin) * ($ymax - $ymin)}]
  }
  set low [expr {round(0.5 * sqrt($area / (2.0 * $count)))}]
  set high $fill
  if {[llength [spare_fill $rows [spare_lattice $rows $low $width] $width $fill]] < $count} {
    error "spares: even a pitch of [expr {double($low) / $dbu}] um gives fewer than $count groups"
  }
  while {$high - $low > $dbu / 20} {
    set pitch [expr {($low + $high) / 2}]
    if {[llength [spare_fill $rows [spare_lattice $rows $pitch $width] $width $fill]] >= $count} {
      set low $pitch
    } else {
      set high $pitch
    }
  }
  set pitch $low
  set lattice [spare_lattice $rows $pitch $width]
  set sites [spare_fill $rows $lattice $width $fill]
  puts [format "spares: lattice pitch %.2f um, %d groups on the lattice, %d more in holes farther than %.1f um" \
    [expr {double($pitch) / $dbu}] [llength $lattice] [expr {[llength $sites] - [llength $lattice]}] $fill_distance]
  return $sites
}

# The ungated clock behind a register: its clock net, traced back through
# clock gates to a port or a clock mux
proc spare_root_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

# Each spare flop takes the ungated clock of the nearest function register,
# as a sink of the tree that is built next
proc spare_clock_nets {sites} {
  global spare_prefix
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set nets {}
  foreach site $sites {
    lassign $site distance origin_x origin_y centre_x centre_y
    set best ""
    foreach flop $flops {
      set d [expr {abs([lindex $flop 0] - $centre_x) + abs([lindex $flop 1] - $centre_y)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d [lindex $flop 2]]
      }
    }
    lappend nets [spare_root_clock [lindex $best 1]]
  }
  return $nets
}

# Groups placed, tied and held
# Inputs go to the group's own tie cells and outputs stay open. Every cell
# but the flop is dont_touch. With flop_clock "tree" the flop's clock pin
# joins the nearest register's ungated clock, and the flop stays free until
# its tree is built, because the tree builder stops at a dont_touch sink.
# With "tie" the clock pin goes to the group's low tie as well.
proc insert_spares {count fill_distance flop_clock} {
  global spare_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sites [spare_sites $count $fill_distance]
  if {$flop_clock eq "tree"} {
    set clocks [spare_clock_nets $sites]
  } elseif {$flop_clock eq "tie"} {
    set clocks [lrepeat [llength $sites] ""]
  } else {
    error "spares: flop clock must be tree or tie"
  }

  set group 0
  foreach site $sites clock $clocks {
    lassign $site distance x y
    set prefix [format "%s%03d_" $spare_prefix $group]
    set ties [dict create]
    foreach tie {hi lo} {
      dict set ties $tie [odb::dbNet_create $block ${prefix}$tie]
    }
    set row [lindex [$block getRows] 0]
    foreach cell [spare_group_cells] {
      lassign $cell name master_name tie
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}$name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach mterm [$master getMTerms] {
        if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$name eq "tiehi"} {
          $iterm connect [dict get $ties hi]
        } elseif {$name eq "tielo"} {
          $iterm connect [dict get $ties lo]
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] eq "CLK" && $clock ne ""} {
            $iterm connect $clock
          } else {
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      if {$name ne "flop" || $clock eq ""} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }
    incr group
  }
  global_connect
  puts "spares: [llength $sites] groups of [llength [spare_group_cells]] cells inserted"
}

proc spare_insts {{pattern *}} {
  global spare_prefix
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $spare_prefix$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Legalized spares stay where they are
proc fix_spares {} {
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
  }
}

# Spare flops become dont_touch once their tree stands
proc hold_spare_flops {} {
  foreach inst [spare_insts *_flop] {
    $inst setDoNotTouch 1
  }
}
