#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# seeds as arguments, the rest from the environment
rtl=${RTL:-$root/rtl}
model_dir=${MODELS:-$root/tb/models}
benches=${BENCHES:-lint models sync eye apb}
simulators=${SIMULATORS:-icarus verilator}
build=${BUILD:-$root/build/control/unit}
seeds=${*:-1 2 3}
mkdir -p "$build"

models="$model_dir/fakeram_256x128.sv $model_dir/fakeram_256x64.sv $model_dir/fakeram7_256x32.sv"
icg="$here/ICGx4_ASAP7_75t_R.v"

sources_models="$here/tb_models.sv $rtl/fme_sram_256x128.sv $rtl/fme_sram_256x64.sv $rtl/fme_sram_256x32.sv $models"
sources_sync="$here/tb_sync.sv $rtl/fme_sync.sv $rtl/fme_reset_sync.sv $rtl/fme_clock_gate.sv $icg"
sources_eye="$here/tb_eye.sv $rtl/fme_eye.sv $rtl/fme_eye_tile.sv $rtl/fme_clock_gate.sv $rtl/fme_sram_256x64.sv $models $icg"
sources_apb="$here/tb_apb.sv $rtl/fme_apb.sv $rtl/fme_regs.sv $rtl/fme_sync.sv $rtl/fme_reset_sync.sv"

failures=0

# LINT
# Verilator with every warning on (waivers in lint.vlt), and the Yosys reader
# with the kit's Liberty for the ICG cell and the SRAM macros.
if echo "$benches" | grep -q lint; then
  units="$rtl/fme_apb.sv $rtl/fme_regs.sv $rtl/fme_eye.sv $rtl/fme_eye_tile.sv $rtl/fme_sram_256x128.sv \
         $rtl/fme_sram_256x64.sv $rtl/fme_sram_256x32.sv $rtl/fme_clock_gate.sv $rtl/fme_sync.sv $rtl/fme_reset_sync.sv"
  for top in fme_apb fme_regs fme_eye fme_sram_256x128 fme_sram_256x32 fme_sync fme_reset_sync; do
    if verilator --lint-only -Wall --top-module "$top" "$here/lint.vlt" $units $models $icg \
         >"$build/lint_$top.log" 2>&1; then
      echo "pass  verilator lint $top"
    else
      echo "FAIL  verilator lint $top (see $build/lint_$top.log)"
      failures=$((failures + 1))
    fi
  done
  lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  tops=""
  for top in fme_apb fme_regs fme_eye fme_sram_256x128 fme_sram_256x32 fme_sync fme_reset_sync; do
    tops="$tops --top $top"
  done
  if yosys -q -l "$build/read_slang.log" -p "read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
       read_liberty -lib $lib/fakeram_256x128.lib; read_liberty -lib $lib/fakeram_256x64.lib; \
       read_liberty -lib $lib/fakeram7_256x32.lib; read_slang $units $tops; hierarchy -check" \
       >/dev/null 2>&1; then
    echo "pass  yosys read_slang"
  else
    echo "FAIL  yosys read_slang (see $build/read_slang.log)"
    failures=$((failures + 1))
  fi
  benches=$(echo "$benches" | sed 's/lint//')
fi

judge() {
  # a run passes only on a last line of BENCH PASS with no FAIL before it
  if [ "$(tail -n 1 "$2" | cut -c1-10)" = "BENCH PASS" ] && ! grep -q "FAIL" "$2"; then
    echo "pass  $1"
  else
    echo "FAIL  $1 (see $2)"
    failures=$((failures + 1))
  fi
}

for bench in $benches; do
  eval sources=\$sources_$bench

  # Icarus, four-state
  if ! echo "$simulators" | grep -q icarus; then
    :
  elif iverilog -g2012 -o "$build/tb_$bench.vvp" -s "tb_$bench" $sources >"$build/tb_$bench.iverilog.log" 2>&1; then
    vvp -n "$build/tb_$bench.vvp" +four_state +seed=1 >"$build/tb_$bench.icarus.log" 2>&1
    grep -v "finish called" "$build/tb_$bench.icarus.log" >"$build/tb_$bench.icarus.out"
    judge "tb_$bench icarus" "$build/tb_$bench.icarus.out"
  else
    echo "FAIL  tb_$bench icarus build (see $build/tb_$bench.iverilog.log)"
    failures=$((failures + 1))
  fi

  # Verilator, random start states
  if ! echo "$simulators" | grep -q verilator; then
    :
  elif verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --x-assign unique --x-initial unique --top-module "tb_$bench" -Mdir "$build/vl_$bench" \
       -o "tb_$bench" $sources >"$build/tb_$bench.verilator.log" 2>&1; then
    for seed in $seeds; do
      "$build/vl_$bench/tb_$bench" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        2>&1 | grep -v "^- " >"$build/tb_$bench.seed$seed.out"
      judge "tb_$bench verilator seed $seed" "$build/tb_$bench.seed$seed.out"
    done
  else
    echo "FAIL  tb_$bench verilator build (see $build/tb_$bench.verilator.log)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures failed"
  exit 1
fi
echo "all passed"
