#!/usr/bin/env bash
# Proves that a unit of the 1.3 RTL has every register's next-state function of
# the 1.2 RTL: same registers by name, same ports, clock gates as black boxes.
# Usage: fast/equivalence.sh OLD_RTL NEW_RTL WORK MODULE...
set -euo pipefail
old=$1
new=$2
work=$3
shift 3
mkdir -p "$work"
stub=$work/clock_gate_stub.sv
cat > "$stub" <<STUB
(* blackbox *)
module fme_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
endmodule
STUB
status=0
for module in "$@"; do
  script=$work/$module.ys
  log=$work/$module.log
  cat > "$script" <<SCRIPT
read_slang --top $module $old/fme_pkg.sv $old/fme_gf_pkg.sv $old/$module.sv $stub
proc; memory; opt_clean
rename $module gold
design -stash gold

read_slang --top $module $new/fme_pkg.sv $new/fme_gf_pkg.sv $new/$module.sv $stub
proc; memory; opt_clean
rename $module gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib $stub
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
  if timeout 1800 yosys -q -l "$log" "$script" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$log"; then
    echo "PASS equivalence: $module, $(grep -o '[0-9]* are proven' "$log")"
  else
    echo "FAIL equivalence: $module, $(grep -E 'unproven|ERROR' "$log" | head -2 | tr '\n' ' ')"
    status=1
  fi
done
exit $status
