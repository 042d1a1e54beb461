#!/bin/sh
# ----------------------------------------------------------------------
# run_scan_shift.sh
# Scan shift simulation of a netlist in poppy
# ----------------------------------------------------------------------
#
# usage: tools/run_scan_shift.sh NETLIST CHAIN_FILE [SEED]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chains=${2:-}
seed=${3:-1}
build=${CHECKS_BUILD:-$root/build/checks}/scan_shift
log=$build/scan_shift.log

fail() {
    echo "run_scan_shift: $*"
    echo "check_scan_shift: FAIL"
    exit 1
}

[ -n "$netlist" ] && [ -n "$chains" ] || fail "usage: run_scan_shift.sh NETLIST CHAIN_FILE [SEED]"
command -v poppy > /dev/null || fail "poppy is not on PATH"
rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"

# ======================================================================
# Testbench
# ======================================================================

python3 "$root/scripts/gen_scan_bench.py" --netlist "$netlist" --chains "$chains" \
    --out "$build" --seed "$seed" \
    --macro-models "$root"/tb/models/fakeram_*.v "$root"/tb/models/fakeregfile_*.v \
    || fail "no testbench"

# ======================================================================
# Four-state run
# ======================================================================

# Zero-delay run from unknown flops: the kit models' specify blocks are off,
# and a broken link shows as X at scan_out.
cd "$build" || fail "cannot enter $build"
timeout 1800 poppy sim -F "$build/files.f" --top scan_shift_tb -nospecify \
    --seed "$seed" > "$log" 2>&1
status=$?
grep -E "^scan_shift|^SCAN SHIFT|ERROR" "$log"

if [ $status -eq 124 ]; then
    fail "the simulation timed out (log $log)"
fi
if ! grep -q "^SCAN SHIFT" "$log"; then
    tail -20 "$log"
fi
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
    fail "exit status $status (log $log)"
fi
echo "check_scan_shift: PASS"
