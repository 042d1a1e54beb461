#!/usr/bin/env bash
# ======================================================================
# ci_steps.sh
# Continuous-integration steps of both levels with a pass count
# ======================================================================

set -u
cd "$(dirname "$0")/.."

CI_OUT=build/ci
mkdir -p "$CI_OUT"

# step NAME COMMAND... runs one step and leaves its status beside its log
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$CI_OUT/$name.log" 2>&1; then
        echo passed > "$CI_OUT/$name.status"
        echo "--- $name passed in $((SECONDS - started)) s"
    else
        echo failed > "$CI_OUT/$name.status"
        tail -40 "$CI_OUT/$name.log"
        echo "--- $name FAILED in $((SECONDS - started)) s"
    fi
}

rm -f "$CI_OUT"/*.status

# ======================================================================
# Derived stack, which sign-off's corners read
# ======================================================================

step stack make stack
step lint make lint

# ======================================================================
# Function of the released level, beside both levels' flows
# ======================================================================

# The mutants take most of the memory, so the flows run one after the
# other beside them, and the derivative's bench after its flow
step function signoff run signoff/gatun_sar.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$CI_OUT/function" &
(
    step place make ci-place
    step place_4bank make ci-place DESIGN=gatun_sar_4bank
    step bench_4bank signoff run signoff/gatun_sar_4bank.toml --only lock,design,bench \
        --out "$CI_OUT/bench_4bank"
) &
wait

# ======================================================================
# Models, own checks and simulations
# ======================================================================

step model python3 -m pytest -q tests
step reset_xcheck tools/run_reset_xcheck.sh
step reset_xcheck_4bank env NUM_BANKS=4 tools/run_reset_xcheck.sh
step unit_benches tools/run_unit_benches.sh tb/unit/reset_crossing.f:tb_sar_reset_crossing \
    tb/unit/infra.f:tb_sar_clock_reset tb/unit/infra.f:tb_sar_ahb_registers
step check_cases scripts/run_check_cases.sh
step floorplan_bad make check-floorplan-bad
step scan_shift tools/run_scan_shift.sh build/gatun_sar/placed.v build/gatun_sar/scan_chains_placed.txt
step scan_shift_4bank tools/run_scan_shift.sh build/gatun_sar_4bank/placed.v \
    build/gatun_sar_4bank/scan_chains_placed.txt

# ======================================================================
# Summary
# ======================================================================

passed=$(grep -l passed "$CI_OUT"/*.status | wc -l)
failed=$(grep -l failed "$CI_OUT"/*.status | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep -l failed "$CI_OUT"/*.status | xargs -n1 basename | sed 's/\.status$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
