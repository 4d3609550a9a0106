#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh   Shift test on the hierarchical case and its faults
# ---------------------------------------------------------------------------
# Each faulty case is a copy of top.v or block.v changed by one sed
# expression, and scan_shift.py must stop on it with the given message.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/scan_shift
work=$root/build/scan_shift/cases
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# $1 case, $2 source netlist, $3 sed expression
variant() {
    mkdir -p "$work/$1"
    sed "$3" "$2" >"$work/$1/$(basename "$2")"
    if cmp -s "$2" "$work/$1/$(basename "$2")"; then
        echo "FAIL $1: the fault was not planted"
        failed=$((failed + 1))
        return 1
    fi
}

# $1 case, $2 expected message, then the arguments of scan_shift.py
expect_failure() {
    local name=$1 message=$2
    shift 2
    mkdir -p "$work/$name"
    if "$root"/scripts/scan_shift.py "$@" --work "$work/$name" >"$work/$name.log" 2>&1; then
        echo "FAIL $name: scan_shift.py passed"
        failed=$((failed + 1))
    elif grep -qF -- "$message" "$work/$name.log"; then
        echo "ok   $name: $(grep -m1 -F -- "$message" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: no '$message' in $work/$name.log"
        tail -n 3 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

top=$cases/top.v
block=scan_block=$cases/block.v

# ---------------------------------------------------------------------------
# Intact case
# ---------------------------------------------------------------------------
if "$root"/scripts/scan_shift.py "$top" --block "$block" --work "$work/intact" >"$work/intact.log" 2>&1 &&
        diff <(grep -v '^#' "$cases/expected_chains.txt") <(grep -E '^(\S+ chain [0-9]+:|clocks:)' "$work/intact.log"); then
    echo "ok   intact: $(grep -m1 compared "$work/intact.log")"
    passed=$((passed + 1))
else
    echo "FAIL intact: see $work/intact.log"
    failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
# Broken chains in simulation and netlist
# ---------------------------------------------------------------------------
if "$root"/scripts/scan_shift_fault.sh "$top" --work "$work/fault" --block "$block" >"$work/fault.log" 2>&1; then
    echo "ok   fault: $(tail -n 1 "$work/fault.log")"
    passed=$((passed + 1))
else
    echo "FAIL fault: $(tail -n 1 "$work/fault.log")"
    failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
# Netlists that the trace must refuse
# ---------------------------------------------------------------------------
if variant position "$top" 's/(\.A(scan_in\[4\]),/(scan_in[4],/'; then
    expect_failure position "connection by position" "$work/position/top.v" --block "$block"
fi
if variant constant "$top" '0,/\.D(data_in)/s//.D(1'"'"'h0)/'; then
    expect_failure constant "cannot read" "$work/constant/top.v" --block "$block"
fi
if variant width "$top" 's/\.scan_in({scan_in_buffered_1,/.scan_in({scan_in_buffered_1, scan_in[5],/'; then
    expect_failure width "3 bits on scan_block pin scan_in of 2" "$work/width/top.v" --block "$block"
fi
expect_failure no_block "instance u_block0 of scan_block has scan pins and no --block netlist" "$top"
expect_failure missing_block "no block netlist" "$top" --block scan_block="$work/none.v"
if variant block_crossed "$cases/block.v" 's/\.Y(scan_out\[0\])/.Y(scan_out_swap)/; s/\.Y(scan_out\[1\])/.Y(scan_out[0])/; s/\.Y(scan_out_swap)/.Y(scan_out[1])/'; then
    expect_failure block_crossed "scan_block chain 0 ends on scan_out[1]" "$top" --block scan_block="$work/block_crossed/block.v"
fi
if variant top_crossed "$top" 's/\\scan_out\[0\] (scan_out\[2\])/\\scan_out[0] (\\u_block1.scan_out[1] )/; s/\\scan_out\[1\] (\\u_block1.scan_out\[1\] )/\\scan_out[1] (scan_out[2])/'; then
    expect_failure top_crossed "scan_top chain 2 ends on scan_out[3]" "$work/top_crossed/top.v" --block "$block"
fi
if variant unused "$top" 's/^endmodule/ scan_block u_block2 (.core_clk(clknet_0_core_clk), .scan_en(scan_en), .test_mode(test_mode));\nendmodule/'; then
    expect_failure unused "2 block chains on no chain, such as u_block2 chain 0" "$work/unused/top.v" --block "$block"
fi
if variant clock "$top" '/u_register.stage_reg\[0\]/s/\.CLK(clknet_1_reg_clk)/.CLK(gate_enable)/'; then
    expect_failure clock "clock net gate_enable comes from no clock port" "$work/clock/top.v" --block "$block"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
