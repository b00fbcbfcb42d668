# Lane engineering change on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/backend.tcl
source [file dirname [info script]]/../lib/eco.tcl

set ::clock_tree_built 1

switch $::env(FLOW_STEP) {
  func {
    load_stage_corners route
    # A change of Vt moves no cell, so the ECO may use SLVT, whose share
    # sign-off holds to its limit.
    eco_rounds func route 10 10
  }
  shift {
    load_stage_corners eco
    eco_rounds shift eco 10 10
  }
  default {
    error "eco step must be func or shift"
  }
}
