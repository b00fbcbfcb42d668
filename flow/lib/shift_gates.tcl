# Clock gates in shift mode
# The shift constraints hold scan_en at 1, and with its test pin held at 1
# OpenSTA passes no rising edge through the kit's clock gate, so every
# register behind a gate would go untimed. Our own shift sessions therefore
# hold the scan enable at the flops' SE pins and the partitions' scan_en
# pins, and leave the gates' test pins free. They carry 1 all the same, so
# the gates are open as in the silicon. Sign-off times the gates itself.
proc open_gates_in_shift {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set_case_analysis 1 \[get_ports scan_en\]} $text]} {
    return
  }
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    return
  }
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == SE"] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -quiet u_lane*/scan_en] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  set_case_analysis 1 $pins
  puts "shift: scan_en held at [llength $pins] pins, [llength $gates] clock gates left open"
}
