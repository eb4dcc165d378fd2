#!/usr/bin/env bash
# Continuous-integration steps
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.rc

# Run one step, log it and keep its exit code
step() {
    local name="$1"
    shift
    echo "=== step $name: $*"
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    local code=$?
    echo "$code" > "build/ci/$name.rc"
    if [ "$code" -eq 0 ]; then
        echo "=== step $name passed in $((SECONDS - start)) s"
    else
        echo "=== step $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 25 "build/ci/$name.log"
    fi
    return "$code"
}

# Function of both levels
function_steps() {
    step model_tests python3 -m pytest -q tests --ignore=tests/test_bench_traces.py
    step bank_function signoff run signoff/l2p_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/so_bank
    step engine_function signoff run signoff/l2p_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/so_engine
    step xprop_reset make xprop-reset
    step xprop_reset_fails_on_bad_input make xprop-reset-bad
    step bench_trace_check make bench-check
    step bench_trace_check_fails_on_bad_input make bench-check-bad
    step clock_gate_check_fails_on_bad_input make bench-gate-bad
    step clock_gate_proof make gate-proof
    step clock_gate_proof_fails_on_bad_input make gate-proof-bad
}

# STRAY_FILL logic on a plain copy of the sources
stray_steps() {
    step fill_ready_check_fails_on_bad_input make fill-ready-bad
    step stray_mutants make stray-mutants
    step stray_mutants_fail_on_bad_input make stray-mutants-bad
    step stray_mutant_proof make stray-mutant-proof
    step stray_mutant_proof_fails_on_bad_input make stray-mutant-proof-bad
}

# Partition through global placement, its targets and early sign-off
bank_steps() {
    step bank_placed make bank-spares || return
    step floorplan_targets make check-floorplan
    step floorplan_check_fails_on_bad_input make check-floorplan-bad
    step bank_scan_shift make scan-shift-bank SCAN_BANK_DB=build/l2p_bank/3_spares.odb
    step bank_scan_check_fails_on_bad_input make scan-shift-bank-bad SCAN_BANK_DB=build/l2p_bank/3_spares.odb
    step bank_early signoff run signoff/l2p_bank.toml --early build/l2p_bank/3_spares.odb --out build/ci/so_bank_early
}

# Top synthesis and early sign-off
engine_steps() {
    step engine_synth make engine-synth || return
    step engine_early signoff run signoff/l2p_engine.toml --early build/l2p_engine/1_synth.v --out build/ci/so_engine_early
}

function_steps &
stray_steps &
bank_steps &
engine_steps &
wait

# Summary
passed=0
failed=0
missed=()
for rc in build/ci/*.rc; do
    name=$(basename "$rc" .rc)
    if [ "$(cat "$rc")" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
done
expected=23
ran=$((passed + failed))
if [ "$ran" -lt "$expected" ]; then
    echo "only $ran of $expected steps ran"
    failed=$((failed + expected - ran))
elif [ "$ran" -gt "$expected" ]; then
    echo "$ran steps ran, $expected expected: the list above and the count disagree"
    failed=$((failed + ran - expected))
fi
if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]:-steps that did not run}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
