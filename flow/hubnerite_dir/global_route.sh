#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# global_route.sh   Stock global route, kept when only overflow remains
# ---------------------------------------------------------------------------
# $1 results folder, $2 log of the stock step, $3 most overflowed gcells
# that detailed route is left to take on. The rest of the command line is
# the stock step itself.
set -uo pipefail
results=$1
log=$2
allowed=$3
shift 3

"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
    exit 0
fi

# Only a global route that ended with overflow is kept, never another error
if ! grep -q "ERROR GRT-0116" "$log" || [ "$(grep -c 'ERROR' "$log")" -ne 1 ]; then
    echo "global_route.sh: the stock step failed for another reason"
    exit 1
fi
overflow=$(awk '/^Total / && NF >= 8 {total = $NF} END {print total}' "$log")
if [ -z "$overflow" ] || [ "$overflow" -gt "$allowed" ]; then
    echo "global_route.sh: overflow '$overflow' above $allowed"
    exit 1
fi
cp "$results/5_1_grt-failed.odb" "$results/5_1_grt.odb"
cp "$results/4_cts.sdc" "$results/5_1_grt.sdc"
echo "global_route.sh: kept the global route with $overflow overflowed gcells"
