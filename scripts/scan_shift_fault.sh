#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift_fault.sh   The shift test must fail on broken chains
# ---------------------------------------------------------------------------
# scan_shift_fault.sh [NETLIST] [--work DIR] [scan_shift.py options]
# Other options go to every scan_shift.py run. With --block MODULE=PATH a
# third case holds one SI low inside the first instance of MODULE.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/hubnerite_shard/results/asap7/hubnerite_shard/base/6_final.v
if [ $# -gt 0 ] && [[ $1 != -* ]]; then
    netlist=$1
    shift
fi
work=$root/build/scan_shift/fault
options=()
block_master=
block_netlist=
while [ $# -gt 0 ]; do
    case $1 in
        --work)
            work=$2
            shift 2
            ;;
        --block)
            if [ -z "$block_master" ]; then
                block_master=${2%%=*}
                block_netlist=${2#*=}
            fi
            options+=("$1" "$2")
            shift 2
            ;;
        *)
            options+=("$1")
            shift
            ;;
    esac
done
if [ ! -f "$netlist" ]; then
    echo "0 passed, 1 failed: no netlist $netlist"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cases=2
caught=0

# First scan flop of a netlist, as written after its master
first_flop() {
    grep -m1 -o '^ *SDFHx[0-9]_ASAP7_75t_S\?L \\\?[^ ]*' "$1" | awk '{print $2}' || true
}

# Open chain: one flop's SI is tied low in a copy of the netlist
sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "$netlist" >"$work/open_chain.v"
if cmp -s "$netlist" "$work/open_chain.v"; then
    echo "0 passed, 1 failed: no SI pin to break"
    exit 1
fi
if "$root"/scripts/scan_shift.py "$work/open_chain.v" --work "$work/open_chain" "${options[@]}" \
        >"$work/open_chain.log" 2>&1; then
    echo "scan_shift.py passed a netlist with an open chain"
elif grep -m1 "SCAN FAIL: .*chain" "$work/open_chain.log"; then
    caught=$((caught + 1))
else
    echo "scan_shift.py stopped on the open chain without naming a chain:"
    tail -n 5 "$work/open_chain.log"
fi

# Stuck chain: the netlist is intact, and the simulation holds one SI low
flop=$(first_flop "$netlist")
if [ -z "$flop" ]; then
    echo "0 passed, 1 failed: no scan flop in $netlist"
    exit 1
fi
if "$root"/scripts/scan_shift.py "$netlist" --work "$work/stuck_chain" --force "${flop} .SI=1'b0" "${options[@]}" \
        >"$work/stuck_chain.log" 2>&1; then
    echo "scan_shift.py passed a chain held low at $flop"
elif grep -m1 "^chain .* cycle" "$work/stuck_chain.log"; then
    caught=$((caught + 1))
else
    echo "scan_shift.py stopped on the stuck chain without a shift error:"
    tail -n 5 "$work/stuck_chain.log"
fi

# Stuck chain inside a block: one SI held low in the block's own netlist
if [ -n "$block_master" ]; then
    cases=3
    instance=$(grep -m1 -o "^ *${block_master} \\\\\?[^ ]*" "$netlist" | awk '{print $2}' || true)
    inner_flop=$(first_flop "$block_netlist")
    if [ -z "$instance" ] || [ -z "$inner_flop" ]; then
        echo "0 passed, 1 failed: no instance of $block_master or no scan flop in $block_netlist"
        exit 1
    fi

    # An escaped name ends on a space before the next level
    if [[ $instance == \\* ]]; then
        instance="$instance "
    fi
    if "$root"/scripts/scan_shift.py "$netlist" --work "$work/stuck_block" \
            --force "${instance}.${inner_flop} .SI=1'b0" "${options[@]}" >"$work/stuck_block.log" 2>&1; then
        echo "scan_shift.py passed a chain held low at $instance.$inner_flop"
    elif grep -m1 "^chain .* cycle" "$work/stuck_block.log"; then
        caught=$((caught + 1))
    else
        echo "scan_shift.py stopped on the stuck block chain without a shift error:"
        tail -n 5 "$work/stuck_block.log"
    fi
fi

if [ "$caught" -ne "$cases" ]; then
    echo "$caught passed, $((cases - caught)) failed"
    exit 1
fi
if [ "$cases" -eq 3 ]; then
    echo "3 passed, 0 failed: the shift test caught the open, the stuck and the stuck block chain"
else
    echo "2 passed, 0 failed: the shift test caught the open and the stuck chain"
fi
