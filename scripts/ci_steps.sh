#!/usr/bin/env bash
# ======================================================================
# ci_steps.sh
# Continuous-integration steps with a pass count
# ======================================================================

set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/gatun_sar.toml
CI_OUT=build/ci
mkdir -p "$CI_OUT"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$CI_OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -40 "$CI_OUT/$name.log"
        echo "--- $name FAILED in $((SECONDS - started)) s"
    fi
}

# ======================================================================
# Derived stack, which sign-off's corners read
# ======================================================================

step stack make stack

# ======================================================================
# Function
# ======================================================================

step lint make lint
step function signoff run "$CONFIG" --only lock,design,bench,coverage,mutants -j 4 --out "$CI_OUT/function"
step model python3 -m pytest -q tests
step reset_xcheck tools/run_reset_xcheck.sh

# ======================================================================
# Own checks on their bad cases
# ======================================================================

step check_cases scripts/run_check_cases.sh
step floorplan_bad make check-floorplan-bad

# ======================================================================
# Flow through placement
# ======================================================================

step place make ci-place
step scan_shift tools/run_scan_shift.sh build/gatun_sar/placed.v build/gatun_sar/scan_chains_placed.txt

# ======================================================================
# Summary
# ======================================================================

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
