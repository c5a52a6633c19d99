#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/power_breakdown
build=${BUILD:-$root/build/breakdown/tests}
script="python3 $root/scripts/power_breakdown.py"
mkdir -p "$build"
failures=0

# GOOD CASE
log=$build/good.log
if $script "$cases/good.tsv" --netlist "$cases/tiny.v" --report "$cases/report.json" \
     --json "$build/good.json" >"$log" 2>&1; then
  echo "pass  good case runs"
else
  echo "FAIL  good case exits non-zero (see $log)"
  failures=$((failures + 1))
fi

# Each pattern is a line that the good case must print, spaces collapsed.
expect() {
  if tr -s ' ' <"$log" | grep -Eq "$1"; then
    echo "pass  good case prints: $1"
  else
    echo "FAIL  good case lacks: $1"
    failures=$((failures + 1))
  fi
}
expect "^ total 12\.460 13\.660 power_mw$"
expect "^ power_mw minus the table total: 1\.200 mW$"
expect "^ clock tree buffers 5 3\.050 24\.5$"
expect "^ of which XNOR2/XOR2 1 0\.410 3\.3$"
expect "^ 3 leaf buffer 1 0\.310 BUFx4_ASAP7_75t_R x 1$"
expect "^ clk, ungated 4 2\.540 1 0\.910 1 4\.550 8\.000$"
expect "^ u_a\.u_gate\.u_icg 0\.210 1 0\.310 1 0\.410 0 0\.000 0\.930$"
expect "^ u_a 2 1\.320 5 1\.340 0 0\.000 0 0\.000 2\.660 21\.3$"
expect "^ u_b 3 0\.930 3 0\.730 0 0\.000 0 0\.000 1\.660 13\.3$"
expect "^ Unassigned: 0\.210 mW, 1\.69% of the total\.$"
expect "^PASS power_breakdown"

# BAD CASES
# name, expected message, then the arguments
bad() {
  name=$1
  message=$2
  shift 2
  log=$build/$name.log
  if $script "$@" >"$log" 2>&1; then
    echo "FAIL  $name passed"
    failures=$((failures + 1))
  elif grep -q "FAIL power_breakdown: .*$message" "$log"; then
    echo "pass  $name fails: $(grep 'FAIL power_breakdown' "$log" | head -n 1)"
  else
    echo "FAIL  $name failed without '$message' (see $log)"
    failures=$((failures + 1))
  fi
}
netlist="--netlist $cases/tiny.v"
bad missing_table "cannot open" "$cases/absent.tsv" $netlist
bad missing_netlist "cannot open" "$cases/good.tsv" --netlist "$cases/absent.v"
bad bad_header "header is" "$cases/bad_header.tsv" $netlist
bad bad_columns "5 columns, expected 6" "$cases/bad_columns.tsv" $netlist
bad bad_number "not a number" "$cases/bad_number.tsv" $netlist
bad bad_instance "not in" "$cases/bad_instance.tsv" $netlist
bad bad_syntax "bad_syntax.v line 61: cannot read" "$cases/good.tsv" --netlist "$cases/bad_syntax.v"
bad bad_report "no power check" "$cases/good.tsv" $netlist --report "$cases/bad_report.json"

if [ "$failures" -ne 0 ]; then
  echo "FAIL  power_breakdown tests: $failures failed"
  exit 1
fi
echo "PASS  power_breakdown tests"
