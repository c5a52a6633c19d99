#!/usr/bin/env bash
# Usage: four_state_sim.sh NETLIST
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

netlist=${1:-}
out=${CHECKS_BUILD:-build/checks}/four_state
time_limit=${FOUR_STATE_TIMEOUT:-3600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# INPUTS
[ -n "$netlist" ] || fail "no netlist given"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ "$(echo "$models" | wc -w)" -eq 5 ] || fail "expected five ASAP7 cell models in $cells"
[ -s "$cells/empty.v" ] || fail "the kit's empty models of tap, fill and decap cells are missing"
models="$models $cells/empty.v"
memories="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
for file in $memories scripts/four_state_tb.sv scripts/sim_netlist.py; do
  [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$out"
rm -f "$out/four_state.vvp" "$out/four_state.log"

# SIMULATION NETLIST
python3 scripts/sim_netlist.py "$netlist" "$out/netlist_sim.v" || fail "cannot prepare $netlist"

# BUILD AND RUN
start=$SECONDS
timeout "$time_limit" iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  scripts/four_state_tb.sv "$out/netlist_sim.v" $memories $models >"$out/iverilog.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/iverilog.log" | tail -n 20
[ $status -eq 0 ] || fail "iverilog stopped with status $status (see $out/iverilog.log)"
echo "built in $((SECONDS - start)) s"

start=$SECONDS
timeout "$time_limit" vvp -n "$out/four_state.vvp" >"$out/four_state.log" 2>&1
status=$?
echo "simulated in $((SECONDS - start)) s"
grep -v "finish called" "$out/four_state.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (124 is the time-out)"

# VERDICT
# Only a last line of FOUR_STATE PASS with no failure before it passes.
last=$(grep -v "finish called" "$out/four_state.log" | tail -n 1)
if [ "$last" != "FOUR_STATE PASS" ] || grep -q "FAIL" "$out/four_state.log"; then
  fail "see $out/four_state.log"
fi
echo "PASS four_state: no control output unknown after reset, $netlist"
