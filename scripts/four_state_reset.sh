#!/usr/bin/env bash
# ==================================================================
# four_state_reset.sh    Four-state reset simulation of kvp_top
# ==================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/four_state_reset.sh [--case FILE]" >&2
    exit 2
}

fail() {
    echo "four_state_reset: FAIL ($1)"
    exit 1
}

case_file=""
while [ $# -gt 0 ]; do
    case $1 in
        --case)
            [ $# -ge 2 ] || usage
            case_file=$2
            shift 2
            ;;
        *)
            usage
            ;;
    esac
done

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# A case file stands in for the RTL file of the module it declares.
build=build/fourstate/rtl
replaced=""
if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || fail "no case file $case_file"
    replaced=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -1)
    [ -n "$replaced" ] && [ -f "rtl/$replaced.sv" ] || fail "$case_file declares no module of rtl/"
    build=build/fourstate/case_$(basename "$case_file" .sv)
    echo "case      $case_file in place of rtl/$replaced.sv"
fi

sources=(rtl/kvp_pkg.sv)
for file in rtl/*.sv; do
    if [ "$file" != rtl/kvp_pkg.sv ] && [ "$file" != "rtl/$replaced.sv" ]; then
        sources+=("$file")
    fi
done
if [ -n "$case_file" ]; then
    sources+=("$case_file")
fi
sources+=(models/*.sv tests/four_state/ICGx1_ASAP7_75t_R.sv tests/four_state/kvp_reset_xcheck.sv)

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

rm -rf "$build"
mkdir -p "$build"
started=$(date +%s.%N)

if ! iverilog -g2012 -s kvp_reset_xcheck -o "$build/xcheck.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/compile.log" | tail -20
    fail "iverilog could not build the simulation, see $build/compile.log"
fi

# Icarus reports each part-select read in an always_comb block as a
# "sorry". The block is then sensitive to the whole vector, which only
# costs run time, so these notes are counted rather than shown.
notes=$(grep -c "sorry: constant selects" "$build/compile.log")
echo "build     iverilog -g2012, ${#sources[@]} files, $notes sensitivity notes in $build/compile.log"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

timeout 300 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep -v '\$finish called' "$build/run.log"

elapsed=$(echo "$(date +%s.%N) - $started" | bc)
printf "time      %.1f s\n" "$elapsed"

if [ $status -ne 0 ]; then
    fail "vvp exit status $status, see $build/run.log"
fi
grep -q "^four_state_reset: PASS" "$build/run.log" || fail "no verdict in $build/run.log"
