#!/usr/bin/env bash
# ==================================================================
# bench_run.sh    Builds and runs the testbench on one RTL revision
# ==================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/bench_run.sh --rtl DIR --build DIR PLUSARG..." >&2
    exit 2
}

fail() {
    echo "bench_run: FAIL ($1)"
    exit 1
}

rtl=""
build=""
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] || usage
            rtl=$2
            shift 2
            ;;
        --build)
            [ $# -ge 2 ] || usage
            build=$2
            shift 2
            ;;
        +*)
            break
            ;;
        *)
            usage
            ;;
    esac
done
[ -n "$rtl" ] && [ -n "$build" ] && [ $# -gt 0 ] || usage
[ -f "$rtl/kvp_pkg.sv" ] || fail "no RTL in $rtl"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

sources=("$rtl/kvp_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$file" != "$rtl/kvp_pkg.sv" ] && sources+=("$file")
done
sources+=(models/*.sv tests/four_state/ICGx1_ASAP7_75t_R.sv tb/kvp_bench_pkg.sv tb/kvp_tb_checker.sv tb/kvp_tb.sv)

# The binary is rebuilt only when a source is newer than it.
binary=$build/bench
stale=1
if [ -x "$binary" ]; then
    stale=0
    for file in "${sources[@]}"; do
        [ "$file" -nt "$binary" ] && stale=1
    done
fi
if [ $stale -eq 1 ]; then
    rm -rf "$build"
    mkdir -p "$build"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            --x-initial unique --x-assign unique --top-module kvp_tb -j 2 --Mdir "$build/obj" -o ../bench \
            -CFLAGS -O1 "${sources[@]}" > "$build/build.log" 2>&1; then
        tail -20 "$build/build.log"
        fail "verilator could not build the bench, see $build/build.log"
    fi
    echo "build     verilator, ${#sources[@]} files from $rtl"
fi

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# Each run's log is named after its plusargs.
name=$(echo "$*" | sed 's/+//g; s/=/-/g; s/ /_/g')
log=$build/run_$name.log
timeout 120 "$binary" "$@" +period_ns=0.889 > "$log" 2>&1
status=$?
grep -v '^- ' "$log" | tail -40
[ $status -eq 0 ] || fail "bench exit status $status, see $log"
[ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end of $log"
echo "bench_run: PASS ($*)"
