#!/bin/sh
# ----------------------------------------------------------------------
# run_check_cases.sh
# Each own check must fail on its bad case
# ----------------------------------------------------------------------
#
# usage: scripts/run_check_cases.sh [NAME ...]
# A case passes when its check exits 1 and prints the expected miss. A
# check that passes, crashes or fails for another reason fails the case.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
cases=tests/cases
build=${CHECKS_BUILD:-$root/build/checks}/cases
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python_gds=${PYTHON_EXE:-python3}
mkdir -p "$build"

passed=0
failed=0

# run NAME EXPECTED COMMAND...
run() {
    name=$1
    expected=$2
    shift 2
    log=$build/$name.log
    "$@" > "$log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q -- "$expected" "$log"; then
        echo "case $name: fails as it must ($expected)"
        passed=$((passed + 1))
    else
        echo "case $name: exit $status without '$expected' (log $log)"
        tail -5 "$log"
        failed=$((failed + 1))
    fi
}

wanted() {
    [ -z "$selection" ] && return 0
    for item in $selection; do
        [ "$item" = "$1" ] && return 0
    done
    return 1
}
selection="$*"

# ======================================================================
# Layout
# ======================================================================

wanted straps && run straps "M7 straps take" \
    python3 scripts/check_straps.py --def $cases/straps/dense_m7.def --lef $cases/layout/tech.lef

wanted layers_def && run layers_def "special net wire on M8" \
    python3 scripts/check_layers.py --def $cases/layers/above_m7.def --lef $cases/layout/tech.lef

wanted layers_m1 && run layers_m1 "signal wire on M1" \
    python3 scripts/check_layers.py --def $cases/layers/signal_m1.def --lef $cases/layout/tech.lef

wanted layers_gds && run layers_gds "GDS shape on M8" \
    "$python_gds" scripts/check_layers.py --gds $cases/layers/above_m7.gds.txt

wanted release_def && run release_def "differs from the release" \
    python3 scripts/check_release_def.py --def $cases/release/changed.def --sum signoff/gatun_sar.release.sha256
wanted views_lef && run views_lef "on M8, above M7" \
    python3 scripts/check_views.py --only lef --views $cases/views --design gatun_sar \
    --def $cases/views/small_l.def --abstract $cases/views/above_m7.lef

wanted views_sdc && run views_sdc "pd_valid setup slack 121.00 ps, the project's SDC gives 101.00 ps" \
    python3 scripts/check_views.py --only sdc --views $cases/views --design gatun_sar \
    --def $cases/views/small_l.def --modes func

wanted views_lib && run views_lib "do not carry the insertion, median -18.5 ps" \
    python3 scripts/check_views.py --only lib --views $cases/views/lib --design gatun_sar \
    --def $cases/views/small_l.def --corners SS

# ======================================================================
# Netlist and timing
# ======================================================================

wanted vt_share && run vt_share "SLVT cells are 40.00%" \
    python3 scripts/check_vt_share.py $cases/vt_share/slvt_heavy.v

wanted clock_tree && run clock_tree "core_clk: skew" \
    python3 scripts/check_clock_tree.py --def $cases/clock_tree/skewed.def \
    --sdc $cases/clock_tree/skewed.sdc --lef "$kit/lef/asap7_tech_1x_201209.lef" \
    --rc "$kit/setRC.tcl" --out "$build/clock_tree"

# ======================================================================
# RTL
# ======================================================================

wanted index_range && run index_range "reads past an array end" \
    env CHECKS_BUILD="$build" tools/run_index_lint.sh round_robin 3 $cases/index_range/round_robin.sv

# ======================================================================
# Simulation
# ======================================================================

wanted scan_shift && run scan_shift "    6  core_clk .* FAIL" \
    env CHECKS_BUILD="$build" tools/run_scan_shift.sh $cases/scan_shift/broken_chain.v \
    $cases/scan_shift/broken_chain.chains

wanted reset_xcheck && run reset_xcheck "rx_ready is x" \
    env CHECKS_BUILD="$build" tools/run_reset_xcheck.sh $cases/reset_xcheck/unreset.f

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
