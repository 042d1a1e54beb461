#!/bin/sh
# ----------------------------------------------------------------------
# run_unit_benches.sh
# Unit testbenches in poppy, each at several seeds
# ----------------------------------------------------------------------
#
# usage: tools/run_unit_benches.sh LIST.f:TOP ...
# LIST.f holds paths from the repository root. UNIT_SEEDS in the
# environment sets the seeds (default 1 2 3) and UNIT_TIMEOUT the limit
# of one run in seconds (default 300).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECKS_BUILD:-$root/build/checks}/unit_benches
seeds=${UNIT_SEEDS:-1 2 3}
limit=${UNIT_TIMEOUT:-300}

fail() {
    echo "run_unit_benches: $*"
    echo "check_unit_benches: FAIL"
    exit 1
}

[ $# -gt 0 ] || fail "usage: tools/run_unit_benches.sh LIST.f:TOP ..."
mkdir -p "$build" || fail "cannot make $build"
command -v poppy > /dev/null || fail "poppy is not on PATH"
cd "$root" || fail "cannot enter $root"

# ======================================================================
# Runs
# ======================================================================

# The benches set their own time unit. The option gives the RTL one too,
# so that poppy does not warn about the mix.
passed=0
failed=0
for bench in "$@"; do
    list=${bench%%:*}
    top=${bench#*:}
    [ -f "$list" ] && [ -n "$top" ] && [ "$top" != "$bench" ] || fail "$bench is not LIST.f:TOP"
    for seed in $seeds; do
        log=$build/$top.seed$seed.log
        timeout "$limit" poppy sim -f "$list" --top "$top" --seed "$seed" \
            --timescale 1ns/1ps --threads 1 --build-threads 1 > "$log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            verdict="timed out after $limit s"
        elif [ $status -ne 0 ]; then
            verdict="exit status $status"
        elif ! grep -q "^PASS$" "$log"; then
            verdict="no PASS line"
        else
            verdict=
        fi
        if [ -z "$verdict" ]; then
            echo "$top seed $seed: PASS"
            passed=$((passed + 1))
        else
            echo "$top seed $seed: FAIL, $verdict (log $log)"
            grep -E "^ERROR|^FAIL|error:" "$log" | head -8
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] || fail "$failed of $((passed + failed)) runs failed"
echo "check_unit_benches: PASS"
