# ---------------------------------------------------------------------------
# power_ratio.tcl   Power of one simulated window in OpenSTA
# ---------------------------------------------------------------------------
# Run by scripts/power_ratio.py with sta -no_init -exit.

proc fail {message} {
  puts "POWER SESSION FAIL: $message"
  exit 1
}

proc setting {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set report_dir [setting POWER_REPORT_DIR]

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach library [setting POWER_LIBERTY] {
  read_liberty $library
}
foreach netlist [setting POWER_NETLISTS] {
  read_verilog $netlist
}
link_design [setting POWER_TOP]

# OpenSTA gives every pin of a clock network its clock's full rate and
# passes over the SAIF there, which would hide the clock gating. The clocks
# are removed after the constraints are read, so that every pin, clock pins
# included, takes its activity from the SAIF.
if { [info exists ::env(POWER_SDC)] && $::env(POWER_SDC) != "" } {
  read_sdc $::env(POWER_SDC)
  delete_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if { [info exists ::env(POWER_TOP_SPEF)] && $::env(POWER_TOP_SPEF) != "" } {
  read_spef $::env(POWER_TOP_SPEF)
}
foreach instance [setting POWER_SHARD_PATHS] {
  read_spef -path $instance [setting POWER_SHARD_SPEF]
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
read_saif -scope [setting POWER_SAIF_SCOPE] [setting POWER_SAIF]
report_activity_annotation > $report_dir/annotation.txt
report_activity_annotation -report_unannotated > $report_dir/unannotated.txt

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
report_power > $report_dir/power.txt
report_power -digits 6 -format json > $report_dir/power.json

set macros [get_cells -hierarchical -filter "ref_name == [setting POWER_MACRO]"]
if { [llength $macros] == 0 } {
  fail "no instance of [setting POWER_MACRO]"
}
report_power -instances $macros -digits 6 -format json > $report_dir/macros.json

# Per-instance power, for the level figures and the drop analysis
if { [info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) == "1" } {
  set cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
  report_power -instances $cells -digits 6 -format json > $report_dir/instances.json
}

puts "POWER SESSION DONE"
