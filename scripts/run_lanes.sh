#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_lanes.sh   Make targets in lanes that run side by side
# ---------------------------------------------------------------------------
# run_lanes.sh LOG_DIR "TARGET ..." ["TARGET ..." ...]
# Each argument after the log folder is a lane: its targets run one after
# another, every one of them even after a failure, while the lanes run side
# by side. Each target's output goes to LOG_DIR/TARGET.log. The script
# lists every target that failed, and exits 1 if any did, if a lane's
# result is missing, or if it was called without a lane.
set -uo pipefail

if [ "$#" -lt 2 ]; then
    echo "run_lanes.sh: usage: run_lanes.sh LOG_DIR \"TARGET ...\" ..." >&2
    exit 1
fi
logs=$1
shift
mkdir -p "$logs" || exit 1
make_command=${MAKE:-make}

lane=0
pids=()
for targets in "$@"; do
    lane=$((lane + 1))
    result="$logs/lane$lane.result"
    rm -f "$result"
    (
        for target in $targets; do
            echo "run_lanes.sh: lane $lane: $target started $(date -u +%H:%M:%S)"
            if $make_command --no-print-directory "$target" >"$logs/$target.log" 2>&1; then
                echo "$target passed" >>"$result"
            else
                echo "$target FAILED" >>"$result"
            fi
            echo "run_lanes.sh: lane $lane: $target ended $(date -u +%H:%M:%S), $(tail -n 1 "$result")"
        done
    ) &
    pids+=("$!")
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

status=0
lane=0
for targets in "$@"; do
    lane=$((lane + 1))
    result="$logs/lane$lane.result"
    for target in $targets; do
        if ! grep -qx "$target passed" "$result" 2>/dev/null; then
            if ! grep -qx "$target FAILED" "$result" 2>/dev/null; then
                echo "run_lanes.sh: no result for $target"
            fi
            echo "run_lanes.sh: FAILED $target (log $logs/$target.log)"
            status=1
        fi
    done
done
exit $status
