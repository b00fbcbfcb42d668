# CI rules on a saved stage of one level

source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl
source [file dirname [info script]]/checks.tcl

load_stage $::env(FLOW_STAGE)
check_flow_rules
