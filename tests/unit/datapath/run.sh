#!/bin/sh
# Usage: run.sh [seed ...], with BENCHES to narrow the run
# (lint frame record mask mask_unknown chain).
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
models=$root/tb/models
build=${BUILD:-$root/build/datapath/unit}
benches=${BENCHES:-lint frame record mask mask_unknown chain}
seeds=${*:-1 2 3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_verilog=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_lib=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$build"

sources_frame="$rtl/fme_pkg.sv $rtl/fme_frame.sv"
sources_record="$rtl/fme_pkg.sv $rtl/fme_record.sv $rtl/fme_sram_256x128.sv $rtl/fme_sram_256x32.sv \
  $models/fakeram_256x128.sv $models/fakeram7_256x32.sv"
sources_mask="$rtl/fme_pkg.sv $rtl/fme_mask.sv"
sources_mask_unknown=$sources_mask
sources_chain="$rtl/fme_chain.sv"

failures=0

fail() {
  echo "FAIL  $1"
  failures=$((failures + 1))
}

# A run passes only on a PASS line and no FAIL line.
judge() {
  if grep -q "^PASS" "$2" && ! grep -q "FAIL" "$2"; then
    echo "pass  $1"
  else
    fail "$1 (see $2)"
  fi
}

# LINT
if echo "$benches" | grep -qw lint; then
  waivers=$(ls "$root"/tests/unit/*/*.vlt)
  for unit in fme_frame fme_record fme_mask fme_chain; do
    if verilator --lint-only -Wall $waivers $rtl/fme_pkg.sv $rtl/$unit.sv $rtl/fme_sram_256x128.sv \
         $rtl/fme_sram_256x32.sv $models/fakeram_256x128.sv $models/fakeram7_256x32.sv \
         --top-module $unit >"$build/lint_$unit.log" 2>&1; then
      echo "pass  lint $unit"
    else
      fail "lint $unit (see $build/lint_$unit.log)"
    fi
  done

  # the top needs every unit, so it is linted once they are all in rtl/
  top_sources="$rtl/fme_pkg.sv $rtl/fme_gf_pkg.sv"
  for file in "$rtl"/*.sv; do
    case $file in
      */fme_pkg.sv|*/fme_gf_pkg.sv) ;;
      *) top_sources="$top_sources $file" ;;
    esac
  done
  if verilator --lint-only -Wall --timescale 1ns/1ps -Wno-SPECIFYIGN $waivers $top_sources \
       $models/*.sv "$kit_verilog" --top-module amorgos_fme >"$build/lint_top.log" 2>&1; then
    echo "pass  lint amorgos_fme"
  else
    fail "lint amorgos_fme (see $build/lint_top.log)"
  fi
  if yosys -q -l "$build/slang_top.log" -p "read_liberty -lib $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
       read_liberty -lib $kit_lib/fakeram_256x128.lib; read_liberty -lib $kit_lib/fakeram_256x64.lib; \
       read_liberty -lib $kit_lib/fakeram7_256x32.lib; read_slang --top amorgos_fme $top_sources; \
       hierarchy -check -top amorgos_fme" >/dev/null 2>&1; then
    echo "pass  read_slang amorgos_fme"
  else
    fail "read_slang amorgos_fme (see $build/slang_top.log)"
  fi
fi

# BENCHES
for bench in frame record mask mask_unknown chain; do
  echo "$benches" | grep -qw $bench || continue
  eval sources=\$sources_$bench
  top=tb_fme_$bench

  # Verilator from random start states, one run per seed
  if [ $bench != mask_unknown ]; then
    if verilator --binary --timing -j 3 --timescale 1ns/1ps -Wall -Wno-fatal --x-assign unique \
         --x-initial unique "$here/waivers.vlt" $sources "$here/$top.sv" --top-module $top \
         -Mdir "$build/vl_$bench" -o $top >"$build/$top.verilator.log" 2>&1; then
      for seed in $seeds; do
        "$build/vl_$bench/$top" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
          >"$build/$top.verilator.$seed.out" 2>&1
        judge "$top verilator seed $seed" "$build/$top.verilator.$seed.out"
      done
    else
      fail "$top verilator build (see $build/$top.verilator.log)"
    fi
  fi

  # Icarus, four-state. The mask bench uses struct part-selects that Icarus
  # lacks, and mask_unknown covers that unit four-state.
  if [ $bench != mask ]; then
    if iverilog -g2012 -o "$build/$top.vvp" -s $top $sources "$here/$top.sv" >"$build/$top.iverilog.log" 2>&1; then
      vvp -n "$build/$top.vvp" +seed=1 >"$build/$top.icarus.out" 2>&1
      judge "$top icarus" "$build/$top.icarus.out"
    else
      fail "$top icarus build (see $build/$top.iverilog.log)"
    fi
  fi
done

if [ $failures -eq 0 ]; then
  echo "datapath unit tests: all passed"
else
  echo "datapath unit tests: $failures failed"
  exit 1
fi
