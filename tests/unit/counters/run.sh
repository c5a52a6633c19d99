#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# seeds as arguments, the rest from the environment
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/counters/unit}
simulators=${SIMULATORS:-icarus verilator}
seeds=${*:-1 2 3}
mutant_mode=${MUTANT:-0}                 # 1: mutated copies of the RTL, each must fail
mkdir -p "$build"

bench=$here/tb_counters.sv
failures=0

sources() {
  echo "$rtl/fme_pkg.sv $rtl/fme_sync.sv $rtl/fme_apb.sv $1 $2 $bench"
}

fail() {
  echo "FAIL  $1"
  failures=$((failures + 1))
}

# A run passes only on a last line of BENCH PASS with no FAIL before it.
judge() {
  if [ "$(tail -n 1 "$2" | cut -c1-10)" = "BENCH PASS" ] && ! grep -q "FAIL" "$2"; then
    echo "pass  $1: $(tail -n 1 "$2" | sed 's/^BENCH PASS tb_counters: //')"
  else
    fail "$1 (see $2)"
  fi
}

verilate() {
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-assign unique --x-initial unique --top-module tb_counters -Mdir "$1" -o tb_counters $2 \
    >"$1.log" 2>&1
}

# BENCH ON THE RTL
if [ "$mutant_mode" = 0 ]; then
  # Icarus, four-state, on the short sweep
  if echo "$simulators" | grep -qw icarus; then
    if iverilog -g2012 -o "$build/tb_counters.vvp" -s tb_counters \
         $(sources "$rtl/fme_regs.sv" "$rtl/fme_mask.sv") >"$build/tb_counters.iverilog.log" 2>&1; then
      timeout 120 vvp -n "$build/tb_counters.vvp" +seed=1 +short 2>&1 | grep -v "finish called" \
        >"$build/tb_counters.icarus.out"
      judge "tb_counters icarus seed 1, short sweep" "$build/tb_counters.icarus.out"
    else
      fail "tb_counters icarus build (see $build/tb_counters.iverilog.log)"
    fi
  fi

  # Verilator, random start states, full sweep
  if echo "$simulators" | grep -qw verilator; then
    if verilate "$build/vl" "$(sources "$rtl/fme_regs.sv" "$rtl/fme_mask.sv")"; then
      for seed in $seeds; do
        timeout 60 "$build/vl/tb_counters" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
          2>&1 | grep -v "^- " >"$build/tb_counters.seed$seed.out"
        judge "tb_counters verilator seed $seed" "$build/tb_counters.seed$seed.out"
      done
    else
      fail "tb_counters verilator build (see $build/vl.log)"
    fi
  fi

  if [ "$failures" -ne 0 ]; then
    echo "$failures failed"
    exit 1
  fi
  echo "all passed"
  exit 0
fi

# MUTANTS
# Each mutant is one perl substitution on a copy of one RTL file. A mutant
# counts as killed only when the bench runs to its end and reports BENCH FAIL.
mutate() {
  name=$1
  file=$2
  script=$3
  description=$4
  folder=$build/mutant_$name
  rm -rf "$folder"
  mkdir -p "$folder"
  perl -0pe "$script" "$rtl/$file" >"$folder/$file"
  if cmp -s "$rtl/$file" "$folder/$file"; then
    fail "mutant $name: the substitution changed nothing"
    return
  fi
  regs=$rtl/fme_regs.sv
  mask=$rtl/fme_mask.sv
  [ "$file" = fme_regs.sv ] && regs=$folder/$file
  [ "$file" = fme_mask.sv ] && mask=$folder/$file
  if ! verilate "$folder/vl" "$(sources "$regs" "$mask")"; then
    fail "mutant $name: build failed (see $folder/vl.log)"
    return
  fi
  timeout 60 "$folder/vl/tb_counters" +seed=1 +verilator+seed+1 +verilator+rand+reset+2 \
    2>&1 | grep -v "^- " >"$folder/run.out"
  if [ "$(tail -n 1 "$folder/run.out" | cut -c1-10)" = "BENCH FAIL" ] && ! grep -q watchdog "$folder/run.out"; then
    echo "killed    $name ($description)"
    echo "          $(grep -m 1 "^FAIL" "$folder/run.out")"
  elif [ "$(tail -n 1 "$folder/run.out" | cut -c1-10)" = "BENCH PASS" ]; then
    fail "mutant $name survives ($description)"
  else
    fail "mutant $name: the bench did not finish (see $folder/run.out)"
  fi
}

mutate capture_at_high fme_regs.sv \
  's/(read_hits_low\[e\] = start && !request_write && register_space && \(word\[5:0\] == 6.\()32( \+ 2 \* e\)\);)/${1}33${2}/' \
  "bits 47:32 captured by the HITS_HI_e read"
mutate capture_late fme_regs.sv \
  's/(  logic \[47:0\] hits_high;\n)/${1}  logic [2:0] read_hits_low_late;\n  always_ff \@(posedge clk) read_hits_low_late <= read_hits_low;\n/; s/if \(read_hits_low\[e\]\) begin/if (read_hits_low_late[e]) begin/' \
  "capture one cycle after the HITS_LO_e access"
mutate capture_stale fme_regs.sv \
  's/(  logic \[47:0\] hits_high;\n)/${1}  logic [143:0] hit_counts_old;\n  always_ff \@(posedge clk) hit_counts_old <= hit_counts;\n/; s/(hits_high\[16\*e \+: 16\] <= hit_counts)\[/${1}_old[/' \
  "capture of the counter value one cycle before the access"
mutate capture_never fme_regs.sv \
  's/if \(read_hits_low\[e\]\) begin/if (1'"'"'b0) begin/' \
  "bits 47:32 never captured"
mutate capture_on_write fme_regs.sv \
  's/(read_hits_low\[e\] = start && )!(request_write)/${1}${2}/' \
  "capture on writes to HITS_LO_e instead of reads"
mutate codewords_saturate fme_regs.sv \
  's/end else if \(codeword_event\) begin/end else if (codeword_event && codewords != 32'"'"'hFFFF_FFFF) begin/' \
  "CODEWORDS saturates instead of wrapping"
mutate hits_saturate fme_mask.sv \
  's/count <= base \+ addend;/count <= (49'"'"'(base) + 49'"'"'(addend) > 49'"'"'hFFFF_FFFF_FFFF) ? 48'"'"'hFFFF_FFFF_FFFF : base + addend;/' \
  "hit counters saturate instead of wrapping"

if [ "$failures" -ne 0 ]; then
  echo "$failures failed"
  exit 1
fi
echo "all mutants killed"
