# Insertion delay and skew of every clock of the laid-out top, in one mode at both corners

source [file dirname [info script]]/../flow/txeq/setup.tcl
source [file dirname [info script]]/../flow/lib/top_backend.tcl

load_top_layout

# In functional mode the registers of a clock may spread by the tree's
# limit and its routing reserve, and the partitions' registers, at their
# pins' arrival plus the insertion delay of the views, must sit that close
# to the top's mean. In both modes every clock is held to the targets:
# insertion to the latest register or memory, skew over the registers of
# both levels, and each memory's scheduled offset from the top's register
# mean. A lane's registers span its pin's arrival plus the min and the max
# clock tree path of its view.
set mode $::env(MODE)
set skew_limit [expr {$::env(SKEW_LIMIT)}]
set balance_limit [expr {$::env(BALANCE_LIMIT)}]
set insertion_limit [expr {$::env(INSERTION_LIMIT)}]
set target_skew [expr {$::env(TARGET_SKEW)}]
set offset_limit [expr {$::env(OFFSET_LIMIT)}]
set views [dict create slow $::env(LANE_SLOW_VIEW) fast $::env(LANE_FAST_VIEW)]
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

switch $mode {
  func { set clocks {core_clk dac_clk0 dac_clk1 dac_clk2 dac_clk3 mon_clk} }
  shift { set clocks {scan_clk} }
  default { error "MODE must be func or shift" }
}

line $report [format "%-5s %-9s %-5s %9s %9s %9s %9s %7s  %s" mode clock corner registers least mean greatest skew partitions]
foreach clock_name $clocks {
  set registers [register_clock_pins $clock_name]
  set lane_pins {}
  foreach pin [get_pins -quiet u_lane*/*clk] {
    if {[clock_arrival $pin slow $clock_name] ne ""} {
      lappend lane_pins $pin
    }
  }
  set memory_pins {}
  foreach pin [memory_clock_pins] {
    if {[clock_arrival $pin slow $clock_name] ne ""} {
      lappend memory_pins $pin
    }
  }
  if {[llength $registers] + [llength $lane_pins] == 0} {
    fail $report "$clock_name: no register or partition on its tree"
    continue
  }

  foreach corner {slow fast} {
    set view [dict get $views $corner]

    # Partitions' registers
    set lanes {}
    set lane_early {}
    set lane_late {}
    foreach pin $lane_pins {
      set name [get_property $pin lib_pin_name]
      set time [clock_arrival $pin $corner $clock_name]
      set earliest [view_insertion $view $name min]
      set latest [view_insertion $view $name max]
      lappend lanes [format "%s %.1f+%.1f" [get_full_name $pin] $time $latest]
      lappend lane_early [expr {$time + $earliest}]
      lappend lane_late [expr {$time + $latest}]
    }

    # The top's own registers
    set mean ""
    if {[llength $registers] == 0} {
      line $report [format "%-5s %-9s %-5s %9d %9s %9s %9s %7s  %s" $mode $clock_name $corner 0 - - - - [join $lanes ", "]]
      set least [tcl::mathfunc::min {*}$lane_early]
      set greatest [tcl::mathfunc::max {*}$lane_late]
    } else {
      lassign [arrival_spread $registers $corner] mean least greatest count
      set skew [expr {$greatest - $least}]
      line $report [format "%-5s %-9s %-5s %9d %9.1f %9.1f %9.1f %7.1f  %s" $mode $clock_name $corner $count \
        $least $mean $greatest $skew [join $lanes ", "]]
      if {$count != [llength $registers]} {
        fail $report "$clock_name: [expr {[llength $registers] - $count}] registers without a clock arrival"
      }
      if {$mode eq "func" && $skew > $skew_limit} {
        fail $report [format "%s at %s: skew %.1f ps over %.1f" $clock_name $corner $skew $skew_limit]
      }
      if {$mode eq "func"} {
        foreach time $lane_late {
          if {abs($time - $mean) > $balance_limit} {
            fail $report [format "%s at %s: a partition's registers at %.1f ps, %.1f from the top's mean" \
              $clock_name $corner $time [expr {$time - $mean}]]
          }
        }
      }
      set least [tcl::mathfunc::min $least {*}$lane_early]
      set greatest [tcl::mathfunc::max $greatest {*}$lane_late]
    }

    # Targets over both levels
    set insertion $greatest
    set offsets {}
    foreach pin $memory_pins {
      set time [clock_arrival $pin $corner $clock_name]
      set insertion [expr {max($insertion, $time)}]
      if {$mean ne ""} {
        lappend offsets [expr {$time - $mean}]
      }
    }
    set skew [expr {$greatest - $least}]
    set text [format "%-5s %-9s %-5s insertion %.1f ps, skew %.1f ps from %.1f to %.1f over both levels' registers" \
      $mode $clock_name $corner $insertion $skew $least $greatest]
    if {[llength $offsets]} {
      append text [format ", %d memory pins offset %.1f to %.1f ps" [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    line $report $text
    if {$insertion > $insertion_limit} {
      fail $report [format "%s at %s in %s mode: insertion %.1f ps over %.1f" $clock_name $corner $mode \
        $insertion $insertion_limit]
    }
    if {$skew > $target_skew} {
      fail $report [format "%s at %s in %s mode: skew %.1f ps over %.1f" $clock_name $corner $mode \
        $skew $target_skew]
    }
    foreach offset $offsets {
      if {abs($offset) > $offset_limit} {
        fail $report [format "%s at %s in %s mode: a memory clock pin offset %.1f ps, beyond %.1f" \
          $clock_name $corner $mode $offset $offset_limit]
      }
    }
  }
}

line $report [format "%s  %s mode: insertion at most %.0f ps, skew at most %.0f ps, memory offsets within %.0f ps%s" \
  [expr {$failures ? "FAIL" : "pass"}] $mode $insertion_limit $target_skew $offset_limit \
  [expr {$mode eq "func" ? [format ", the top's registers within %.0f ps, partitions within %.0f ps of their mean" \
    $skew_limit $balance_limit] : ""}]]
close $report
if {$failures} {
  exit 1
}
