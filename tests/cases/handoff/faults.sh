#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# faults.sh   Damaged hand-offs that handoff_check.py must fail
# ---------------------------------------------------------------------------
# Takes the arguments of scripts/handoff_check.py, with --work for the
# damaged copies and --handoff for a gathered hand-off. Each case runs the
# part of the check that it damages, and must turn that part's row to FAIL.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=""
handoff=""
flat=""
shard_db=""
ideal_views=""
passed=()
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work=$2; shift 2 ;;
        --handoff) handoff=$2; shift 2 ;;
        --flat) flat=$2; shift 2 ;;
        --shard-db) shard_db=$2; shift 2 ;;
        --ideal-views) ideal_views=$2; shift 2 ;;
        *) passed+=("$1"); shift ;;
    esac
done
if [ -z "$work" ] || [ -z "$handoff" ] || [ -z "$flat" ] || [ -z "$shard_db" ] || [ -z "$ideal_views" ]; then
    echo "usage: faults.sh --work DIR --handoff DIR --flat DIR --shard-db FILE --ideal-views DIR" \
         "[handoff_check.py arguments]"
    exit 2
fi
for file in "$handoff/hubnerite_shard/hubnerite_shard.lef" "$handoff/hubnerite_shard/hubnerite_shard_fast.lib" \
            "$flat/slow.results" "$shard_db" "$ideal_views/hubnerite_shard_slow.lib"; do
    if [ ! -s "$file" ]; then
        echo "0 passed: no $file; run make handoff and make flat-timing first"
        exit 1
    fi
done
handoff=$(cd "$handoff" && pwd)
flat=$(cd "$flat" && pwd)
rm -rf "$work"
mkdir -p "$work"
caught=0

# Copy of the hand-off as links, with the named files made real copies
# $1 target folder, then paths below the hand-off to copy
handoff_copy() {
    local target=$1
    shift
    mkdir -p "$target"
    (cd "$handoff" && find . -type f) | while read -r file; do
        mkdir -p "$target/$(dirname "$file")"
        ln -s "$handoff/$file" "$target/$file"
    done
    for file in "$@"; do
        rm "$target/$file"
        cp "$handoff/$file" "$target/$file"
    done
}

# $1 case name, $2 row that must fail, then the arguments
expect_failure() {
    local name=$1 row=$2
    shift 2
    if "$root"/scripts/handoff_check.py --work "$work/$name" "$@" >"$work/$name.log" 2>&1; then
        echo "$name: handoff_check.py passed"
    elif grep -q -E "^$row +FAIL" "$work/$name/handoff_check.txt"; then
        echo "$name: $(grep -m1 -E "^$row +FAIL" "$work/$name/handoff_check.txt" | tr -s ' ')"
        caught=$((caught + 1))
    else
        echo "$name: failed without a FAIL on '$row', see $work/$name.log"
    fi
}

# Shard LEF with csr_ack moved 0.2 um east
handoff_copy "$work/moved_pin_handoff" hubnerite_shard/hubnerite_shard.lef
python3 - "$work/moved_pin_handoff/hubnerite_shard/hubnerite_shard.lef" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
moved, count = re.subn(r"(PIN csr_ack\n(?:.*\n)*?\s+RECT\s+)([0-9.]+) (\S+) ([0-9.]+) ",
                       lambda m: f"{m.group(1)}{float(m.group(2)) + 0.2:g} {m.group(3)} {float(m.group(4)) + 0.2:g} ",
                       text, count=1)
if count != 1:
    sys.exit("no csr_ack box to move")
open(path, "w").write(moved)
PY
expect_failure moved_pin "lef +hubnerite_shard pins" --only lef --handoff "$work/moved_pin_handoff" \
    --flat "$flat" --shard-db "$shard_db" "${passed[@]}"

# Shard views of the placed shard with an ideal clock, as the top's early
# stages read them
handoff_copy "$work/ideal_views_handoff"
for corner in slow typ fast; do
    rm "$work/ideal_views_handoff/hubnerite_shard/hubnerite_shard_$corner.lib"
    cp "$ideal_views/hubnerite_shard_$corner.lib" "$work/ideal_views_handoff/hubnerite_shard/"
done
expect_failure ideal_views "views +hubnerite_shard slow clock tree" --only views \
    --handoff "$work/ideal_views_handoff" --flat "$flat" --shard-db "$shard_db" "${passed[@]}"

# Top without its typical Liberty
handoff_copy "$work/missing_lib_handoff"
rm "$work/missing_lib_handoff/hubnerite_dir/hubnerite_dir_typ.lib"
expect_failure missing_lib "files +hubnerite_dir lib_typ" --only files --handoff "$work/missing_lib_handoff" \
    --flat "$flat" --shard-db "$shard_db" "${passed[@]}"

# Shard's slow Liberty handed off as its fast one
handoff_copy "$work/slow_as_fast_handoff"
rm "$work/slow_as_fast_handoff/hubnerite_shard/hubnerite_shard_fast.lib"
cp "$handoff/hubnerite_shard/hubnerite_shard_slow.lib" "$work/slow_as_fast_handoff/hubnerite_shard/hubnerite_shard_fast.lib"
expect_failure slow_as_fast "timing +fast setup shard paths" --only timing \
    --handoff "$work/slow_as_fast_handoff" --flat "$flat" --shard-db "$shard_db" "${passed[@]}"

# Flat results with a slack line that cannot be read
mkdir -p "$work/garbled_flat"
for file in "$flat"/*; do
    ln -s "$file" "$work/garbled_flat/"
done
rm "$work/garbled_flat/slow.results"
sed 's/^slack setup \([-0-9.]*\)/slack setup \1ps/' "$flat/slow.results" >"$work/garbled_flat/slow.results"
expect_failure garbled_flat "timing +flat slow" --only timing --handoff "$handoff" \
    --flat "$work/garbled_flat" --shard-db "$shard_db" "${passed[@]}"

if [ "$caught" -ne 5 ]; then
    echo "$caught of 5 damaged hand-offs failed"
    exit 1
fi
echo "5 of 5 damaged hand-offs failed: moved pin, ideal views, missing Liberty, slow view as fast, garbled flat results"
