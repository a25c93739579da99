#!/usr/bin/env bash
# Continuous-integration steps: each runs in turn, a failed step fails the run.
set -uo pipefail

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_only() {
    signoff run signoff/redm.toml --only "$1" -j "$THREADS" --out build/signoff_ci_$2 | tee build/ci_signoff_$2.log
    grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" build/ci_signoff_$2.log
}

early() {
    signoff run signoff/redm.toml --early build/pnr/placed.def -j "$THREADS" | tee build/ci_early.log
    grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" build/ci_early.log
}

mkdir -p build

# FUNCTION
step cases make cases-check
step signoff_function signoff_only lock,design,bench,coverage,mutants function
step gather_unit make bench-gather
step restart_benches make restart-bench THREADS="$THREADS"
step fault_benches make fault-bench THREADS="$THREADS"

# LAYOUT THROUGH PLACEMENT
step synthesis make synth THREADS="$THREADS"
step placement make place THREADS="$THREADS"
step placement_gates make check-place THREADS="$THREADS"
step floorplan_check make check-floorplan
step equivalence make equiv-placed THREADS="$THREADS"
step early_signoff early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
