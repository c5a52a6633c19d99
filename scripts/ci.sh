#!/usr/bin/env bash
# Runs the landing checks and closes with a passed/failed count.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 60 "build/ci/$name.log"
    fi
}

# verdict line of a signoff run, which exits 0 on OPEN and PARTIAL
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff "$@"; rc=$?; [ $rc -eq 0 ] || exit $rc' _ "$@"
}

# TOOLS
for tool in signoff yosys openroad verilator iverilog python3 sby; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL tool $tool is missing"
        failed=$((failed + 1))
    fi
done

# UNIT BENCHES
# The image-freeze patch is applied to a copy first, the clock-gating patch
# to a copy of that and the timing patch to a copy of the second, so that each
# copy's unit benches run after the 1.0 ones. They run beside the steps below, on at most four threads, and are
# waited for at the end.
step eco_src make eco-src
step power_src make power-src
step fast_src make fast-src
( status=0; make unit || status=1; make eco-unit || status=1; make power-unit || status=1; make fast-unit || status=1
  exit $status ) >build/ci/unit_run.log 2>&1 &
unit_pid=$!

# The clock-gate proofs of the 1.3 RTL take about nine minutes on four
# processes, so they too run beside the steps below.
( make fast-proofs ) >build/ci/fast_proofs_run.log 2>&1 &
fast_proofs_pid=$!

wait_for_unit() {
    wait "$unit_pid"
    local rc=$?
    cat build/ci/unit_run.log
    return $rc
}

wait_for_fast_proofs() {
    wait "$fast_proofs_pid"
    local rc=$?
    tail -n 20 build/ci/fast_proofs_run.log
    return $rc
}

# DOCUMENTS
step docs make check-docs
step docs_fail make test-check-docs

# MODEL
step model_rs python3 model/test_rs.py
step model_block python3 model/test_fme.py
step model_vectors python3 model/gen_cases.py --check

# FUNCTION
signoff_step function run signoff/amorgos_fme.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# IMAGE-FREEZE ECO
# The patched copy's bench, and the 1.0 bench on the patched RTL.
signoff_step eco_function run signoff/amorgos_fme_eco.toml --only lock,design,bench --out build/ci/eco_function
step eco_bench_1_0 eco/bench_release_1_0.sh

# RELEASE 1.2
# The locked bench on the gated RTL, and the proof of every new gate's enable
# with its wrong-enable cases.
signoff_step power_function run signoff/amorgos_fme_power.toml --only lock,design,bench --out build/ci/power_function
step power_proofs make power-proofs
step power_breakdown_fails tests/power_breakdown/run.sh

# RELEASE 1.3
# The locked bench at 800 ps on the timing patch, the units it changes proven
# equal to 1.2 with a wrong copy that must fail, and the clock-gate proofs on
# the 1.3 RTL.
signoff_step fast_function run signoff/amorgos_fme_fast.toml --only lock,design,bench --out build/ci/fast_function
step fast_equiv make fast-equiv
step fast_equiv_fails make fast-equiv-fails

# FLOW TO GLOBAL PLACEMENT
step flow make ci-flow
step fast_eco_route make fast-test-eco-route
signoff_step early run signoff/amorgos_fme.toml --early build/flow/3_1_global_place.odb --out build/ci/early
step floorplan_check make check-floorplan
step floorplan_check_fails make test-check-floorplan
step own_checks_fail make test-checks
step unit wait_for_unit
step fast_proofs wait_for_fast_proofs

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
