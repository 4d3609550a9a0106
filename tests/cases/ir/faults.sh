#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# faults.sh   Damaged inputs that ir_drop.py must fail
# ---------------------------------------------------------------------------
# Takes the arguments of scripts/ir_drop.py, with --work for the damaged
# copies and --power for the work folder of a good power-ratio run.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=""
power=""
shard_db=""
bumps=""
passed=()
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        --power) power=$2; shift 2 ;;
        --shard-db) shard_db=$2; shift 2 ;;
        --bumps) bumps=$2; shift 2 ;;
        *) passed+=("$1"); shift ;;
    esac
done
if [ -z "$work" ] || [ -z "$power" ] || [ -z "$shard_db" ] || [ -z "$bumps" ]; then
    echo "usage: faults.sh --work DIR --power DIR --shard-db FILE --bumps FILE [ir_drop.py arguments]"
    exit 2
fi
for file in "$power/power_ratio.json" "$power/workload/instances.json" "$shard_db" "$bumps"; do
    if [ ! -s "$file" ]; then
        echo "0 passed: no $file; run make power-ratio and the flow first"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
caught=0

# $1 case name, $2 text the failure must print, then the arguments
expect_failure() {
    local name=$1 expected=$2
    shift 2
    if "$root"/scripts/ir_drop.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1; then
        echo "$name: ir_drop.py passed"
    elif grep -q -- "$expected" "$work/$name.log"; then
        echo "$name: $(grep -m1 'IR DROP FAIL' "$work/$name.log")"
        caught=$((caught + 1))
    else
        echo "$name: failed without '$expected', see $work/$name.log"
    fi
}

# $1 folder, $2 Python expression that edits each instance item
power_copy() {
    mkdir -p "$1/workload"
    cp "$power/power_ratio.json" "$1/"
    python3 - "$power/workload/instances.json" "$1/workload/instances.json" "$2" <<'PY'
import json, sys
items = json.loads(open(sys.argv[1]).read().replace("\\", ""))
edit = eval("lambda index, item: " + sys.argv[3])
kept = [item for index, item in enumerate(items) if edit(index, item) is not None]
json.dump(kept, open(sys.argv[2], "w"), indent=0)
PY
}

# Full-load power a hundred times the measured
power_copy "$work/hundredfold_power" 'item.update(total=item["total"] * 100) or item'
expect_failure hundredfold_power "above the limit" --power "$work/hundredfold_power" \
    --shard-db "$shard_db" --bumps "$bumps" "${passed[@]}"

# Full-load power without the first cell of every shard
power_copy "$work/lost_cell" 'None if item["name"].split("/")[-1] == items[0]["name"].split("/")[-1] else item'
expect_failure lost_cell "has no power in the full-load run" --power "$work/lost_cell" \
    --shard-db "$shard_db" --bumps "$bumps" "${passed[@]}"

# Shard database without its VDD pins, so that nothing feeds the rail
openroad -python -no_splash -no_init "$root/tests/cases/ir/remove_supply_pins.py" "$shard_db" \
    "$work/unpinned.odb" >"$work/unpinned_copy.log" 2>&1
expect_failure unpinned_shard "is not fed at its supply pins" --power "$power" \
    --shard-db "$work/unpinned.odb" --bumps "$bumps" "${passed[@]}"

# Bumps with no VSS feed point
python3 - "$bumps" "$work/no_vss_bumps.json" <<'PY'
import json, sys
bumps = json.load(open(sys.argv[1]))
bumps["VSS"] = []
json.dump(bumps, open(sys.argv[2], "w"))
PY
expect_failure no_vss_bumps "no feed point of VSS" --power "$power" \
    --shard-db "$shard_db" --bumps "$work/no_vss_bumps.json" "${passed[@]}"

# Damaged voltage maps and pictures, read without a solver
if python3 "$root/tests/cases/ir/worst_point_faults.py" "$work/worst_points" >"$work/worst_points.log" 2>&1; then
    echo "worst_points: $(tail -1 "$work/worst_points.log")"
    caught=$((caught + 1))
else
    echo "worst_points: a damaged map or picture was read, see $work/worst_points.log"
fi

if [ "$caught" -ne 5 ]; then
    echo "$caught of 5 damaged inputs failed"
    exit 1
fi
echo "5 of 5 damaged inputs failed: hundredfold power, lost cell, unpinned shard, no VSS bumps," \
    "damaged voltage maps and pictures"
