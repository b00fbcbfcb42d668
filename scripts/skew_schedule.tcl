# Every clock offset of the laid-out top, the paths it serves and their slack with and without it

source [file dirname [info script]]/../flow/txeq/setup.tcl
source [file dirname [info script]]/../flow/lib/top_backend.tcl

load_top_layout

# Memories are clocked early, between least_early and offset_limit ahead of
# the register mean. A register clocked late for a path must need it,
# which is to say that the path fails without the offset.
set offset_limit [expr {$::env(OFFSET_LIMIT)}]
set least_early [expr {$::env(LEAST_EARLY)}]
set report [open $::env(REPORT) w]
set failures 0

proc line {channel text} {
  puts $channel $text
  puts $text
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  return [list [get_full_name [$end startpoint]] [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}

# Offsets
set means {}
foreach corner {slow fast} {
  dict set means $corner [lindex [arrival_spread [register_clock_pins core_clk] $corner] 0]
}
# A memory's read and write clocks share one net, so its first clock pin
# stands for both.
set offsets {}
set seen {}
foreach pin [memory_clock_pins] {
  set cell [get_full_name [$pin instance]]
  if {$cell ni $seen} {
    lappend seen $cell
    lappend offsets [list memory $pin]
  }
}
foreach buffer [get_cells -quiet useful_skew*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend offsets [list register $pin]
  }
}

line $report [format "%-36s %8s %8s  %-7s %9s %9s  %s" pin slow fast check with without path]
foreach entry $offsets {
  lassign $entry kind pin
  set name [get_full_name $pin]
  set cell [$pin instance]
  foreach corner {slow fast} {
    dict set offset $corner [expr {[clock_arrival $pin $corner core_clk] - [dict get $means $corner]}]
  }
  set slow_offset [dict get $offset slow]
  set fast_offset [dict get $offset fast]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]

  # An early clock serves hold into the cell and setup out of it, and a
  # late one setup into it. The other checks pay for it.
  set rows {}
  if {$kind eq "memory"} {
    lappend rows [list hold served [worst_end -to $inputs -path_delay min -corner fast] $fast_offset]
    lappend rows [list setup served [worst_end -from $cell -path_delay max -corner slow] [expr {-$slow_offset}]]
    lappend rows [list setup pays [worst_end -to $inputs -path_delay max -corner slow] $slow_offset]
  } else {
    lappend rows [list setup served [worst_end -to $inputs -path_delay max -corner slow] $slow_offset]
    lappend rows [list hold pays [worst_end -to $inputs -path_delay min -corner fast] $fast_offset]
    lappend rows [list setup pays [worst_end -from $cell -path_delay max -corner slow] [expr {-$slow_offset}]]
  }

  if {abs($slow_offset) > $offset_limit || abs($fast_offset) > $offset_limit} {
    line $report [format "FAIL  %s offset %.1f ps (slow), %.1f ps (fast), over %.0f" $name $slow_offset $fast_offset $offset_limit]
    incr failures
  }
  if {$kind eq "memory" && $slow_offset > -$least_early} {
    line $report [format "FAIL  %s is not clocked early: %.1f ps" $name $slow_offset]
    incr failures
  }
  foreach row $rows {
    lassign $row check role path shift
    if {$path eq ""} {
      line $report [format "%-36s %8.1f %8.1f  %-7s %9s %9s  none" $name $slow_offset $fast_offset $check - -]
      continue
    }
    lassign $path from to with
    set without [expr {$with + $shift}]
    line $report [format "%-36s %8.1f %8.1f  %-7s %9.1f %9.1f  %s -> %s (%s)" $name $slow_offset $fast_offset \
      $check $with $without $from $to $role]
    if {$role eq "served" && $with < 0} {
      line $report "FAIL  $name: the path it serves still fails"
      incr failures
    }
    if {$role eq "served" && $kind eq "register" && $without >= 0} {
      line $report "FAIL  $name: the path it serves meets without it"
      incr failures
    }
  }
}

line $report [format "%s  %d offsets, each within %.0f ps, memories at least %.0f ps early, served paths met" \
  [expr {$failures ? "FAIL" : "pass"}] [llength $offsets] $offset_limit $least_early]
close $report
if {$failures} {
  exit 1
}
