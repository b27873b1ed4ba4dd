#!/usr/bin/env bash
# ==================================================================
# ir_spread.sh    Top static drop with slice current spread
# ==================================================================
set -u

slice_db=${SLICE_DB:-build/kvp_slice/final.odb}
slice_power=${SLICE_POWER:-build/signoff/kvp_slice/power/instances.tsv}
top_db=${TOP_DB:-build/kvp_top/final.odb}
run=${RUN:-build/signoff/kvp_top}
report_dir=${REPORT_DIR:-build/ir_spread}
model=${MODEL:-spread}
threads=${THREADS:-8}

mkdir -p "$report_dir"
rm -f "$report_dir"/*.txt "$report_dir"/*.log "$report_dir"/*.csv

for input in "$slice_db" "$slice_power" "$top_db" "$run/ir/VDD.tcl" "$run/ir/VSS.tcl"; do
    if [ ! -f "$input" ]; then
        echo "ir_spread: FAIL, $input is missing"
        exit 1
    fi
done

# ------------------------------------------------------------------
# Slice power map, unless a case gives its own
# ------------------------------------------------------------------

map=${MAP:-$report_dir/slice_map.tsv}
if [ -z "${MAP:-}" ]; then
    if ! STEP=map SLICE_DB=$slice_db SLICE_POWER=$slice_power SLICE_LIMITS=signoff/kvp_slice.limits.toml MAP=$map \
        openroad -no_init -exit scripts/ir_spread.tcl > "$report_dir/map.log" 2>&1; then
        echo "ir_spread: FAIL, no slice power map, see $report_dir/map.log"
        exit 1
    fi
    grep '^ir_spread:' "$report_dir/map.log"
fi

# ------------------------------------------------------------------
# Both rails side by side
# ------------------------------------------------------------------

for net in VDD VSS; do
    STEP=solve NET=$net MODEL=$model RUN=$run TOP_DB=$top_db MAP=$map REPORT_DIR=$report_dir \
        LIMITS=signoff/kvp_top.limits.toml timeout 3600 \
        openroad -no_init -exit -threads $((threads / 2)) scripts/ir_spread.tcl > "$report_dir/$net.log" 2>&1 &
done
wait

status=0
for net in VDD VSS; do
    result=$report_dir/${net}_$model.txt
    if [ ! -s "$result" ]; then
        echo "ir_spread: FAIL, no result for $net, see $report_dir/$net.log"
        status=1
        continue
    fi
    cat "$result"
    grep -q '  FAIL  ' "$result" && status=1
done

if [ $status -ne 0 ]; then
    echo "ir_spread: FAIL"
    exit 1
fi
echo "ir_spread: PASS, both rails within the top's limit"
