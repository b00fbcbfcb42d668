#!/bin/sh
# Builds and runs the clock gating testbenches; extra arguments name the ones to run. clk_gate_faults and
# late plant bad gate models and pass only if the checks fail on them.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/gating}
rtl=$root/rtl
models=$root/tests/models
cases=$root/tests/cases/unit_adapt

tests=${*:-"tb_clk_gate clk_gate_faults tb_adapt_gating late"}

packages="$rtl/txeq_pkg.sv $rtl/txeq_tables_pkg.sv $rtl/txeq_adapt_pkg.sv"
macros="$rtl/macros/fakeregfile_128x64.v $rtl/macros/fakeram_256x64.v"
# the shared transform's modules and the gate wrapper are found by file name
adapt="$rtl/txeq_xform_pkg.sv -y $rtl +libext+.sv $rtl/txeq_sync.sv $rtl/txeq_async_fifo.sv
  $rtl/txeq_lb_framer.sv $rtl/txeq_capture.sv $rtl/txeq_frame_ram.sv $rtl/txeq_gradient.sv $rtl/txeq_acc_pipe.sv
  $rtl/txeq_acc_ram.sv $rtl/txeq_window.sv $rtl/txeq_weight_out.sv $rtl/txeq_adapt.sv $macros"

# bench, build name and the gate model's file
build_bench() {
  mkdir -p "$build/$2"
  rm -f "$build/$2/$1"
  case $1 in
    tb_clk_gate) sources="$rtl/txeq_clk_gate.sv" ;;
    *) sources="$packages $adapt" ;;
  esac
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$1" --Mdir "$build/$2" -o "$1" \
    $sources $3 "$root/tests/unit/$1.sv" > "$build/$2/build.log" 2>&1 ||
    { echo "FAIL $2: build, see $build/$2/build.log"; return 1; }
}

# One build of the lockstep bench, run into its trace. The status file holds the bench's exit code, or
# "build" when it did not build.
lockstep_variant() {
  rm -f "$build/$1/status" "$build/$1/trace.txt"
  build_bench tb_adapt_gating "$1" "$2" || { mkdir -p "$build/$1"; echo build > "$build/$1/status"; return; }
  status=0
  (cd "$build/$1" && ./tb_adapt_gating +cases="$build/cases" +trace="$build/$1/trace.txt" +seed=${SEED:-1}) \
    > "$build/$1/run.log" 2>&1 || status=$?
  echo $status > "$build/$1/status"
}

summary() {
  grep -h -e '^PASS' -e '^FAIL' -e '^ERROR' -e '^tb_adapt_gating: [0-9]' "$build/$1/run.log" |
    head -n 12 | sed "s/^/$1 gate: /"
}

# first difference of two traces, with the outputs that differ
first_difference() {
  diff "$1" "$2" > "$build/$3.diff" && return 1
  line=$(grep -m1 -n '^[<>]' "$build/$3.diff" | cut -d: -f1)
  sed -n "$((line - 1)),$((line + 5))p" "$build/$3.diff"
  awk 'NR == FNR { a[FNR] = $0; next } a[FNR] != $0 {
         n = split(a[FNR], x, " "); split($0, y, " ")
         out = "first difference in trace line " FNR ", cycle " x[1] ":"
         for (i = 2; i <= n; i++) if (x[i] != y[i]) out = out " " x[i] " against " y[i]
         print out; exit }' "$1" "$2"
}

# every event that the bench intends must be in the trace
check_counts() {
  intended=$(grep '^intended ' "$1") || { echo "FAIL $2: the trace has no intended counts"; return 1; }
  for field in ${intended#intended }; do
    code=${field%=*}
    want=${field#*=}
    seen=$(grep -c " ev=$code " "$1" || true)
    [ "$seen" -ge "$want" ] || { echo "FAIL $2: $seen events $code in the trace, $want intended"; return 1; }
  done
  echo "$2: $(grep -c '^[0-9]' "$1") cycles in the trace, events by code as intended (${intended#intended })"
}

failed=0

# Every build runs side by side: the gate bench with the kit gate's model and the faulty ones, and the
# lockstep bench with the open gate, the kit gate's model and the late gate.
variants=""
for test in $tests; do
  case $test in
    tb_clk_gate)
      build_bench tb_clk_gate clk_gate "$models/ICGx1_ASAP7_75t_L.v" > /dev/null &
      ;;
    clk_gate_faults)
      for model in open late nolatch; do
        build_bench tb_clk_gate "clk_gate_$model" "$models/$model/ICGx1_ASAP7_75t_L.v" > /dev/null &
      done
      ;;
    tb_adapt_gating) variants="$variants gated" ;;
    late) variants="$variants late" ;;
  esac
done
if [ -n "$variants" ]; then
  python3 "$cases/gen_tb_adapt_gating.py" "$build/cases" || { echo "FAIL lockstep: case generation"; wait; exit 1; }
  lockstep_variant open "$models/open/ICGx1_ASAP7_75t_L.v" &
  for variant in $variants; do
    case $variant in
      gated) lockstep_variant gated "$models/ICGx1_ASAP7_75t_L.v" & ;;
      late) lockstep_variant late "$models/late/ICGx1_ASAP7_75t_L.v" & ;;
    esac
  done
fi
wait

for test in $tests; do
  case $test in
    tb_clk_gate)
      [ -x "$build/clk_gate/tb_clk_gate" ] ||
        { echo "FAIL tb_clk_gate: build, see $build/clk_gate/build.log"; failed=1; continue; }
      "$build/clk_gate/tb_clk_gate" > "$build/clk_gate/run.log" 2>&1 || failed=1
      grep -e '^PASS' -e '^FAIL' -e '^ERROR' "$build/clk_gate/run.log" | head -n 12
      ;;

    clk_gate_faults)
      for model in open late nolatch; do
        [ -x "$build/clk_gate_$model/tb_clk_gate" ] ||
          { echo "FAIL clk_gate_faults: build, see $build/clk_gate_$model/build.log"; failed=1; continue; }
        if "$build/clk_gate_$model/tb_clk_gate" > "$build/clk_gate_$model/run.log" 2>&1; then
          echo "FAIL clk_gate_faults: tb_clk_gate passes with the $model gate"
          failed=1
        else
          echo "clk_gate_faults: tb_clk_gate fails with the $model gate as it must:"
          grep -m2 '^ERROR' "$build/clk_gate_$model/run.log" | sed 's/^/  /'
        fi
      done
      ;;

    tb_adapt_gating)
      summary open
      summary gated
      if [ "$(cat "$build/open/status")" != 0 ] || [ "$(cat "$build/gated/status")" != 0 ]; then
        echo "FAIL tb_adapt_gating: a build or a bench failed (status open $(cat "$build/open/status"),"\
          "gated $(cat "$build/gated/status"))"
        failed=1
      fi
      if [ ! -s "$build/open/trace.txt" ] || [ ! -s "$build/gated/trace.txt" ]; then
        echo "FAIL tb_adapt_gating: no trace to compare"
        failed=1
      elif first_difference "$build/gated/trace.txt" "$build/open/trace.txt" lockstep; then
        echo "FAIL tb_adapt_gating: the gated and open traces differ (gated <, open >)"
        failed=1
      else
        echo "tb_adapt_gating: the gated and open traces are the same"
        check_counts "$build/gated/trace.txt" tb_adapt_gating || failed=1
      fi
      ;;

    late)
      summary late
      if [ "$(cat "$build/open/status")" != 0 ] || [ "$(cat "$build/late/status")" = build ] ||
         [ ! -s "$build/late/trace.txt" ]; then
        echo "FAIL late: the open or the late build did not run"
        failed=1
      elif first_difference "$build/late/trace.txt" "$build/open/trace.txt" late; then
        echo "late: the lockstep tells the late gate from the open one, as it must (late <, open >)"
      else
        echo "FAIL late: the late gate gives the same trace as the open one"
        failed=1
      fi
      ;;

    *)
      echo "FAIL $test: no such test"
      failed=1
      ;;
  esac
done
exit $failed
