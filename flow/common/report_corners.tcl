# ---------------------------------------------------------------------------
# report_corners.tcl   Slack, skew and insertion delay at each corner
# ---------------------------------------------------------------------------
# REPORT_DB names a database in RESULTS_DIR with its clock tree built, and
# REPORT_PARASITICS is placement, global_routing or extracted. Timing uses the
# committed SDC_FILE with propagated clocks. The summary goes to
# REPORTS_DIR/REPORT_NAME.txt and the worst paths to REPORT_NAME_paths.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db [file join $::env(RESULTS_DIR) $::env(REPORT_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Extraction has one set of rules, so every corner reads the same SPEF, and
# each reads it under its own name. One read alone leaves the fast corner
# on estimates.
set corners $::env(CORNERS)
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    # The guides are kept in the database, so no new routing is needed
    if { ![grt::have_routes] } {
      error "report_corners: $::env(REPORT_DB) holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  extracted {
    set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_DB)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  default {
    error "report_corners: REPORT_PARASITICS is $::env(REPORT_PARASITICS)"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
proc slack_summary { corner side } {
  # One path a group comes back, so the worst is the least of them.
  set worst_slack ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $worst_slack eq "" || $slack < $worst_slack } {
      set worst_slack $slack
    }
  }
  if { $worst_slack eq "" } {
    set worst_slack 0.0
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [sta::time_sta_ui [$path_end slack]] }]
    incr failing
  }
  return [format "%-8s %-6s %10.1f %12.1f %10d" $corner $side $worst_slack $total $failing]
}

set lines [list \
  [format "%-26s %s (%s parasitics)" "Database" $::env(REPORT_DB) $::env(REPORT_PARASITICS)] \
  "" \
  [format "%-8s %-6s %10s %12s %10s" "Corner" "Check" "WNS ps" "TNS ps" "Failing"]]
foreach corner $corners {
  foreach side {max min} {
    lappend lines [slack_summary $corner $side]
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Arrivals come from the helper that the SDC sources for its port budgets:
# each clock pin's latency, midway between early and late. Insertion delay
# is the mean over the registers, skew the spread among them, and the SRAMs'
# clock pins are shown apart.
set everything [::clock_arrival::latencies]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]

proc latency_row { corner group pins } {
  set arrivals {}
  dict for {pin times} $pins {
    if { [dict exists $times $corner] } {
      lappend arrivals [sta::time_sta_ui [dict get $times $corner]]
    }
  }
  if { ![llength $arrivals] } {
    return [format "%-8s %-16s" $corner "$group 0"]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [format "%-8s %-16s %9.1f %9.1f %9.1f %9.1f" $corner "$group [llength $arrivals]" \
    $low $mean $high [expr { $high - $low }]]
}

lappend lines "" [format "%-8s %-16s %9s %9s %9s %9s" "Corner" "Clock pins" "Min ps" "Mean ps" "Max ps" "Spread ps"]
dict for {clock pins} $registers {
  set macro_pins [dict filter [dict get $everything $clock] script {pin times} { expr { ![dict exists $pins $pin] } }]
  foreach corner $corners {
    lappend lines [latency_row $corner registers $pins]
    lappend lines [latency_row $corner srams $macro_pins]
  }
}

# ---------------------------------------------------------------------------
# Electrical limits
# ---------------------------------------------------------------------------
lappend lines ""
lappend lines [format "%-26s %d" "Slew violations" [sta::max_slew_violation_count]]
lappend lines [format "%-26s %d" "Capacitance violations" [sta::max_capacitance_violation_count]]

set file [open $::env(REPORTS_DIR)/$::env(REPORT_NAME).txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# ---------------------------------------------------------------------------
# Worst paths in full
# ---------------------------------------------------------------------------
set paths_report $::env(REPORTS_DIR)/$::env(REPORT_NAME)_paths.txt
tee -file $paths_report -quiet [list report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1]
tee -file $paths_report -append -quiet [list report_checks -path_delay min -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1]
foreach corner $corners {
  tee -file $paths_report -append -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
  tee -file $paths_report -append -quiet [list report_clock_skew -hold -scenes $corner -digits 1]
}
