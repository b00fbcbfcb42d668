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
set clock_pins {}
foreach pin [memory_clock_pins] {
  set cell [get_full_name [$pin instance]]
  if {![dict exists $clock_pins $cell]} {
    lappend offsets [list memory [get_full_name $pin] $pin]
  }
  dict lappend clock_pins $cell [get_property $pin lib_pin_name]
}
foreach buffer [get_cells -quiet useful_skew*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend offsets [list register [get_full_name $pin] $pin]
    dict set clock_pins [get_full_name [$pin instance]] [get_property $pin lib_pin_name]
  }
}

# An offset moves a clock pin by d from the register mean, negative when
# early. Without it, a path captured at the pin gains d of hold and loses
# d of setup, and a path launched from it the other way round. The same
# path is kept, because every path into or out of the cell moves alike.
set checks {
  {hold  capture  1}
  {setup launch   1}
  {setup capture -1}
  {hold  launch  -1}
}
set rows {}
set offset_rows {}

line $report [format "%-36s %8s %8s  %-7s %9s %9s  %s" pin slow fast check with without path]
foreach entry [lsort -index 1 $offsets] {
  lassign $entry kind name pin
  set cell [$pin instance]
  foreach corner {slow fast} {
    dict set offset $corner [expr {[clock_arrival $pin $corner core_clk] - [dict get $means $corner]}]
  }
  set slow_offset [dict get $offset slow]
  set fast_offset [dict get $offset fast]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]

  if {abs($slow_offset) > $offset_limit || abs($fast_offset) > $offset_limit} {
    line $report [format "FAIL  %s offset %.1f ps (slow), %.1f ps (fast), over %.0f" $name $slow_offset $fast_offset $offset_limit]
    incr failures
  }
  if {$kind eq "memory" && $slow_offset > -$least_early} {
    line $report [format "FAIL  %s is not clocked early: %.1f ps" $name $slow_offset]
    incr failures
  }

  # The checks that the offset helps are served, the others pay for it.
  foreach check $checks {
    lassign $check type side sign
    if {$type eq "setup"} {
      set corner slow
      set delay max
    } else {
      set corner fast
      set delay min
    }
    set shift [expr {$sign * [dict get $offset $corner]}]
    set role [expr {$shift < 0 ? "served" : "pays"}]
    if {$side eq "capture"} {
      set path [worst_end -to $inputs -path_delay $delay -corner $corner]
    } else {
      set path [worst_end -from $cell -path_delay $delay -corner $corner]
    }
    if {$path eq ""} {
      line $report [format "%-36s %8.1f %8.1f  %-7s %9s %9s  none (%s)" $name $slow_offset $fast_offset $type - - $role]
      lappend rows [list $name $role $type {} {} {} {}]
      continue
    }
    lassign $path from to with
    set without [expr {$with + $shift}]
    line $report [format "%-36s %8.1f %8.1f  %-7s %9.1f %9.1f  %s -> %s (%s)" $name $slow_offset $fast_offset \
      $type $with $without $from $to $role]
    lappend rows [list $name $role $type $with $without $from $to]
    if {$role eq "served" && $with < 0} {
      line $report "FAIL  $name: the path it serves still fails"
      incr failures
    }
    if {$role eq "served" && $kind eq "register" && $without >= 0} {
      line $report "FAIL  $name: the path it serves meets without it"
      incr failures
    }
  }
  dict set offset_rows $name [list $kind [get_full_name $cell] $slow_offset $fast_offset]
}

# Written reasons
# An offset takes the reason of the first [[timing.offset]] entry of the
# sign-off configuration whose names match its cell. The schedule is
# written only when every offset passes and has a reason.
set writing [expr {[info exists ::env(DOC)] && $::env(DOC) ne ""}]
if {$writing} {
  set config $::env(OFFSET_CONFIG)
  set text [read [open $config]]
  set starts [lmap match [regexp -all -inline -indices -line {^[ \t]*\[\[?[A-Za-z_]} $text] {lindex $match 0}]
  lappend starts [string length $text]
  set entries {}
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set body [string range $text $start [expr {$end - 1}]]
    if {![regexp {^\s*\[\[timing\.offset\]\]} $body]} {
      continue
    }
    regsub -all -line {^\s*#.*$} $body {} body
    if {![regexp {\mname\s*=\s*(\[[^\]]*\]|"[^"]*")} $body -> names]
        || ![regexp {\mreason\s*=\s*"((?:[^"\\]|\\.)*)"} $body -> reason]} {
      line $report "FAIL  an offset entry of $config has no name or no reason"
      incr failures
      continue
    }
    set patterns [lmap {match pattern} [regexp -all -inline {"([^"]*)"} $names] {set pattern}]
    lappend entries [list $patterns $reason]
  }

  set reasons {}
  dict for {name values} $offset_rows {
    set cell [lindex $values 1]
    foreach entry $entries {
      lassign $entry patterns reason
      foreach pattern $patterns {
        if {[string match $pattern $cell] && ![dict exists $reasons $cell]} {
          dict set reasons $cell $reason
        }
      }
    }
    if {![dict exists $reasons $cell]} {
      line $report "FAIL  $cell has no written reason in $config"
      incr failures
    }
  }
}

line $report [format "%s  %d offsets, each within %.0f ps, memories at least %.0f ps early, served paths met%s" \
  [expr {$failures ? "FAIL" : "pass"}] [llength $offsets] $offset_limit $least_early \
  [expr {$writing ? ", every offset with a written reason" : ""}]]
close $report
if {$failures} {
  exit 1
}
if {!$writing} {
  exit
}

proc signed {value} {
  if {$value eq ""} {
    return "--"
  }
  return [format "%+.1f" $value]
}

# Simple reStructuredText table, columns as wide as their widest entry
proc table {channel header body} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $body {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule " "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] " "]]
  puts $channel $rule
  foreach row $body {
    puts $channel [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]]
  }
  puts $channel $rule
  puts $channel ""
}

proc paragraph {channel text} {
  set line ""
  foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      puts $channel $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $channel $line
  puts $channel ""
}

proc heading {channel text mark} {
  puts $channel $text
  puts $channel [string repeat $mark [string length $text]]
  puts $channel ""
}

set run $::env(RUN)
set memory_offsets {}
set register_count 0
dict for {name values} $offset_rows {
  lassign $values kind cell slow_offset fast_offset
  if {$kind eq "memory"} {
    lappend memory_offsets [list $slow_offset $fast_offset]
  } else {
    incr register_count
  }
}
set slow_values [lsort -real [lmap pair $memory_offsets {expr {-[lindex $pair 0]}}]]
set fast_values [lsort -real [lmap pair $memory_offsets {expr {-[lindex $pair 1]}}]]

set doc [open $::env(DOC).new w]
# DOC_COMMAND names the make command where it is not the released top's
set doc_command "make skew-schedule-doc RUN=$run"
if {[info exists ::env(DOC_COMMAND)] && $::env(DOC_COMMAND) ne ""} {
  set doc_command $::env(DOC_COMMAND)
}
puts $doc ".. Generated by scripts/skew_schedule.tcl from the routed top ($doc_command)."
puts $doc ""
heading $doc "Skew schedule" =
set wires "estimated wires"
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set wires "``[file tail $::env(SPEF_FILE)]``"
}
paragraph $doc "This schedule is taken from run $run, on the routed top\
  (``[file tail $::env(DB_FILE)]`` with $wires).\
  Every figure in it is an estimate, because the memories' Liberty views\
  (``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_32x46``) are\
  typical only and stand at SS and FF alike, with the 10% derate of the\
  constraints."
paragraph $doc [format "An offset is the clock arrival at a pin less the mean arrival at the top's\
  own ``core_clk`` registers (%.1f ps at SS, %.1f ps at FF), so an early pin\
  has a negative offset. Setup is timed at SS and hold at FF. The slack\
  without an offset is that of the same path with the pin moved back to the\
  mean, because every path into or out of that cell moves alike." \
  [dict get $means slow] [dict get $means fast]]
set summary {}
if {[llength $memory_offsets]} {
  lappend summary [format "The %d memories are clocked %.1f to %.1f ps early at SS and %.1f to\
    %.1f ps early at FF, within the specification's %.0f ps." [llength $memory_offsets] \
    [lindex $slow_values 0] [lindex $slow_values end] [lindex $fast_values 0] [lindex $fast_values end] \
    $offset_limit]
}
if {$register_count == 0} {
  lappend summary "No register has an offset of its own."
} else {
  lappend summary "$register_count registers have offsets of their own."
}
paragraph $doc [join $summary " "]

heading $doc Offsets -
set body {}
dict for {name values} $offset_rows {
  lassign $values kind cell slow_offset fast_offset
  set pins [join [lmap pin [lsort [dict get $clock_pins $cell]] {format "``%s``" $pin}] ", "]
  lappend body [list "``$cell``" $pins $kind [signed $slow_offset] [signed $fast_offset]]
}
table $doc {Cell {Clock pins} Kind {SS (ps)} {FF (ps)}} $body

heading $doc "Paths and reasons" -
paragraph $doc "For each offset, the worst path of each check that it serves and of each\
  that pays for it, with its slack in ps."
dict for {name values} $offset_rows {
  set cell [lindex $values 1]
  heading $doc "``$cell``" ~
  set body {}
  foreach row $rows {
    lassign $row row_name role type with without from to
    if {$row_name ne $name} {
      continue
    }
    set corner [expr {$type eq "setup" ? "SS" : "FF"}]
    set path [expr {$from eq "" ? "none" : "``$from`` to ``$to``"}]
    lappend body [list $role "$type, $corner" [signed $with] [signed $without] $path]
  }
  table $doc {Role Check With Without Path} $body
  paragraph $doc "Reason: [string trimright [dict get $reasons $cell] .]."
}
close $doc
file rename -force $::env(DOC).new $::env(DOC)
