#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# global_route.sh   Global route of the top, kept when little overflow remains
# ---------------------------------------------------------------------------
# $1 reports folder, $2 most overflowed gcells that detailed route is left
# to take on. The rest of the command line runs global_route.tcl.
#
# Global route writes a congestion report only for a route that ends with
# overflow: the first route, and each incremental route after a repair
# whose rerouted nets leave overflow. An incremental route with nothing to
# reroute writes none and changes nothing. So the last report written, in
# the order of the steps, lists the gcells still over; with none written,
# no step ended with overflow.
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
    if [ -e "$reports/$report" ]; then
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
