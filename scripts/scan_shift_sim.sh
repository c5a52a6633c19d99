#!/usr/bin/env bash
# Usage: scan_shift_sim.sh NETLIST CHAINS
# CHAINS is the flow's chain report (lines "chain N on CLOCK: M flops, FIRST to
# LAST"), or - to rely on the netlist alone.
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

netlist=${1:-}
report=${2:-}
out=${CHECKS_BUILD:-build/checks}/scan_shift
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# INPUTS
[ -n "$netlist" ] && [ -n "$report" ] || fail "usage: scan_shift_sim.sh NETLIST CHAINS"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ "$report" = "-" ] || [ -s "$report" ] || fail "chain report $report is missing or empty"
for tool in iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
[ "$(echo "$models" | wc -w)" -eq 5 ] || fail "expected five ASAP7 cell models in $cells"
[ -s "$cells/empty.v" ] || fail "the kit's empty models of tap, fill and decap cells are missing"
models="$models $cells/empty.v"
memories="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
for file in $memories scripts/scan_shift_tb.sv scripts/scan_chains.py scripts/sim_netlist.py; do
  [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$out"
rm -f "$out/scan_chains.svh" "$out/scan_shift.vvp" "$out/scan_shift.log"

# CHAINS
# Order, length, clock and inversions come from the netlist itself, and must
# agree with the flow's report.
timeout "$time_limit" python3 scripts/scan_chains.py "$netlist" "$report" \
  --json "$out/chains.json" --header "$out/scan_chains.svh"
status=$?
[ $status -eq 0 ] || fail "the chain trace stopped with status $status"

# BUILD AND RUN
python3 scripts/sim_netlist.py "$netlist" "$out/netlist_sim.v" || fail "cannot prepare $netlist"
start=$SECONDS
timeout "$time_limit" iverilog -g2012 -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift_tb.sv "$out/netlist_sim.v" $memories $models >"$out/iverilog.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/iverilog.log" | tail -n 20
[ $status -eq 0 ] || fail "iverilog stopped with status $status (see $out/iverilog.log)"
echo "built in $((SECONDS - start)) s"

start=$SECONDS
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" >"$out/scan_shift.log" 2>&1
status=$?
echo "simulated in $((SECONDS - start)) s"
grep -v "finish called" "$out/scan_shift.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (124 is the time-out)"

# VERDICT
last=$(grep -v "finish called" "$out/scan_shift.log" | tail -n 1)
if [ "$last" != "SCAN_SHIFT PASS" ] || grep -q "FAIL" "$out/scan_shift.log"; then
  fail "see $out/scan_shift.log"
fi
echo "PASS scan_shift: every chain of $netlist shifts its pattern through exactly its length"
