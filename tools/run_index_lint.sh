#!/bin/sh
# ----------------------------------------------------------------------
# run_index_lint.sh
# Reads past array ends, as gatesyn reads the RTL
# ----------------------------------------------------------------------
#
# usage: tools/run_index_lint.sh TOP NUM_BANKS FILE...

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-}
banks=${2:-}
build=${CHECKS_BUILD:-$root/build/checks}/index_lint

fail() {
    echo "run_index_lint: $*"
    echo "check_index_lint: FAIL"
    exit 1
}

[ $# -ge 3 ] || fail "usage: run_index_lint.sh TOP NUM_BANKS FILE..."
shift 2
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"
mkdir -p "$build" || fail "cannot make $build"
log=$build/$top.banks$banks.log

# ======================================================================
# Elaboration
# ======================================================================

gatesyn elab --top "$top" -G NUM_BANKS="$banks" -o "$build/$top.banks$banks.sv" "$@" > "$log" 2>&1 \
    || { tail -20 "$log"; fail "elaboration failed at NUM_BANKS=$banks (log $log)"; }

# ======================================================================
# Reads past the end
# ======================================================================

# SV-276 marks a read whose index can reach past the last entry. The
# reference of the equivalence check holds x there.
reads=$(grep -c "SV-276" "$log")
if [ "$reads" -gt 0 ]; then
    grep "SV-276" "$log"
    echo "index_lint: $reads reads past an array end at NUM_BANKS=$banks"
    echo "check_index_lint: FAIL"
    exit 1
fi
echo "index_lint: no read past an array end at NUM_BANKS=$banks"
