#!/usr/bin/env bash
# ==================================================================
# clock_slew.sh    Clock tree slew of a level, every mode and corner
# ==================================================================
set -u

level=${LEVEL:?LEVEL names the level}
database=${DATABASE:-build/$level/final.odb}
spef=${SPEF:-build/$level/final.spef}
config=${CONFIG:-signoff/$level.toml}
corners=${CORNERS:-ss tt ff}
report_dir=${REPORT_DIR:-build/clock_slew/$level}
threads=${THREADS:-2}

mkdir -p "$report_dir"
rm -f "$report_dir"/*.rpt "$report_dir"/*.log "$report_dir"/summary.txt

# ------------------------------------------------------------------
# Modes of the level's sign-off configuration
# ------------------------------------------------------------------

modes=$(python3 - "$config" <<'END'
import sys
import tomllib
with open(sys.argv[1], "rb") as handle:
    for mode in tomllib.load(handle).get("mode", []):
        print(mode["name"], " ".join(mode["sdc"]))
END
)
if [ -z "$modes" ]; then
    echo "clock_slew: FAIL, no modes in $config"
    exit 1
fi

# ------------------------------------------------------------------
# One session for each mode and corner
# ------------------------------------------------------------------

results=()
failed=0
runs=0
while read -r mode sdc; do
    for corner in $corners; do
        runs=$((runs + 1))
        log=$report_dir/${mode}_$corner.log
        LEVEL=$level DATABASE=$database SPEF=$spef CORNER=$corner MODE=$mode SDC=$sdc \
            REPORT=$report_dir/${mode}_$corner.rpt \
            openroad -no_init -exit -threads "$threads" scripts/check_clock_slew.tcl > "$log" 2>&1
        status=$?
        result=$(grep -m1 '^RESULT ' "$log" | cut -c8-)
        if [ -z "$result" ]; then
            result=$(printf "%-6s %-3s FAIL  the session ended without a result (status %d)" "$mode" "$corner" $status)
            tail -2 "$log" | sed "s/^/  $mode $corner: /"
        fi
        if [ $status -ne 0 ] || ! grep -q ' pass ' <<<"$result"; then
            failed=$((failed + 1))
        fi
        results+=("$result")
        grep '^MISS ' "$log" | sed "s/^MISS /  $mode $corner: /" | head -5
    done
done <<<"$modes"

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

summary=$report_dir/summary.txt
{
    echo "Clock tree slew of $level on $database with $spef"
    echo
    printf "%s\n" "${results[@]}"
    echo
    if [ $failed -gt 0 ]; then
        echo "clock_slew: FAIL, $failed of $runs mode and corner runs failed"
    else
        echo "clock_slew: PASS, $runs mode and corner runs clean"
    fi
} > "$summary"
cat "$summary"

[ $failed -eq 0 ]
