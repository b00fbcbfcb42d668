# Insertion delay and skew of every clock of the laid-out top, at both corners

source [file dirname [info script]]/../flow/txeq/setup.tcl
source [file dirname [info script]]/../flow/lib/top_backend.tcl

load_top_layout

# The registers of a clock may spread by the tree's limit and its routing
# reserve. The partitions' registers, at their pins' arrival plus the
# insertion delay of the views, must sit that close to the top's mean.
set skew_limit [expr {$::env(SKEW_LIMIT)}]
set balance_limit [expr {$::env(BALANCE_LIMIT)}]
set views [dict create slow $::env(LANE_SLOW_VIEW) fast $::env(LANE_FAST_VIEW)]
set report [open $::env(REPORT) w]
set failures 0

proc line {channel text} {
  puts $channel $text
  puts $text
}

line $report [format "%-9s %-5s %9s %9s %9s %9s %7s  %s" clock corner registers least mean greatest skew partitions]
foreach clock_name {core_clk dac_clk0 dac_clk1 dac_clk2 dac_clk3 mon_clk} {
  set registers [register_clock_pins $clock_name]
  set lane_pins {}
  foreach pin [get_pins -quiet u_lane*/*clk] {
    if {[clock_arrival $pin slow $clock_name] ne ""} {
      lappend lane_pins $pin
    }
  }
  foreach corner {slow fast} {
    set lanes {}
    set lane_times {}
    foreach pin $lane_pins {
      set inside [view_insertion [dict get $views $corner] [get_property $pin lib_pin_name]]
      lappend lanes [format "%s %.1f+%.1f" [get_full_name $pin] [clock_arrival $pin $corner $clock_name] $inside]
      lappend lane_times [expr {[clock_arrival $pin $corner $clock_name] + $inside}]
    }
    if {[llength $registers] == 0} {
      line $report [format "%-9s %-5s %9d %9s %9s %9s %7s  %s" $clock_name $corner 0 - - - - [join $lanes ", "]]
      continue
    }
    lassign [arrival_spread $registers $corner] mean least greatest count
    set skew [expr {$greatest - $least}]
    line $report [format "%-9s %-5s %9d %9.1f %9.1f %9.1f %7.1f  %s" $clock_name $corner $count \
      $least $mean $greatest $skew [join $lanes ", "]]
    if {$count != [llength $registers]} {
      line $report "FAIL  $clock_name: [expr {[llength $registers] - $count}] registers without a clock arrival"
      incr failures
    }
    if {$skew > $skew_limit} {
      line $report [format "FAIL  %s at %s: skew %.1f ps over %.1f" $clock_name $corner $skew $skew_limit]
      incr failures
    }
    foreach time $lane_times {
      if {abs($time - $mean) > $balance_limit} {
        line $report [format "FAIL  %s at %s: a partition's registers at %.1f ps, %.1f from the top's mean" \
          $clock_name $corner $time [expr {$time - $mean}]]
        incr failures
      }
    }
  }
}

line $report [format "%s  skew at most %.0f ps, partitions within %.0f ps of the top's mean" \
  [expr {$failures ? "FAIL" : "pass"}] $skew_limit $balance_limit]
close $report
if {$failures} {
  exit 1
}
