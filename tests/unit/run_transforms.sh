#!/bin/sh
# Builds and runs the transform unit testbenches in Verilator.
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/xforms}
mkdir -p "$build"

common="rtl/txeq_pkg.sv rtl/txeq_tables_pkg.sv rtl/txeq_xform_pkg.sv rtl/txeq_cmul.sv rtl/txeq_rotate_eighth.sv
        rtl/txeq_sdf_butterfly.sv rtl/txeq_reorder.sv rtl/txeq_real_split.sv"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module tb_fwd_transform --Mdir "$build/tb_fwd_transform" -o tb \
  $common rtl/txeq_sdf_dif_stage.sv rtl/txeq_fwd_transform.sv tests/unit/tb_fwd_transform.sv \
  > "$build/tb_fwd_transform.log" 2>&1

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module tb_inv_transform --Mdir "$build/tb_inv_transform" -o tb \
  $common rtl/txeq_sdf_dit_stage.sv rtl/txeq_inv_transform.sv tests/unit/tb_inv_transform.sv \
  > "$build/tb_inv_transform.log" 2>&1

status=0
"$build/tb_fwd_transform/tb" +verilator+rand+reset+2 +verilator+seed+1 || status=1
"$build/tb_inv_transform/tb" +verilator+rand+reset+2 +verilator+seed+1 || status=1
exit $status
