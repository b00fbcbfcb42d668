# Worst slack of each path class of one level in one mode at one corner

source [file dirname [info script]]/../flow/lib/shift_gates.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

# Kit and memory views at one corner
# The first file of each group is the one sign-off reads, where the kit
# has two dates of a library.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
set memory_masters {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64}
foreach memory $memory_masters {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

set report [open $::env(REPORT) w]
set failures 0

proc line {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  line "FAIL  $text"
  incr ::failures
}

# Netlists and parasitics
# The top is read flat, its four lanes as the lane's routed netlist with
# the lane's SPEF under each instance.
read_verilog $::env(LANE_NETLIST)
if {$level eq "txeq"} {
  read_verilog $::env(TOP_NETLIST)
  link_design txeq
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == txeq_lane" *] { get_full_name $cell }]]
  if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    fail "lanes linked: $lanes"
  }
  set own_spef $::env(TOP_SPEF)
  read_spef $own_spef
  foreach {lane spef} $::env(LANE_SPEFS) {
    read_spef -path $lane $spef
  }
} else {
  link_design txeq_lane
  set own_spef $::env(LANE_SPEF)
  read_spef $own_spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
open_gates_in_shift $::env(SDC_FILE)

# The SDC sets the output loads after the parasitics are read, and the
# timer leaves those nets on their old load until the SPEF is read again.
read_spef $own_spef

# Annotation
# Drivers of unloaded nets (spare adder outputs) carry no parasitics, so
# only loaded nets count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach row [split [string trim $annotation] \n] {
  set name [string trim $row]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    incr unannotated
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation report"
} elseif {$unannotated || $partial} {
  fail "$unannotated loaded drivers unannotated and $partial partly annotated"
} else {
  line "pass  every loaded net annotated"
}

# Query helpers
# Each fails the class when one of its patterns matches nothing, so that a
# stale name never narrows a class unseen.
proc objects {kind patterns} {
  set found {}
  foreach pattern $patterns {
    set matches [get_$kind -quiet $pattern]
    if {![llength $matches]} {
      error "no $kind match $pattern"
    }
    lappend found {*}$matches
  }
  return $found
}
proc cells {args} { objects cells $args }
proc pins {args} { objects pins $args }
proc ports {args} { objects ports $args }
proc clocks {args} { objects clocks $args }

# Classes
# Each entry: key, title, the checks of each mode and the path query. Setup
# is taken at SS, hold at SS and at FF. A class must have a path in every
# mode and check that it names.
set classes {}
proc class {key title checks query {least_hold 0}} {
  lappend ::classes [list $key $title $checks $query $least_hold]
}

set both {func {setup hold} shift {setup hold}}

# Raw resets and, in functional mode, scan ports have a set_max_delay bound
# and no hold check.
set bounded {func setup shift setup}
set scan_ports {func setup shift {setup hold}}

if {$level eq "txeq"} {
  # Weight reads across the boundary
  foreach lane {0 1 2 3} {
    class weight_read_$lane "Weight read, lane $lane" $both \
      "-from {cells u_weight_ram$lane.u_macro} -through {pins u_lane$lane/wt_rdata*}
       -to {pins u_lane$lane/u_bin_eq.m_wr*/D u_lane$lane/u_bin_eq.m_wi*/D u_lane$lane/u_bin_eq.m_vr*/D u_lane$lane/u_bin_eq.m_vi*/D}"
  }
  foreach lane {0 1 2 3} {
    class weight_address_$lane "Weight address, lane $lane" $both \
      "-through {pins u_lane$lane/wt_raddr* u_lane$lane/wt_ren}
       -to {pins u_weight_ram$lane.u_macro/raddr_in* u_weight_ram$lane.u_macro/ren_in}"
  }

  # Accumulator read-modify-write
  class accumulator_loop "Accumulator add and bypass loop" $both {
    -from {cells u_adapt.u_acc_pipe.*} -to {pins u_adapt.u_acc_pipe.s2_sum*/D}
  }
  class accumulator_bypass "Accumulator bypass (s2_sum, s3_sum into s2_sum)" $both {
    -from {cells u_adapt.u_acc_pipe.s2_sum* u_adapt.u_acc_pipe.s3_sum*} -to {pins u_adapt.u_acc_pipe.s2_sum*/D}
  }
  class accumulator_read "Accumulator memory read into the adder" $both {
    -from {cells u_adapt.u_accum_ram.u_macro} -to {pins u_adapt.u_acc_pipe.s2_sum*/D}
  }
  class accumulator_address "Accumulator read address" $both {
    -to {pins u_adapt.u_accum_ram.u_macro/raddr_in* u_adapt.u_accum_ram.u_macro/ren_in}
  }

  # Shared transform and gradient
  class shared_multipliers "Shared transform, complex multipliers" $both {
    -to {pins u_adapt.u_gradient.u_transform.*u_twiddle.*/D u_adapt.u_gradient.u_transform.u_split.u_rotate.*/D}
  }
  class shared_feedback "Shared transform, one-word feedback (last stage)" $both {
    -to {pins u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_re*/D u_adapt.u_gradient.u_transform.g_stage[3].u_stage.u_butterfly.line_im*/D}
  }
  class gradient_multipliers "Gradient multipliers" $both {
    -to {pins u_adapt.u_gradient.product_*/D}
  }
  class capture_reads "Capture memory reads" $both {
    -from {cells u_adapt.u_ref_ram.u_macro u_adapt.u_loop_ram.u_macro}
  }

  # Memory writes
  foreach memory {u_weight_ram0 u_weight_ram1 u_weight_ram2 u_weight_ram3 u_adapt.u_accum_ram} {
    class write_$memory "Writes into $memory" $both \
      "-to {pins $memory.u_macro/wdata_in* $memory.u_macro/waddr_in* $memory.u_macro/wen_in}"
  }
  foreach memory {u_adapt.u_ref_ram u_adapt.u_loop_ram} {
    class write_$memory "Writes into $memory" $both \
      "-to {pins $memory.u_macro/wd_in* $memory.u_macro/addr_in* $memory.u_macro/we_in $memory.u_macro/ce_in}"
  }

  # Lane boundaries
  foreach lane {0 1 2 3} {
    class into_lane_$lane "Into lane $lane" $both \
      "-through {pins u_lane$lane/frm_* u_lane$lane/wt_rdata* u_lane$lane/wt_page u_lane$lane/ctl_*
                        u_lane$lane/scan_in* u_lane$lane/core_rst_n u_lane$lane/dac_rst_n}"
    class out_of_lane_$lane "Out of lane $lane" $both \
      "-through {pins u_lane$lane/wt_raddr* u_lane$lane/wt_ren u_lane$lane/wt_page_act u_lane$lane/lst_*
                        u_lane$lane/dac_data* u_lane$lane/dac_valid u_lane$lane/scan_out*}"
  }

  # Ports by interface
  class port_sample "Sample input (smp_*, frames and packets)" $both {
    -from {ports smp_*}
  }
  class packets "Packets (beat register to decoder)" $both {
    -from {cells u_smp_rx.beat_*} -to {pins u_pkt_dec.*/D}
  }
  class registers "Register block (u_regs)" $both {
    -to {pins u_regs.*/D}
  }
  class status_queue "Status queue writes (register reads and events)" $both {
    -to {pins u_status.queue_*/D}
  }

  # Paths of release 1.5's spares, which must keep the 7 ps of hold that the
  # top's repair keeps (hold_margin in flow/txeq/setup.tcl)
  set hold_margin 7
  class read_only_set "ERRORS bit 9 set by a write to a read-only register" $both {
    -through {pins spare_047_oai21/Y} -to {pins u_regs.errors\[9\]*/D}
  } $hold_margin
  class errors9_read "ERRORS bit 9 read into the status queue" $both {
    -from {cells u_regs.errors\[9\]*} -to {pins u_status.queue_data\[*\]\[9\]*/D}
  } $hold_margin
  class id_read "ID bits 1:0 read into the status queue" $both {
    -through {pins spare_048_or2/Y spare_048_and2/Y}
  } $hold_margin
  class port_loopback "Loopback input (lb_*)" $both {
    -from {ports lb_*}
  }
  class port_status "Status output (sts_*)" $both {
    -to {ports sts_*}
  }
  class port_dac "DAC outputs (dac_data*, dac_valid*)" $both {
    -to {ports dac_data* dac_valid*}
  }
  class port_resets "Reset inputs" $bounded {
    -from {ports core_rst_n dac_rst_n* mon_rst_n}
  }
  class port_scan_in "Scan inputs" $scan_ports {
    -from {ports scan_in*}
  }
  class port_scan_out "Scan outputs" $scan_ports {
    -to {ports scan_out*}
  }

  # Crossings, bounded by set_max_delay
  class loopback_to_core "Loopback FIFO, mon_clk to core_clk" {func setup} {
    -from {clocks mon_clk} -to {clocks core_clk}
  }
  class core_to_loopback "Loopback FIFO, core_clk to mon_clk" {func setup} {
    -from {clocks core_clk} -to {clocks mon_clk}
  }
  class core_to_dac "DAC FIFOs, core_clk to dac_clk0-3" {func setup} {
    -from {clocks core_clk} -to {clocks dac_clk*}
  }
  class dac_to_core "DAC FIFOs, dac_clk0-3 to core_clk" {func setup} {
    -from {clocks dac_clk*} -to {clocks core_clk}
  }

  # Scan chains
  class chains_lanes "Scan chains in the lanes" $both {
    -to {pins u_lane*/*/SI}
  }
  class chains_top "Scan chains of the top" $both {
    -to {pins */SI}
  }
} else {
  # Weight read, the lane's part
  class weight_read "Weight read (wt_rdata to multiplier input)" $both {
    -from {ports wt_rdata*} -to {pins u_bin_eq.m_wr*/D u_bin_eq.m_wi*/D u_bin_eq.m_vr*/D u_bin_eq.m_vi*/D}
  }
  class weight_address "Weight address (wt_raddr, wt_ren)" $both {
    -to {ports wt_raddr* wt_ren}
  }

  # Transforms and equalizer
  class forward_multipliers "Forward transform, complex multipliers" $both {
    -to {pins u_fwd_transform.*u_twiddle.*/D u_fwd_transform.u_split.u_rotate.*/D}
  }
  class forward_feedback "Forward transform, one-word feedback (last stage)" $both {
    -to {pins u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_re*/D u_fwd_transform.g_stage[3].u_stage.u_butterfly.line_im*/D}
  }
  class inverse_multipliers "Inverse transform, complex multipliers" $both {
    -to {pins u_inv_transform.*u_twiddle.*/D u_inv_transform.u_merge.u_rotate.*/D}
  }
  class inverse_feedback "Inverse transform, one-word feedback (first stage)" $both {
    -to {pins u_inv_transform.g_stage[0].u_stage.u_butterfly.line_re*/D u_inv_transform.g_stage[0].u_stage.u_butterfly.line_im*/D}
  }
  class bin_multipliers "Bin equalizer multipliers" $both {
    -to {pins u_bin_eq.p_*/D}
  }

  # Boundary by pin group
  class port_frames "North inputs (frm_*, wt_page, ctl_*)" $both {
    -from {ports frm_* wt_page ctl_*}
  }
  class port_status "North outputs (wt_page_act, lst_*)" $both {
    -to {ports wt_page_act lst_*}
  }
  class port_dac "DAC outputs (dac_data, dac_valid)" $both {
    -to {ports dac_data* dac_valid}
  }
  class port_resets "Reset inputs" $bounded {
    -from {ports core_rst_n dac_rst_n}
  }
  class port_scan_in "Scan inputs" $scan_ports {
    -from {ports scan_in*}
  }
  class port_scan_out "Scan outputs" $scan_ports {
    -to {ports scan_out*}
  }

  # Crossings, bounded by set_max_delay
  class core_to_dac "DAC FIFO, core_clk to dac_clk" {func setup} {
    -from {clocks core_clk} -to {clocks dac_clk}
  }
  class dac_to_core "DAC FIFO, dac_clk to core_clk" {func setup} {
    -from {clocks dac_clk} -to {clocks core_clk}
  }

  # Scan chains
  class chains "Scan chains" $both {
    -to {pins */SI}
  }
}

class all "All paths" $both {}

# Path figures
proc is_memory {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [expr {[lsearch -exact $::memory_masters [get_property [$pin instance] ref_name]] >= 0}]
}

# Arrival at the startpoint, then cell and wire delay along the data path:
# a step between two pins of one instance is a cell arc, any other a wire.
proc delays {points} {
  set cell 0.0
  set wire 0.0
  set stages 0
  set previous ""
  set first [expr {[[lindex $points 0] arrival] * 1e12}]
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous ne ""} {
      set step [expr {($arrival - [lindex $previous 1]) * 1e12}]
      set from [lindex $previous 0]
      if {![$pin is_top_level_port] && ![$from is_top_level_port] && [$pin instance] eq [$from instance]} {
        set cell [expr {$cell + $step}]
        incr stages
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $first $stages $cell $wire]
}

# A figure that the path end does not have (a clock of a port path) is "--".
proc figure {end method} {
  if {[catch {format %.1f [expr {[$end $method] * 1e12}]} text]} {
    return --
  }
  return $text
}

if {$corner eq "SS"} {
  set checks {setup hold}
} else {
  set checks hold
}

# Class definitions, for the document
foreach class $classes {
  lassign $class key title applies query
  set terms {}
  foreach {option command} $query {
    lappend terms "$option [join $command]"
  }
  set modes {}
  dict for {name named} $applies {
    lappend modes "$name [join $named /]"
  }
  puts $report [join [list class $key $title [join $modes ", "] [join $terms ", "]] \t]
}

set worst {}
foreach class $classes {
  lassign $class key title applies query least_hold
  if {![dict exists $applies $mode]} {
    continue
  }
  set arguments {}
  if {[catch {
    foreach {option command} $query {
      lappend arguments $option [{*}$command]
    }
  } message]} {
    fail "$key: $message"
    continue
  }
  foreach check $checks {
    if {[lsearch -exact [dict get $applies $mode] $check] < 0} {
      continue
    }
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "$key $mode $corner $check: no path"
      continue
    }
    set end [lindex $ends 0]
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [$end pin]
    set slack [expr {[$end slack] * 1e12}]
    set estimate [expr {[is_memory $start_pin] || [is_memory $end_pin] ? "estimate" : "-"}]
    lassign [delays $points] first stages cell wire
    line [join [list row $key $title $mode $corner $check [format %.1f $slack] \
      [get_full_name $start_pin] [get_full_name $end_pin] $estimate $stages [format %.1f $first] [format %.1f $cell] \
      [format %.1f $wire] \
      [figure $end clk_skew] [figure $end target_clk_delay] [figure $end margin] \
      [figure $end data_arrival_time] [figure $end data_required_time]] \t]
    set least [expr {$check eq "hold" ? $least_hold : 0}]
    if {$slack < $least} {
      fail [format "%s %s %s %s slack %.1f ps, below %.1f ps" $key $mode $corner $check $slack $least]
    }
    lappend worst [list $key $check $side $arguments]
  }
}

# Worst path of each class, in full
puts $report ""
puts $report "Worst paths"
foreach entry $worst {
  lassign $entry key check side arguments
  puts $report ""
  puts $report "Class $key, $mode $corner $check"
  with_output_to_variable text {
    report_checks -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 1
  }
  puts $report $text
}

puts $report ""
line "done  $level $mode $corner, $failures failures"
close $report

if {$failures} {
  exit 1
}
