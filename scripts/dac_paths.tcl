# Each DAC port from its own clock pin at the slow corner, split between the levels

source [file dirname [info script]]/../flow/txeq/setup.tcl
source [file dirname [info script]]/../flow/lib/top_backend.tcl

load_top_layout

# Of 909 - 500 - 30 = 379 ps from dac_clkN to its data ports, the lane's
# constraints give it 290 ps from its dac_clk pin, so the top's clock path
# in front of the lane and its port buffers behind it share the other 89.
set lane_share [expr {$::env(LANE_SHARE)}]
set top_share [expr {$::env(TOP_SHARE)}]
set report [open $::env(REPORT) w]
set failures 0

proc line {channel text} {
  puts $channel $text
  puts $text
}

line $report [format "%-6s %-16s %8s %8s %8s %8s %8s" lane port clock lane output top slack]
foreach lane {0 1 2 3} {
  set clock_pin [get_pins u_lane$lane/dac_clk]
  set ports [get_ports "dac_data$lane* dac_valid$lane"]
  set ends [find_timing_paths -from [get_clocks dac_clk$lane] -to $ports -path_delay max \
    -corner slow -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] != [llength $ports]} {
    line $report "FAIL  lane $lane: [llength $ends] timed paths for [llength $ports] ports"
    incr failures
    continue
  }
  set clock [clock_arrival $clock_pin slow dac_clk$lane]
  set worst ""
  foreach end $ends {
    set points [$end points]
    set at_lane [expr {[[lindex $points 0] arrival] * 1e12}]
    set at_port [expr {[[lindex $points end] arrival] * 1e12}]
    set slack [expr {[$end slack] * 1e12}]
    set row [list [get_full_name [$end pin]] $clock [expr {$at_lane - $clock}] [expr {$at_port - $at_lane}] \
      [expr {$clock + $at_port - $at_lane}] $slack]
    if {$worst eq "" || $slack < [lindex $worst end]} {
      set worst $row
    }
    lassign $row port clock_part lane_part output_part top_part
    if {$slack < 0 || $lane_part > $lane_share || $top_part > $top_share} {
      line $report [format "FAIL  %-16s lane %.1f ps, top %.1f ps, slack %.1f ps" $port $lane_part $top_part $slack]
      incr failures
    }
  }
  line $report [format "%-6s %-16s %8.1f %8.1f %8.1f %8.1f %8.1f" $lane {*}$worst]
}

line $report [format "%s  lane at most %.0f ps, top at most %.0f ps, no negative slack" \
  [expr {$failures ? "FAIL" : "pass"}] $lane_share $top_share]
close $report
if {$failures} {
  exit 1
}
