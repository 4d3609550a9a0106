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
# Scan enable and test mode are lifted from their case analysis, so that
# hold repair sees the scan paths of shift mode beside the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Legalize
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/connect_supply.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
