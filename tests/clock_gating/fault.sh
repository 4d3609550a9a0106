#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fault.sh   The clock gating check must fail on every planted fault
# ---------------------------------------------------------------------------
# Each row of tests/cases/clock_gating_faults.tsv names a fault, an RTL file
# and the sed expression that plants it in a copy of rtl/.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
faults=$root/tests/cases/clock_gating_faults.tsv
work=$root/build/clock_gating/faults
rm -rf "$work"
mkdir -p "$work"

[ -s "$faults" ] || { echo "0 passed, 1 failed: $faults is missing or empty"; exit 1; }

passed=0
failed=0
while IFS=$'\t' read -r name file expression; do
    bad=$work/$name
    mkdir -p "$bad"
    cp -r "$root"/rtl "$bad"/rtl
    sed -i "$expression" "$bad/rtl/$file"
    if cmp -s "$root/rtl/$file" "$bad/rtl/$file"; then
        echo "FAIL $name: the fault was not planted in $file"
        failed=$((failed + 1))
        continue
    fi
    if "$root"/tests/clock_gating/run.sh "$bad/rtl" "$bad/out" >"$bad/run.log" 2>&1; then
        echo "FAIL $name: the clock gating check passed"
        failed=$((failed + 1))
        continue
    fi
    echo "PASS $name: $(grep -m1 -E 'BENCH FAIL|%Error' "$bad/run.log" | cut -c1-200)"
    passed=$((passed + 1))
done <"$faults"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
