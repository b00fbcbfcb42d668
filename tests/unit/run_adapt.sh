#!/bin/sh
# Builds and runs the adaptation unit testbenches; extra arguments name the ones to run.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/adapt}
rtl=$root/rtl
cases=$root/tests/cases/unit_adapt

tests=${*:-"tb_acc_pipe tb_window tb_capture tb_adapt tb_arm"}

packages="$rtl/txeq_pkg.sv $rtl/txeq_tables_pkg.sv $rtl/txeq_adapt_pkg.sv"
macros="$rtl/macros/fakeregfile_128x64.v $rtl/macros/fakeram_256x64.v"
gate="$rtl/txeq_clk_gate.sv $root/tests/models/ICGx1_ASAP7_75t_L.v"
# the shared transform's own modules are found by file name
transform="$rtl/txeq_xform_pkg.sv -y $rtl +libext+.sv"
adapt="$rtl/txeq_sync.sv $rtl/txeq_async_fifo.sv $rtl/txeq_lb_framer.sv $rtl/txeq_capture.sv
  $rtl/txeq_frame_ram.sv $rtl/txeq_gradient.sv $rtl/txeq_acc_pipe.sv $rtl/txeq_acc_ram.sv $rtl/txeq_window.sv
  $rtl/txeq_weight_out.sv $rtl/txeq_adapt.sv $macros $gate"

sources() {
  case $1 in
    tb_acc_pipe) echo "$packages $rtl/txeq_acc_pipe.sv $rtl/txeq_acc_ram.sv $macros $gate" ;;
    tb_window) echo "$packages $rtl/txeq_acc_pipe.sv $rtl/txeq_acc_ram.sv $rtl/txeq_window.sv
      $rtl/txeq_weight_out.sv $macros $gate" ;;
    tb_capture) echo "$packages $rtl/txeq_sync.sv $rtl/txeq_async_fifo.sv $rtl/txeq_lb_framer.sv
      $rtl/txeq_capture.sv $rtl/txeq_frame_ram.sv $macros $gate" ;;
    tb_adapt) echo "$packages $transform $adapt" ;;
    tb_arm) echo "$packages $rtl/txeq_ctl_pkg.sv $transform $adapt $rtl/txeq_smp_rx.sv $rtl/txeq_pkt_dec.sv" ;;
  esac
}

failed=0
for test in $tests; do
  mkdir -p "$build/$test"
  if [ -f "$cases/gen_$test.py" ]; then
    python3 "$cases/gen_$test.py" "$build/$test" ||
      { echo "FAIL $test: case generation"; failed=1; continue; }
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$test" --Mdir "$build/$test" -o "$test" \
    $(sources "$test") "$root/tests/unit/$test.sv" > "$build/$test/build.log" 2>&1 ||
    { echo "FAIL $test: build, see $build/$test/build.log"; failed=1; continue; }
  (cd "$build/$test" && "./$test" +verilator+seed+${SEED:-1}) || failed=1
done
exit $failed
