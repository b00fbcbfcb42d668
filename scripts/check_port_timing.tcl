# Port-group timing of a block, from its Liberty models or its routed netlist

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/lib/backend.tcl

set view $::env(PORT_VIEW)
set report [open $::env(REPORT) w]
set failures 0

proc line {channel text} {
  puts $channel $text
  puts $text
}

proc need {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      error "port timing: input $file is missing or empty"
    }
  }
}

need {*}$::env(VIEW_LEFS)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}

switch $view {
  model {
    # The block's models at both corners, with the kit's cells for the
    # ports' driving cells, and a wrapper with the block's own ports
    set corners {SS FF}
    need $::env(LIBERTY_SS) $::env(LIBERTY_FF) $::env(NETLIST) $::env(SDC_FILE)
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
      read_liberty -corner $corner $::env(LIBERTY_$corner)
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    set block [get_cells u_block]
    if {[get_property $block ref_name] ne $::env(DESIGN)} {
      line $report "FAIL  u_block is [get_property $block ref_name], not $::env(DESIGN)"
      exit 1
    }
    read_sdc $::env(SDC_FILE)
  }
  layout {
    # One corner a session, as sign-off times it, with the constraints
    # read behind the built tree between two reads of the parasitics
    set corners [list $::env(CORNER)]
    set files [concat [corner_libraries $::env(CORNER)] $::env(MACRO_LIBS)]
    need {*}$files $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)
    define_corners {*}$corners
    foreach file $files {
      read_liberty $file
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
  }
  default {
    error "port timing: PORT_VIEW must be model or layout"
  }
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Each group is timed from its inputs or to its outputs. A group's checks
# at a corner that the session has not loaded are left to another session.
line $report [format "      %-12s %-6s %-6s %10s  %s" group check corner slack_ps port]
foreach group $::env(PORT_GROUPS) {
  lassign $group pattern checks
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    line $report "FAIL  $pattern matches no port"
    incr failures
    continue
  }
  set side [expr {[llength [get_ports -quiet $pattern -filter "direction == input"]] ? "-from" : "-to"}]
  foreach check $checks {
    lassign [dict get {setup {max SS} hold {min FF}} $check] delay corner
    if {$corner ni $corners} {
      continue
    }
    set end [worst_end [find_timing_paths $side $ports -path_delay $delay -corner $corner \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]]
    if {$end eq ""} {
      line $report "FAIL  $pattern $check $corner: no path timed"
      incr failures
      continue
    }
    set slack [expr {[$end slack] * 1e12}]
    set pins [[$end path] pins]
    set start [expr {[lindex $pins 0] eq [$end pin] ? [lindex $pins end] : [lindex $pins 0]}]
    set port [get_full_name [expr {$side eq "-from" ? $start : [$end pin]}]]
    if {$slack < 0} {
      incr failures
    }
    line $report [format "%s  %-12s %-6s %-6s %10.1f  %s" [expr {$slack < 0 ? "FAIL" : "pass"}] \
      $pattern $check $corner $slack $port]
  }
}
close $report

if {$failures} {
  exit 1
}
