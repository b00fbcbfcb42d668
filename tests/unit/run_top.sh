#!/bin/sh
# Builds and runs the top control testbenches; extra arguments name the ones to run.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/topctl}
rtl=$root/rtl
unit=$root/tests/unit

tests=${*:-"tb_pkt_dec tb_status tb_wt_writer tb_top_smoke"}

sources() {
  common="$rtl/txeq_pkg.sv $rtl/txeq_ctl_pkg.sv"
  gate="$rtl/txeq_clk_gate.sv $root/tests/models/ICGx1_ASAP7_75t_L.v"
  control="$rtl/txeq_rst_sync.sv $rtl/txeq_smp_rx.sv $rtl/txeq_pkt_dec.sv $rtl/txeq_regs.sv
    $rtl/txeq_status.sv $rtl/txeq_wt_writer.sv $rtl/txeq_wt_ram.sv $rtl/macros/fakeregfile_32x46.v
    $gate $unit/tb_top_ctl_harness.sv"
  case $1 in
    tb_status) echo "$common $rtl/txeq_status.sv" ;;
    tb_top_smoke) echo "$common $rtl/txeq_tables_pkg.sv $(ls $rtl/txeq_*_pkg.sv | grep -v -e txeq_tables_pkg -e txeq_ctl_pkg)
      $(ls $rtl/txeq*.sv | grep -v _pkg.sv) $rtl/macros/*.v $root/tests/models/ICGx1_ASAP7_75t_L.v" ;;
    *) echo "$common $control" ;;
  esac
}

failed=0
for test in $tests; do
  mkdir -p "$build/$test"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I"$unit" \
    --top-module "$test" --Mdir "$build/$test" -o "$test" \
    $(sources "$test") "$unit/$test.sv" > "$build/$test/build.log" 2>&1 ||
    { echo "FAIL $test: build, see $build/$test/build.log"; failed=1; continue; }
  (cd "$root" && "$build/$test/$test") || failed=1
done
exit $failed
