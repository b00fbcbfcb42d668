# Scan flops and chains of the top's own logic

source [file dirname [info script]]/setup.tcl

switch $::env(FLOW_STEP) {
  swap {
    load_stage floorplan
    swap_scan_flops $scan_enable
    save_stage swap
  }
  stitch {
    load_stage gplace
    stitch_scan_chains $scan_domains $scan_in_port $scan_out_port $raw_inputs $first_chain
    save_stage stitch
  }
  default {
    error "scan step must be swap or stitch"
  }
}
