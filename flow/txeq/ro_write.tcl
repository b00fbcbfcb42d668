# Release 1.5's metal-only change on release 1.4's routed top

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl

set patch_file $::env(PATCH_TCL)
set net_prefix eco_ro_write_

# The change's nets stay below M6, so M6 to M9 keep release 1.4's shapes
set eco_top_layer M5

# A group farther than the spare plan's aim would need a timing study of its own
set max_group_distance 25.0

# Released top's pins, ties and spares
proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc iterm_of {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Spare groups: complete and untouched, with their centres
proc spare_groups {} {
  global spare_prefix
  set groups [dict create]
  foreach inst [spare_insts] {
    regexp "^${spare_prefix}(\\d+)_(\\w+)$" [$inst getName] -> group kind
    dict lappend groups $group $kind $inst
  }
  set free [dict create]
  dict for {group members} $groups {
    set used 0
    set x 0
    set y 0
    foreach {kind inst} $members {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *tie* $kind]} {
          set used 1
        }
      }
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    if {!$used} {
      set count [expr {[llength $members] / 2}]
      dict set free $group [list [expr {$x / $count}] [expr {$y / $count}] $members]
    }
  }
  return $free
}

# First pass: what each group joins
set anchors [dict create]
set kinds [dict create]
set moved [dict create]
set pass collect

proc source_net {source} {
  global net_prefix
  lassign $source kind name pin
  set block [ord::get_db_block]
  switch $kind {
    pin {
      return [[iterm_of $name $pin] getNet]
    }
    net {
      set net [$block findNet $name]
    }
    new {
      set net [$block findNet $net_prefix$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_prefix$name]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc source_insts {source output} {
  global moved
  lassign $source kind name pin
  switch $kind {
    pin {
      return [list [inst_of $name]]
    }
    net {
      set net [[ord::get_db_block] findNet $name]
      if {!$output} {
        return [driver_inst $net]
      }
      set insts {}
      foreach iterm [$net getITerms] {
        lappend insts [$iterm getInst]
      }
      return $insts
    }
    new {
      if {[dict exists $moved $name]} {
        return [dict get $moved $name]
      }
      return {}
    }
  }
}

proc eco_move {name pin net_name} {
  global pass moved changed net_prefix
  if {$pass eq "collect"} {
    dict lappend moved $net_name [inst_of $name]
    return
  }
  set iterm [iterm_of $name $pin]
  lappend changed [$iterm getNet]
  $iterm disconnect
  set net [source_net [list new $net_name]]
  $iterm connect $net
  lappend changed $net
  puts "eco: $name/$pin moved to [$net getName]"
}

proc eco_tie {name pin group} {
  global pass chosen changed
  if {$pass eq "collect"} {
    dict lappend ::anchors $group [inst_of $name]
    return
  }
  set tie [dict get $chosen $group tielo]
  set tie_net [[$tie findITerm L] getNet]
  set iterm [iterm_of $name $pin]
  lappend changed [$iterm getNet] $tie_net
  $iterm disconnect
  $iterm connect $tie_net
  lappend ::used_spares [list [$tie getName] [[$tie getMaster] getName] $group]
  puts "eco: $name/$pin tied low by [$tie getName]"
}

proc eco_gate {group kind inputs output} {
  global pass chosen changed used_spares
  if {$pass eq "collect"} {
    dict lappend ::kinds $group $kind
    foreach {pin source} $inputs {
      dict lappend ::anchors $group {*}[source_insts $source 0]
    }
    dict lappend ::anchors $group {*}[source_insts $output 1]
    return
  }
  set spare [dict get $chosen $group $kind]
  $spare setDoNotTouch 0
  foreach {pin source} $inputs {
    set iterm [$spare findITerm $pin]
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    lappend changed $tie_net
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    lappend changed $net
  }
  set net [source_net $output]
  [$spare findITerm Y] connect $net
  lappend changed $net
  lappend used_spares [list [$spare getName] [[$spare getMaster] getName] $group]
  puts "eco: [$spare getName] drives [$net getName]"
}

switch $::env(FLOW_STEP) {
  patch {
    read_top_corners
    read_db $flow_out/start.odb
    source $patch_file

    # Nearest complete group to the cells that each role joins
    set free [spare_groups]
    set chosen [dict create]
    dict for {group insts} $anchors {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $insts]}]
      set y [expr {$y / [llength $insts]}]
      set best ""
      dict for {number place} $free {
        lassign $place group_x group_y members
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $number
          set best_distance $distance
        }
      }
      set members [lindex [dict get $free $best] 2]
      foreach {kind inst} $members {
        dict set chosen $group $kind $inst
      }
      dict unset free $best
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      if {$best_distance > $max_group_distance * $dbu} {
        error [format "eco: the nearest free group for %s is %.1f um away, beyond %.1f um" $group \
          [expr {double($best_distance) / $dbu}] $max_group_distance]
      }
      puts [format "eco: group %s is spare group %s, %.1f um from the centre of its %d cells at (%.1f, %.1f)" \
        $group $best [expr {double($best_distance) / $dbu}] [llength $insts] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]]
    }

    # Second pass: the edits
    set pass apply
    set changed {}
    set used_spares {}
    source $patch_file

    # Touched nets lose their wires, to be routed again on their own
    set names {}
    foreach net [lsort -unique $changed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
    }
    set names [lsort -unique $names]
    set file [open $flow_out/changed_nets.txt w]
    puts $file [join $names \n]
    close $file
    set file [open $flow_out/used_spares.tsv w]
    puts $file "instance\tcell\tuse"
    foreach row [lsort -index 0 $used_spares] {
      puts $file [join $row \t]
    }
    close $file
    puts "eco: [llength $used_spares] spares used, [llength $names] nets to route"

    write_db $flow_out/patch.odb
    write_def $flow_out/patch.def
  }
  route {
    # Only the changed nets are regular nets here, on M2 to M5
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $extra_lefs {
      read_lef $lef
    }
    read_def $flow_out/scratch.def
    set_routing_layers -signal $min_signal_layer-$eco_top_layer
    global_route -congestion_report_file $flow_out/scratch.congestion.rpt
    detailed_route -output_drc $flow_out/scratch.drc.rpt -verbose 1 \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $eco_top_layer
    write_def $flow_out/routed.def
  }
  finish {
    read_top_corners
    read_def $flow_out/final.def
    set ::clock_tree_built 1
    read_top_constraints
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    write_db $flow_out/final.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_out/final.spef
    read_spef $flow_out/final.spef
    report_top_timing final
  }
}
