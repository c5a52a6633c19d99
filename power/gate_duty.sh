#!/usr/bin/env bash
# Share of clk edges that each clock gate passes in the replay window of the
# bench's workload run on the 1.2 RTL, for the tree-stage power estimate
# (power/tree_power.tcl). Usage: power/gate_duty.sh SOURCE_TREE OUT_FILE
set -euo pipefail
src=$(cd "$1" && pwd)
out=$2
mkdir -p "$(dirname "$out")"
build=$(cd "$(dirname "$out")" && pwd)/gate_duty
out=$(cd "$(dirname "$out")" && pwd)/$(basename "$out")
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
sed 's/^module amorgos_fme_tb;/module amorgos_fme_tb;\n  gate_duty u_gate_duty ();/' "$src/tb/amorgos_fme_tb.sv" > "$build/tb.sv"
grep -q u_gate_duty "$build/tb.sv"
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$src")
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module amorgos_fme_tb -Mdir "$build/obj" -o tb $files "$build/tb.sv" "$src"/tb/models/*.sv \
  "$src/tests/unit/control/ICGx4_ASAP7_75t_R.v" "$root/power/gate_duty.sv" > "$build/build.log" 2>&1
(cd "$src" && timeout 600 "$build/obj/tb" +test=workload) > "$build/run.log" 2>&1
grep -q "^BENCH PASS" "$build/run.log"
if grep -q "GATE_DUTY FAIL" "$build/run.log" || [ "$(grep -c '^GATE_DUTY ' "$build/run.log")" != 14 ]; then
  echo "gate_duty: the run gave no duty for every gate" >&2
  exit 1
fi
grep '^GATE_DUTY ' "$build/run.log" | awk '{print $2, $5}' > "$out"
cat "$out"
