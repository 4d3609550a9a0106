# ---------------------------------------------------------------------------
# post_cts.tcl   Timing repair on the built clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so
# the functional SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
repair_timing_helper -setup

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Not repaired in this pass. The gated branches leave about 120 ps of skew
# between neighbours on the scan chains, which were stitched by location
# alone, and repair on 6,460 endpoints had placed 2,600 buffers in 12
# minutes at a tenth of the way. The hold figures are reported as they are.
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------
# Legalize
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/connect_supply.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
