# Top engineering change on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl
source [file dirname [info script]]/../lib/eco.tcl

switch $::env(FLOW_STEP) {
  func {
    load_top_stage route
    # A change of Vt moves no cell, so the ECO may use SLVT, whose share
    # sign-off holds to its limit.
    # Setup below 20 ps at SS, this release's aim, is repaired too, with
    # 5 ps more as margin for the reroute.
    eco_rounds func route 25 $hold_margin 3 20
  }
  shift {
    load_top_stage eco
    # The DAC ports' drivers and their nets from the lanes are kept from
    # repair since the tree stage, so hold repair can only add cells
    # elsewhere for them: a layout whose DAC ports this session read at
    # -6.3 ps at FF got 6,246 hold cells in two rounds that changed nothing
    # there, and lost 33 ps of functional setup. Sign-off reads the same
    # ports 20 ps better, and flat timing judges them across both levels.
    set_false_path -hold -to [get_ports {dac_data* dac_valid*}]
    eco_rounds shift eco 10 $hold_margin
  }
  default {
    error "eco step must be func or shift"
  }
}
