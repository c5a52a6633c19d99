#!/usr/bin/env bash
# Runs the release 1.0 top-level bench, unchanged, on the image freeze RTL.
# Usage: eco/bench_release_1_0.sh [RTL_DIR]
# RTL_DIR defaults to build/eco/src/rtl, which make eco-src writes. Every run
# must end with BENCH PASS except the registers run. That run writes
# 0xFFFF_FFFE to CTRL, which sets EYE_FREEZE in release 1.1, so it must fail on
# the CTRL read-back of bit 1 and on nothing else.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-build/eco/src/rtl}
build=${BUILD:-build/eco/bench_release_1_0}
mkdir -p "$build"

# SOURCES
# The RTL list and the runs come from the release 1.0 design.json.
sources=()
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  file="$rtl/$(basename "$name")"
  if [ ! -f "$file" ]; then
    echo "FAIL  $file is missing"
    exit 1
  fi
  sources+=("$file")
done
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL  design.json lists no bench runs"
  exit 1
fi

# BUILD
if ! verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module amorgos_fme_tb -Mdir "$build/obj" -o bench \
     tests/unit/control/ICGx4_ASAP7_75t_R.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
     tb/models/fakeram7_256x32.sv "${sources[@]}" tb/amorgos_fme_tb.sv >"$build/build.log" 2>&1; then
  echo "FAIL  the release 1.0 bench does not build on $rtl (see $build/build.log)"
  exit 1
fi

# RUNS
failures=0
registers_seen=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  # The simulator's own statistics lines start with "- " and follow the bench's last line.
  # shellcheck disable=SC2086
  { timeout 900 "$build/obj/bench" $plusargs +period_ns="$period" 2>&1 || true; } | grep -v '^- ' >"$log" || true
  last=$(tail -n 1 "$log")
  errors=$(grep -c '^ERROR' "$log" || true)
  if [ "$name" = "test=registers" ]; then
    registers_seen=1
    # the one expected error: bit 1 read as 1 where release 1.0 expects 0
    if [ "$errors" -eq 1 ] && [ "$last" = "BENCH FAIL 1 errors" ] \
       && grep '^ERROR' "$log" | grep -Eq 'CTRL read [0-9a-f]{8}, expected [0-9a-f]{8}$' \
       && python3 - "$log" <<'EOF'
import re, sys
line = [l for l in open(sys.argv[1]) if l.startswith("ERROR")][0]
seen, expected = (int(value, 16) for value in re.search(r"CTRL read (\w+), expected (\w+)", line).groups())
sys.exit(0 if seen ^ expected == 0x2 and seen & 0x2 else 1)
EOF
    then
      echo "pass  $name: fails only on the CTRL read-back of bit 1, which is EYE_FREEZE in release 1.1"
    else
      echo "FAIL  $name: expected a single error on the CTRL read-back of bit 1 (see $log)"
      grep '^ERROR' "$log" | head -n 5 || true
      failures=$((failures + 1))
    fi
  elif [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
    echo "pass  $name"
  else
    echo "FAIL  $name: last line '$last' (see $log)"
    grep '^ERROR' "$log" | head -n 5 || true
    failures=$((failures + 1))
  fi
done

if [ "$registers_seen" -eq 0 ]; then
  echo "FAIL  design.json has no registers run"
  failures=$((failures + 1))
fi
if [ "$failures" -ne 0 ]; then
  echo "$failures of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs as expected"
