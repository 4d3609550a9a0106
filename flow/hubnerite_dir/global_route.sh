#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# global_route.sh   Global route of the top, kept when little overflow remains
# ---------------------------------------------------------------------------
# $1 reports folder, $2 most overflowed gcells that detailed route is left
# to take on. The rest of the command line runs global_route.tcl.
#
# Global route writes a congestion report only when a route ends with
# overflow. The incremental routes after each repair write theirs to the
# first route's file, congestion.rpt, whatever file they are given (run 17),
# and an incremental route with nothing to reroute writes none. So the
# newest of the step's reports lists the gcells still over; with none
# written, no route ended with overflow. A report left by an earlier route
# that a later one, ending without overflow, did not replace can only count
# too many gcells, never too few.
set -uo pipefail
reports=$1
allowed=$2
shift 2

steps="congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt
       congestion_post_recover_power.rpt"
for report in $steps; do
    rm -f "$reports/$report"
done

"$@"
status=$?
if [ "$status" -ne 0 ]; then
    echo "global_route.sh: global route failed ($status)"
    exit 1
fi

last=""
for report in $steps; do
    if [ -e "$reports/$report" ] && { [ -z "$last" ] || [ "$reports/$report" -nt "$reports/$last" ]; }; then
        last=$report
    fi
done
if [ -z "$last" ]; then
    echo "global_route.sh: no step ended with overflow"
    exit 0
fi
markers=$(grep -c "^violation type:" "$reports/$last")
entries=$(grep -c "bbox = " "$reports/$last")
if [ "$markers" -eq 0 ] || [ "$markers" -ne "$entries" ]; then
    echo "global_route.sh: $last is written but could not be read ($markers markers, $entries boxes)"
    exit 1
fi
if [ "$markers" -gt "$allowed" ]; then
    echo "global_route.sh: $markers overflowed gcells after $last, above $allowed"
    exit 1
fi
echo "global_route.sh: kept the global route with $markers overflowed gcells ($last)"
