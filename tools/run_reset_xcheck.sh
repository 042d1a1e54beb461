#!/bin/sh
# ----------------------------------------------------------------------
# run_reset_xcheck.sh
# Four-state reset check of the RTL in poppy
# ----------------------------------------------------------------------
#
# usage: tools/run_reset_xcheck.sh [DESIGN.f] [SEED]
# DESIGN.f replaces the RTL and model files that design.json lists, and
# NUM_BANKS in the environment sets the number of reassembly banks.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design_list=${1:-}
seed=${2:-1}
build=${CHECKS_BUILD:-$root/build/checks}/reset_xcheck
log=$build/reset_xcheck.log

fail() {
    echo "run_reset_xcheck: $*"
    echo "check_reset_xcheck: FAIL"
    exit 1
}

mkdir -p "$build" || fail "cannot make $build"
command -v poppy > /dev/null || fail "poppy is not on PATH"

# ======================================================================
# File list
# ======================================================================

if [ -n "$design_list" ]; then
    [ -f "$design_list" ] || fail "$design_list does not exist"
    files=$(cd "$(dirname "$design_list")" && pwd)/$(basename "$design_list")
else
    files=$build/files.f
    python3 - "$root" > "$files" <<'EOF' || fail "cannot read design.json"
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
models = [path for path in design["bench"]["files"] if path.startswith("tb/models/")]
for path in design["files"] + models:
    print(os.path.join(root, path))
EOF
fi

# ======================================================================
# Four-state run
# ======================================================================

# Plain four-state run: no --two-state, no -initreg and no --x-initial, so
# every register and memory starts unknown.
cd "$build" || fail "cannot enter $build"
timeout 900 poppy sim -F "$files" "$root/tb/reset_xcheck_tb.sv" --top reset_xcheck_tb \
    ${NUM_BANKS:+-G NUM_BANKS=$NUM_BANKS} --seed "$seed" > "$log" 2>&1
status=$?
echo "reset_xcheck: ${NUM_BANKS:-default} banks, seed $seed"
grep -E "^reset_xcheck|^RESET XCHECK| is [xz01] on |ERROR" "$log"

if [ $status -eq 124 ]; then
    fail "the simulation timed out (log $log)"
fi
if ! grep -q "^RESET XCHECK" "$log"; then
    tail -20 "$log"
fi
if [ $status -ne 0 ] || ! grep -q "^RESET XCHECK PASS" "$log"; then
    fail "exit status $status (log $log)"
fi
echo "check_reset_xcheck: PASS"
