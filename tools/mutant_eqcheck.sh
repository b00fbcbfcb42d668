#!/bin/sh
# Trial of a mutant proof in eqcheck, from the copy that tests/mutants/prove.py leaves in PROOFS/NAME/gate
# usage: tools/mutant_eqcheck.sh NAME DESIGN_JSON "BOXED MODULES" "CLOCKS" "RESETS" [PROOFS]
set -e

name=$1
design=$2
boxed=$3
clocks=$4
resets=$5
proofs=${6:-build/mut/proofs}
yosys=${YOSYS:-/opt/orfs/tools/install/yosys/bin/yosys}
root=$(pwd)

# eqcheck refuses a path through a symbolic link and inputs in its working folder
work=$(realpath -m "$proofs/../eqcheck/$name")
rm -rf "$work"
mkdir -p "$work/in"

top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
mutated=$(ls "$proofs/$name/gate/")
gate_files=""
for file in $files; do
  if [ "$(basename "$file")" = "$mutated" ]; then
    gate_files="$gate_files $(realpath "$proofs/$name/gate/$mutated")"
  else
    gate_files="$gate_files $root/$file"
  fi
done
gold_files=""
for file in $files; do
  gold_files="$gold_files $root/$file"
done

boxes=""
for module in $boxed; do
  boxes="$boxes --blackbox $module"
done

# Reference of the RTL, and of the mutated copy; the mutated one is taken to
# single-bit cells, because the candidate of a job is a netlist.
gatesyn ref --top "$top" $boxes --ignore-assertions -o "$work/in/gold.v" \
  --findings "$work/in/gold.findings" $gold_files > "$work/gold.log" 2>&1
gatesyn ref --top "$top" $boxes --ignore-assertions -o "$work/in/ref_gate.v" \
  --findings "$work/in/gate.findings" $gate_files > "$work/gate.log" 2>&1
"$yosys" -q -p "read_verilog -lib $work/in/ref_gate.v.boxes; read_verilog -icells $work/in/ref_gate.v;
  hierarchy -top $top; proc; techmap; setundef -undriven -zero; opt_clean;
  write_verilog -noexpr -noattr $work/in/gate.v"

quote() {
  printf '%s' "$1" | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g"
}

{
  echo "input_paths:"
  echo "  - ['in/gold.v', 'in/gold.v.boxes']"
  echo "  - ['in/gate.v', 'in/ref_gate.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "mode: reset"
  echo "reset: {$(printf '%s' "$resets" | sed 's/[^ ][^ ]*/&:0/g; s/ /, /g; s/:0/: 0/g')}"
  echo "reset_cycles: 4"
  echo "unset_registers: chosen_after_reset"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "golden_x: free"
  echo "clock: [$(quote "$clocks")]"
  echo "control_rule: off"
  echo "threads: 4"
  echo "budget_wall_s: 300"
  echo "report_json: 'in/report.json'"
  echo "log_file: 'in/eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log
echo "eqcheck $name: exit $status"
exit $status
