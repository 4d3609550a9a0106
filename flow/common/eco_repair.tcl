# ---------------------------------------------------------------------------
# eco_repair.tcl   Timing repair on the routed database
# ---------------------------------------------------------------------------
# Reads ECO_INPUT (routed, without fill) and, where it misses timing or
# has slew or capacitance violations, writes 5_route.odb with fill again.
# Timing is read on extracted wires; new and changed nets are estimated.
# Only new and resized cells move, and only nets whose pins changed lose
# their wires.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
set_wire_rc -clock -layer M5
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

proc worst { side } {
  set paths [find_timing_paths -path_delay $side]
  if { ![llength $paths] } {
    return 0.0
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set misses [expr { ([worst max] < 0) + ([worst min] < 0) + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
if { $misses == 0 } {
  puts "eco: nothing to repair, 5_route.odb stays as routed"
  exit 0
}

# ---------------------------------------------------------------------------
# Pin signature of every signal net
# ---------------------------------------------------------------------------
proc net_signature { net } {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# ---------------------------------------------------------------------------
# Legalize new and resized cells
# ---------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $signatures $name] && [dict get $signatures $name] == [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again, [expr { [llength [$block getInsts]] - [llength $locked] }] cells new or resized"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route and fill
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}
set drc_count 0
if { [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] } {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set drc_count [regexp -all {violation type} [read $report]]
  close $report
}
puts "eco: $drc_count routing violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_route.odb
