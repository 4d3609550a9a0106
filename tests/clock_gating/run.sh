#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Clock gating simulation of the top in Verilator
# ---------------------------------------------------------------------------
# Usage: run.sh [RTL_ROOT [OUT]]   (RTL_ROOT defaults to the repository's rtl/)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/clock_gating/rtl}
rm -rf "$out"
mkdir -p "$out"

command -v verilator >/dev/null || { echo "0 passed, 1 failed: verilator not found"; exit 1; }

# Three build jobs at most, so that the check can run beside a layout run
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --build-jobs 3 --Mdir "$out/obj" -o sim \
        --top-module clock_gating_tb -I"$root"/tb \
        "$root"/tb/models/*.sv "$rtl"/hubnerite_pkg.sv "$rtl"/common/*.sv "$rtl"/shard/*.sv "$rtl"/top/*.sv \
        "$root"/tb/hubnerite_tb_pkg.sv "$root"/tb/line_ledger.sv "$root"/tb/pipeline_model.sv \
        "$root"/tb/register_initiator.sv "$root"/tests/clock_gating/clock_gating_tb.sv \
        >"$out/build.log" 2>&1; then
    grep -m5 "%Error" "$out/build.log" || tail -5 "$out/build.log"
    echo "0 passed, 1 failed: the clock gating bench did not build"
    exit 1
fi

status=0
timeout 600 "$out/obj/sim" +verilator+seed+1 >"$out/sim.log" 2>&1 || status=$?
grep -E "BENCH FAIL|%Error|Assertion" "$out/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || grep -qE "BENCH FAIL|%Error|Assertion failed" "$out/sim.log" \
        || [ "$(grep -c '^BENCH PASS$' "$out/sim.log")" -ne 1 ]; then
    echo "0 passed, 1 failed: clock gating (exit $status, see $out/sim.log)"
    exit 1
fi
grep "^NOTE" "$out/sim.log"
echo "1 passed, 0 failed: clock gating"
