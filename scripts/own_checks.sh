#!/usr/bin/env bash
# ======================================================================
# own_checks.sh
# Project checks beside sign-off, on the final layout
# ======================================================================

set -u
cd "$(dirname "$0")/.."

RESULTS=${RESULTS:-build/gatun_sar}
REPORTS=$RESULTS/reports
TECH_LEF=${TECH_LEF:-build/kit/asap7_tech_m7.lef}
PYTHON=${PYTHON:-python3}
LAYOUT_PYTHON=${PYTHON_EXE:-/opt/eda/bin/python}
mkdir -p "$REPORTS"

passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$REPORTS/own_$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -12 "$REPORTS/own_$name.log"
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "$REPORTS/own_$name.log"
        echo "--- $name FAILED"
    fi
}

# ======================================================================
# Floorplan, grid and layers
# ======================================================================

check floorplan $PYTHON scripts/check_floorplan.py --def "$RESULTS/final.def" --config flow/config.tcl \
    --chains "$RESULTS/scan_chains.txt" --write-chains "$RESULTS/scan_chains_final.txt" \
    --report "$REPORTS/final_floorplan_check.txt"
check straps $PYTHON scripts/check_straps.py --def "$RESULTS/final.def" --lef "$TECH_LEF" \
    --report "$REPORTS/straps.txt"
check layers "$LAYOUT_PYTHON" scripts/check_layers.py --def "$RESULTS/final.def" --lef "$TECH_LEF" \
    --gds "$RESULTS/final.gds" --report "$REPORTS/layers.txt"

# ======================================================================
# Cells and clocks
# ======================================================================

check vt_share $PYTHON scripts/check_vt_share.py "$RESULTS/final.v" --report "$REPORTS/vt_share.txt"
check clock_tree $PYTHON scripts/check_clock_tree.py --def "$RESULTS/final.def" --spef "$RESULTS/final.spef" \
    --report "$REPORTS/clock_tree.txt"

# ======================================================================
# Simulation
# ======================================================================

check scan_shift tools/run_scan_shift.sh "$RESULTS/final.v" "$RESULTS/scan_chains_final.txt"
check reset_xcheck tools/run_reset_xcheck.sh

if [ "$failed" -gt 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
