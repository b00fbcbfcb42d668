#!/bin/sh
# Builds and runs the lane unit testbenches; extra arguments name the ones to run.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}
rtl=$root/rtl

tests=${*:-"tb_async_fifo tb_frame_builder tb_bin_eq tb_out_stage"}

sources() {
  case $1 in
    tb_async_fifo) echo "$rtl/txeq_sync.sv $rtl/txeq_async_fifo.sv" ;;
    tb_frame_builder) echo "$rtl/txeq_pkg.sv $rtl/txeq_frame_builder.sv" ;;
    tb_bin_eq) echo "$rtl/txeq_pkg.sv $rtl/txeq_bin_eq.sv" ;;
    tb_out_stage) echo "$rtl/txeq_pkg.sv $rtl/txeq_out_stage.sv" ;;
    tb_lane) echo "$rtl/txeq_pkg.sv $rtl/txeq_tables_pkg.sv $(ls $rtl/txeq_*.sv | grep -v -e txeq_pkg -e txeq_tables_pkg)" ;;
  esac
}

failed=0
for test in $tests; do
  mkdir -p "$build/$test"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$test" --Mdir "$build/$test" -o "$test" \
    $(sources "$test") "$root/tests/unit/$test.sv" > "$build/$test/build.log" 2>&1 ||
    { echo "FAIL $test: build, see $build/$test/build.log"; failed=1; continue; }
  (cd "$root" && "$build/$test/$test" +verilator+seed+${SEED:-1}) || failed=1
done
exit $failed
