# Fill, extraction, sign-off timing at both corners and the final views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/top_backend.tcl

load_top_stage eco

# Fill
# Every row is closed with plain fillers of its own Vt. Decap cells would
# come after the routes here, and can break the spacing to their wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage final
save_def final

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_out/final.spef
read_spef $flow_out/final.spef
report_top_timing final
