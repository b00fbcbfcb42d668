# Synthesis of one level at the slow corner

set options [dict merge {blackbox {} views {} resets {} threads 4} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# Kit views, slow corner
# LVT is named first, so the flops are LVT, as in the layout's clock tree.
# The memories, and the lane's view from layout where it is given, come
# last because the first library sets the time unit (ps).
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
lappend libraries {*}[dict get $options views]
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

set file [open $out/libraries.txt w]
puts $file [join $libraries \n]
close $file

# Cells
# Thin cells crowd the M1 pins, scan flops are placed by the scan step, and
# clock gates come only from the RTL. DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan
# twin, so a flop mapped to them could not be swapped to SDFH later.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers
# Registers keep their RTL names and values, so that sign-off can pair them
# with the RTL, and constant or equal ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}

# Sources
set file [open [dict get $options sources]]
set sources [split [string trim [read $file]] \n]
close $file
foreach box [dict get $options blackbox] {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions $sources

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/stat.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

# Counts for the run records: standard cells, those without buffers, flops,
# and the share of each Vt. Memories and black boxes are counted apart.
set cells 0
set buffers 0
set blocks {}
set flops 0
array set by_vt {L 0 R 0 SL 0}
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    lappend blocks $master
    continue
  }
  incr cells
  incr by_vt($vt)
  if {[string match DFF* $master]} {
    incr flops
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  }
}
set file [open $out/counts.txt w]
puts $file "cells $cells"
puts $file "cells_without_buffers [expr {$cells - $buffers}]"
puts $file "buffers $buffers"
puts $file "flops $flops"
puts $file [format "area_um2 %.1f" $area]
foreach vt {L R SL} {
  puts $file [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
}
puts $file "blocks [llength $blocks] [lsort -unique $blocks]"
puts $file [format "worst_slack_ps %.1f" [worst_slack -max]]
close $file

write_netlist $out/synth.v
