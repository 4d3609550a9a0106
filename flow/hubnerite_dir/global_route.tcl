# ---------------------------------------------------------------------------
# global_route.tcl   Global route of the top, and repair on its parasitics
# ---------------------------------------------------------------------------
# The stock step's order (pin access, global route, design repair, detailed
# placement, timing repair, detailed placement, power recovery), with one
# difference: the incremental routes after each repair keep congestion, as
# the first route does, in place of stopping on it (GRT-0232). Every
# congestion report is left in the reports folder, and global_route.sh,
# which clears them before, counts the overflowed gcells of the newest.
# The incremental routes name their own report files, but global route
# wrote every report to the first route's congestion.rpt (run 17).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# The layers' resistance and capacitance fitted to run 19's extraction.
# The platform's values gave 0.958 of the extracted capacitance and 1.31
# of the wire resistance on the same global routes, with M5 at 0.172 fF/um
# against 0.208, which hid part of the slew on the long M5 wires.
source $::env(TOP_FLOW_DIR)/layer_rc_fit.tcl

# Each incremental route, naming its own congestion report
proc incremental_route { report } {
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report
}

log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Design repair, then legalization of what it moved
repair_design_helper
log_cmd global_route -start_incremental -allow_congestion
log_cmd detailed_placement
incremental_route congestion_post_repair_design.rpt

# Timing repair, then legalization of what it moved
log_cmd estimate_parasitics -global_routing
repair_timing_helper
log_cmd global_route -start_incremental -allow_congestion
log_cmd detailed_placement
incremental_route congestion_post_repair_timing.rpt

log_cmd global_route -start_incremental -allow_congestion
recover_power_helper
incremental_route congestion_post_recover_power.rpt

log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
