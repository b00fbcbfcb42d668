# Top engineering change on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl
source [file dirname [info script]]/../lib/eco.tcl

switch $::env(FLOW_STEP) {
  func {
    load_top_stage route
    # A change of Vt moves no cell, so the ECO may use SLVT, whose share
    # sign-off holds to its limit.
    eco_rounds func route 10 $hold_margin
  }
  shift {
    load_top_stage eco
    eco_rounds shift eco 10 $hold_margin
  }
  default {
    error "eco step must be func or shift"
  }
}
