# Flat timing of the top with its four lanes read as routed netlists

source [file dirname [info script]]/../flow/lib/shift_gates.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# Kit and memory views at one corner
# The first file of each group is the one sign-off reads, where the kit
# has two dates of a library.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach memory {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Both netlists, linked at the top
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design txeq

set lanes [lsort [lmap cell [get_cells -filter "ref_name == txeq_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  puts "FAIL  [llength $lanes] lane instances linked, 4 expected"
  exit 1
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach {lane spef} $::env(LANE_SPEFS) {
  read_spef -path $lane $spef
}

# Constraints of the mode, behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
open_gates_in_shift $::env(SDC_FILE)

# The SDC sets the output loads after the parasitics are read, and the
# timer leaves those nets on their old load until the SPEF is read again.
read_spef $::env(TOP_SPEF)

# Paths through any lane pin cross the partition boundary.
set boundary [get_pins -of_objects [get_cells $lanes]]
set failures 0
set report [open $::env(REPORT) w]

proc line {channel text} {
  puts $channel $text
  puts $text
}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Annotation
# The timer lists the drivers of unloaded nets too (the spare outputs of
# adders, for example), which no SPEF carries, so only loaded nets count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set rows [split [string trim $annotation] \n]
set unannotated {}
foreach row $rows {
  set name [string trim $row]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    lappend unannotated $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists partial]} {
  line $report "FAIL  no annotation report"
  incr failures
} elseif {[llength $unannotated] || $partial} {
  line $report "FAIL  [llength $unannotated] loaded drivers unannotated and $partial partly annotated"
  foreach name [lrange $unannotated 0 9] {
    line $report "      $name"
  }
  incr failures
} else {
  line $report "pass  every loaded net annotated"
}

# Worst slack, overall and across the boundary
if {$corner eq "SS"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set overall [worst $side]
set crossing [worst $side -through $boundary]
foreach {scope slack} [list overall $overall boundary $crossing] {
  if {$slack eq ""} {
    line $report "FAIL  $mode $corner $check $scope: no path timed"
    incr failures
  } elseif {$slack < 0} {
    line $report [format "FAIL  %s %s %s %s slack %.1f ps" $mode $corner $check $scope $slack]
    incr failures
  } else {
    line $report [format "pass  %s %s %s %s slack %.1f ps" $mode $corner $check $scope $slack]
  }
}

# Across the boundary between cells, port paths aside
# Port budgets count from the mean arrival of every register's clock, and
# in a flat run the lanes' registers move that mean, so these paths are
# told apart from those that stay inside the chip.
set inside ""
foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set points [$end points]
  if {[[[lindex $points 0] pin] is_top_level_port] || [[$end pin] is_top_level_port]} {
    continue
  }
  set inside [expr {[$end slack] * 1e12}]
  line $report [format "note  %s %s %s boundary without ports slack %.1f ps, %s to %s" $mode $corner $check \
    $inside [get_full_name [[lindex $points 0] pin]] [get_full_name [$end pin]]]
  break
}
if {$inside eq ""} {
  line $report "FAIL  $mode $corner $check boundary without ports: no path timed"
  incr failures
}

# Worst paths
puts $report ""
puts $report "Worst $check paths across the boundary"
close $report
report_checks -path_delay $side -through $boundary -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $::env(REPORT)
set report [open $::env(REPORT) a]
puts $report ""
puts $report "Worst $check paths overall"
close $report
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $::env(REPORT)

if {$failures} {
  exit 1
}
