# FIFO_DROPS patch of the released top's routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl
source [file dirname [info script]]/../lib/eco.tcl
source [file dirname [info script]]/../lib/eco_patch.tcl

# Timing repair of the patched database, by new cells alone
# Every start cell is held from resizing and removal, so the repair can
# only buffer and size the patch's own cells, and the start cells keep
# their places. The shift round holds off the DAC ports for the reason
# the released top's own ECO stage gives.
if {$::env(FLOW_STEP) in {func shift}} {
  load_top_stage [expr {$::env(FLOW_STEP) eq "func" ? "route" : "eco"}]
  set block [ord::get_db_block]
  set file [open $flow_out/start_cells.txt]
  set held 0
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  close $file

  # Only nets on a patch cell may be buffered, and never a clock net
  set free_nets 0
  foreach net [$block getNets] {
    set free [expr {[$net getSigType] ne "CLOCK"}]
    if {$free} {
      set free 0
      foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
          set free 1
          break
        }
      }
    }
    if {$free} {
      incr free_nets
    } else {
      $net setDoNotTouch 1
    }
  }
  puts "eco repair: $held start cells held, $free_nets nets free to repair"
  if {$::env(FLOW_STEP) eq "func"} {
    eco_patch_rounds func route 10 $hold_margin
  } else {
    set_false_path -hold -to [get_ports {dac_data* dac_valid*}]
    eco_patch_rounds shift eco 10 $hold_margin
  }
  exit
}

load_top_stage start
set block [ord::get_db_block]

# Nets of the start database and their drivers, for the patch script
if {$::env(FLOW_STEP) eq "nets"} {
  set out [open $flow_out/nets.txt w]
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      }
    }
    puts $out "[$net getName] | $driver | [llength [$net getITerms]]"
  }
  close $out
  set out [open $flow_out/start_cells.txt w]
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      puts $out [$inst getName]
    }
  }
  close $out
  exit
}
set before [eco_cells]

# The fill gives way to the new cells and comes back in the finish step
remove_fillers
set fill_count [expr {[dict size $before] - [llength [$block getInsts]]}]
puts "eco patch: $fill_count fill cells taken out"
set before [eco_cells]
global_route -start_incremental

# New gates and registers, and the registers that move to new cones
source $::env(PATCH_TCL)
set eco_cut_names {}
foreach net $eco_cut_nets {
  lappend eco_cut_names [$net getName]
}
set removed [eco_sweep]
set out [open $flow_out/patch.removed.txt w]
foreach cell $removed {
  puts $out [join $cell " "]
}
close $out
puts "eco patch: [llength $eco_new_cells] cells added, [llength $removed] removed, [llength $eco_cut_nets] pins moved"

# Placement with every start cell locked
# New cells start at the centre of what they connect to. Their inputs then
# move to the nearest copy of each start net, and they start again from
# those.
eco_seed_places $eco_new_cells
for {set pass 1} {$pass <= 2} {incr pass} {
  puts "eco patch: pass $pass, [eco_localize $eco_new_cells] inputs moved to nearer copies of their nets"
  foreach inst $eco_new_cells {
    $inst setPlacementStatus NONE
  }
  eco_seed_places $eco_new_cells
}
set new_names {}
foreach inst $eco_new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before [$inst getName]] 1 end]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco patch: $moved start cells moved"
}

# Clock, scan enable and chains of the new registers
eco_hang_registers $max_fanout
eco_stitch_registers
global_connect

# Routes of every net on a new cell or a moved pin
set nets {}
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $eco_cut_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $flow_out/patch.nets.txt w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out
puts "eco patch: [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $flow_out/patch.drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
save_stage route
report_top_timing route
