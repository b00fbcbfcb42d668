# Insertion delay from each clock pin of the laid-out top, one mode and one corner

source [file dirname [info script]]/../flow/txeq/setup.tcl
source [file dirname [info script]]/../flow/lib/top_backend.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set lane_view $::env(LANE_VIEW)
set report [open $::env(REPORT) w]
set failures 0

proc line {channel text} {
  puts $channel $text
  puts $text
}

proc fail {channel text} {
  global failures
  line $channel "FAIL  $text"
  incr failures
}

# One corner
# Kit cells of that corner, the memories' typical view and the lane's view
# of the same corner
define_corners $corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
    read_liberty -corner $corner [lindex $files 0]
  }
}
foreach master $memory_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
}
read_liberty -corner $corner $lane_view

read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
open_gates_in_shift $::env(SDC_FILE)
set_top_rc
read_spef $::env(SPEF_FILE)

# Early and late arrival of a clock's rising edge at a pin, in ps
proc edge_arrival {pin clock} {
  global corner
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach row [split $text \n] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $row -> name early late] && $name eq $clock} {
      return [list $early $late]
    }
  }
  return ""
}

# The lane's own clock tree, as its view gives it
# The view's min and max clock tree paths are read at the slew that the
# top's tree leaves at the pin.
set view_text [read [open $lane_view]]

proc view_tree_path {pin type} {
  global view_text
  set name [get_property $pin lib_pin_name]
  set start [string first "pin(\"$name\")" $view_text]
  if {$start < 0} {
    return ""
  }
  set end [string first "pin(" $view_text [expr {$start + 4}]]
  set body [string range $view_text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  set pattern [string map [list TYPE $type] $pattern]
  if {![regexp $pattern $body -> template values]} {
    return ""
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set table [string range $view_text [string first "lu_table_template($template)" $view_text] end]
  regexp {index_1\("([^"]+)"\)} $table -> index
  set index [split $index ,]
  set slew [get_property $pin slew_max]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Sinks behind a clock mux
# The trees hold buffers, inverters and clock gates alone, so every other
# cell on them is a sink: a register, a memory or a lane.
proc tree_sinks {port} {
  return [buffered_loads [clock_mux_output $port]]
}

proc spread {channel label times} {
  global mode corner
  if {[llength $times] == 0} {
    return
  }
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
  set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  line $channel [format "%-5s %-6s %-8s %-8s %-9s %6d %9.1f %9.1f %9.1f" $mode $corner {*}$label \
    [llength $times] $earliest $mean $latest]
}

line $report [format "%-5s %-6s %-8s %-8s %-9s %6s %9s %9s %9s" \
  mode corner clock tree sinks count earliest mean latest]

set top_registers {}
foreach tree {core_clk dac_clk0 dac_clk1 dac_clk2 dac_clk3 mon_clk} {
  set clock [expr {$mode eq "shift" ? "scan_clk" : $tree}]
  set sinks [tree_sinks $tree]
  if {[llength $sinks] == 0} {
    fail $report "$tree: no sink behind its clock mux"
    continue
  }

  # Registers, memories and lanes, each lane at its registers
  set kinds [dict create registers {} memories {} lanes {}]
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set times [edge_arrival $pin $clock]
    if {$times eq ""} {
      fail $report "[get_full_name $pin]: no arrival of $clock"
      continue
    }
    if {$master eq "txeq_lane"} {
      set early [view_tree_path $pin min]
      set late [view_tree_path $pin max]
      if {$early eq "" || $late eq ""} {
        fail $report "[get_full_name $pin]: the lane's view has no clock tree path for [get_property $pin lib_pin_name]"
        continue
      }
      dict lappend kinds lanes [list [expr {[lindex $times 0] + $early}] [expr {[lindex $times 1] + $late}]]
    } elseif {$master in $memory_masters} {
      dict lappend kinds memories $times
    } elseif {[get_property $pin is_register_clock]} {
      dict lappend kinds registers $times
    } else {
      fail $report "[get_full_name $pin]: $tree reaches a pin that is no register clock"
    }
  }

  # Every register of a functional clock must sit on its own tree
  if {$mode eq "func"} {
    set expected [llength [register_clock_pins $clock]]
    set found [llength [dict get $kinds registers]]
    if {$found != $expected} {
      fail $report "$clock: $found of its $expected registers behind its clock mux"
    }
  }
  dict for {kind times} $kinds {
    spread $report [list $clock $tree $kind] $times
  }
  dict lappend top_registers $clock {*}[dict get $kinds registers]
}

# Port budgets are taken against the mean of all the top's registers of a
# clock, which in shift mode spans trees.
dict for {clock times} $top_registers {
  spread $report [list $clock all registers] $times
}

line $report [format "%s  %s at %s, early and late arrival with the constraints' derates" \
  [expr {$failures ? "FAIL" : "pass"}] $mode $corner]
close $report
if {$failures} {
  exit 1
}
