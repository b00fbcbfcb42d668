#!/bin/sh
# Builds and runs the lane unit testbenches in Verilator; arguments name the ones to run.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
rtl=$root/rtl

tests=${*:-"tb_async_fifo tb_dac_port tb_frame_builder tb_bin_eq tb_out_stage tb_lane"}

transforms="$rtl/txeq_tables_pkg.sv $rtl/txeq_xform_pkg.sv $rtl/txeq_cmul.sv $rtl/txeq_rotate_eighth.sv
  $rtl/txeq_sdf_butterfly.sv $rtl/txeq_reorder.sv $rtl/txeq_real_split.sv $rtl/txeq_sdf_dif_stage.sv
  $rtl/txeq_sdf_dit_stage.sv $rtl/txeq_fwd_transform.sv $rtl/txeq_inv_transform.sv"

sources() {
  case $1 in
    tb_async_fifo) echo "$rtl/txeq_sync.sv $rtl/txeq_async_fifo.sv" ;;
    tb_dac_port) echo "$rtl/txeq_pkg.sv $rtl/txeq_sync.sv $rtl/txeq_async_fifo.sv $rtl/txeq_dac_port.sv" ;;
    tb_frame_builder) echo "$rtl/txeq_pkg.sv $rtl/txeq_frame_builder.sv" ;;
    tb_bin_eq) echo "$rtl/txeq_pkg.sv $rtl/txeq_bin_eq.sv" ;;
    tb_out_stage) echo "$rtl/txeq_pkg.sv $rtl/txeq_out_stage.sv" ;;
    tb_lane) echo "$rtl/txeq_pkg.sv $transforms $rtl/txeq_sync.sv $rtl/txeq_rst_sync.sv
      $rtl/txeq_async_fifo.sv $rtl/txeq_tag_queue.sv $rtl/txeq_frame_builder.sv $rtl/txeq_bin_eq.sv
      $rtl/txeq_out_stage.sv $rtl/txeq_dac_port.sv $rtl/txeq_lane.sv" ;;
  esac
}

status=0
for test in $tests; do
  mkdir -p "$build/$test"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique \
      --top-module "$test" --Mdir "$build/$test" -o "$test" \
      $(sources "$test") "$root/tests/unit/$test.sv" > "$build/$test/build.log" 2>&1; then
    echo "FAIL $test: build, see $build/$test/build.log"
    status=1
    continue
  fi
  (cd "$root" && "$build/$test/$test" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}) || status=1
done
exit $status
