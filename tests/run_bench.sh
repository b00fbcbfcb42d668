#!/bin/sh
# Builds the top-level testbench in Verilator and runs it: sh tests/run_bench.sh +test=NAME [plusarg ...]
# BENCH_DESIGN names another design description (default designs/txeq.json) and
# BENCH_BUILD another build folder (default build/bench).
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-build/bench}
case $build in /*) ;; *) build=$root/$build ;; esac
mkdir -p "$build"

# design and bench files as the design description lists them, with the
# memories' models and the clock gate's
design=${BENCH_DESIGN:-designs/txeq.json}
case $design in /*) ;; *) design=$root/$design ;; esac
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")

cd "$root"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/obj" -o "$top" \
    $files rtl/macros/*.v tests/models/ICGx1_ASAP7_75t_L.v > "$build/build.log" 2>&1; then
  # the first errors, which a parallel build leaves far above the log's end
  grep -m 10 -i -e 'error' -e 'no space' -e 'killed' "$build/build.log" || true
  tail -n 20 "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  df -h "$build" | tail -n 1
  exit 1
fi

# Verilator's own lines (such as "- ...: Verilog $finish") start with "- " and are not the bench's
log=$build/run.log
status=0
"$build/obj/$top" "$@" +period_ns=0.909 > "$log" 2>&1 || status=$?
cat "$log"
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e 'ERROR' "$log"; then
  echo "run_bench: FAIL ($*), exit $status, last line: $last"
  exit 1
fi
