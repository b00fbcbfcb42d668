# Area of the hold cells against the top's own cell area, with the worst hold slack at FF

source [file dirname [info script]]/../flow/txeq/setup.tcl
source [file dirname [info script]]/../flow/lib/top_backend.tcl

load_top_layout

# Hold repair names its cells hold*. The top's own area leaves out the
# partitions, memories, taps, fill and the spare cells.
set share_limit [expr {$::env(SHARE_LIMIT)}]
set block [ord::get_db_block]
set hold_area 0.0
set hold_cells 0
set own_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]
      || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
    continue
  }
  set own_area [expr {$own_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set share [expr {100.0 * $hold_area / $own_area}]
puts [format "spares left out of the own area: %d cells, %.1f um2" $spare_cells $spare_area]
set worst [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
set hold_slack [expr {[$worst slack] * 1e12}]

set report [open $::env(REPORT) w]
foreach channel [list $report stdout] {
  puts $channel [format "%-40s %8s %10s %10s %8s %10s" layout cells hold_um2 own_um2 share hold_ps]
  puts $channel [format "%-40s %8d %10.1f %10.1f %7.2f%% %10.1f" [file tail $::env(DB_FILE)] $hold_cells \
    $hold_area $own_area $share $hold_slack]
  puts $channel [format "%s  hold cells under %.1f%% of the top's own area" \
    [expr {$share >= $share_limit ? "FAIL" : "pass"}] $share_limit]
}
close $report
if {$share >= $share_limit} {
  exit 1
}
