#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# faults.sh   Damaged inputs that power_ratio.py must fail
# ---------------------------------------------------------------------------
# Takes the arguments of scripts/power_ratio.py, with --work for the damaged
# copies and --activity for the simulation folder of a good run.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=""
activity=""
passed=()
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        --activity) activity=$2; shift 2 ;;
        --shard-spef) shard_spef=$2; shift 2 ;;
        --shard-netlist) shard_netlist=$2; shift 2 ;;
        *) passed+=("$1"); shift ;;
    esac
done
if [ -z "$work" ] || [ -z "$activity" ] || [ -z "${shard_spef:-}" ] || [ -z "${shard_netlist:-}" ]; then
    echo "usage: faults.sh --work DIR --activity DIR --shard-netlist FILE --shard-spef FILE [power_ratio.py arguments]"
    exit 2
fi
for run in workload quarter idle; do
    for edge in start end; do
        if [ ! -s "$activity/${run}_${edge}.saif" ]; then
            echo "0 passed: no $activity/${run}_${edge}.saif; run make power-ratio first"
            exit 1
        fi
    done
done
rm -rf "$work"
mkdir -p "$work"
caught=0

# $1 case name, $2 text the failure must print, then the arguments
expect_failure() {
    local name=$1 expected=$2
    shift 2
    if "$root"/scripts/power_ratio.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1; then
        echo "$name: power_ratio.py passed"
    elif grep -q -- "$expected" "$work/$name.log"; then
        echo "$name: $(grep -m1 'POWER RATIO FAIL' "$work/$name.log")"
        caught=$((caught + 1))
    else
        echo "$name: failed without '$expected', see $work/$name.log"
    fi
}

# Activity folder with some files replaced
# $1 folder, then pairs of target and source names
activity_copy() {
    local folder=$1
    shift
    mkdir -p "$folder"
    for file in "$activity"/*.saif "$activity"/windows.json; do
        ln -sf "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$folder/"
    done
}

# Idle run with the activity of full load
activity_copy "$work/busy_idle_activity"
for edge in start end; do
    ln -sf "$(cd "$activity" && pwd)/workload_${edge}.saif" "$work/busy_idle_activity/idle_${edge}.saif"
done
rm "$work/busy_idle_activity/windows.json"
python3 - "$activity/windows.json" "$work/busy_idle_activity/windows.json" <<'PY'
import json, sys
windows = json.load(open(sys.argv[1]))
windows["idle"] = windows["workload"]
json.dump(windows, open(sys.argv[2], "w"))
PY
expect_failure busy_idle "idle above the limit" --activity "$work/busy_idle_activity" \
    --shard-netlist "$shard_netlist" --shard-spef "$shard_spef" "${passed[@]}"

# Quarter-load activity cut off half way
activity_copy "$work/cut_activity"
rm "$work/cut_activity/quarter_end.saif"
lines=$(wc -l <"$activity/quarter_end.saif")
head -n $((lines / 2)) "$activity/quarter_end.saif" >"$work/cut_activity/quarter_end.saif"
expect_failure cut_activity "ends early" --activity "$work/cut_activity" \
    --shard-netlist "$shard_netlist" --shard-spef "$shard_spef" "${passed[@]}"

# Shard parasitics cut off in the middle of a net
lines=$(wc -l <"$shard_spef")
head -n $((lines / 2)) "$shard_spef" | sed '$ { /^\*END/d }' >"$work/cut.spef"
expect_failure cut_spef "ends early" --activity "$activity" \
    --shard-netlist "$shard_netlist" --shard-spef "$work/cut.spef" "${passed[@]}"

# Shard netlist with one cell input moved to a net that nothing drives
sed '0,/\.A(\([^)]*\))/s//.A(\\power_fault_open )/' "$shard_netlist" >"$work/open_input.v"
if cmp -s "$shard_netlist" "$work/open_input.v"; then
    echo "open_input: no .A pin to move"
else
    expect_failure open_input "have no net in the SAIF" --activity "$activity" \
        --shard-netlist "$work/open_input.v" --shard-spef "$shard_spef" "${passed[@]}"
fi

# One SRAM enabled for two cycles of the idle window
activity_copy "$work/idle_sram_activity"
rm "$work/idle_sram_activity/idle_end.saif"
"$root"/tests/cases/power/enable_idle_sram.py "$activity/idle_end.saif" "$work/idle_sram_activity/idle_end.saif"
expect_failure idle_sram "enabled in the idle window" --activity "$work/idle_sram_activity" \
    --shard-netlist "$shard_netlist" --shard-spef "$shard_spef" "${passed[@]}"

if [ "$caught" -ne 5 ]; then
    echo "$caught of 5 damaged inputs failed"
    exit 1
fi
echo "5 of 5 damaged inputs failed: busy idle, cut activity, cut parasitics, open input, idle SRAM"
