# ---------------------------------------------------------------------------
# post_cts.tcl   Timing repair on the built clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so
# the functional SDC is read again with the tree marked as built. The
# register nearest the mean is chosen on the estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_FUNC_SDC)
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# Chains stitched by location alone put neighbours on leaves up to 120 ps
# apart, which gave 1,225 hold misses on SI pins at FF.
source $::env(FLOW_COMMON)/restitch_scan.tcl
estimate_parasitics -placement
repair_design_helper

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------
repair_timing_helper -setup

# ---------------------------------------------------------------------------
# Slice gates
# ---------------------------------------------------------------------------
# A slice gate is clocked early, by the depth of its gated branch, while
# its enable takes the shard's rsp_valid through the response crossbar.
# Where repair leaves its enable short, a delay cell on its clock pin
# moves the gate and its registers later. Those registers load the
# shard's outputs, which gain the same time.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set skew_cells 0
for { set round 0 } { $round < 3 } { incr round } {
  set inserted 0
  foreach gate [$block getInsts] {
    if { ![regexp {^(clone_\d+_)?u_clock_control\.g_shard\\\[\d+\\\]\.u_gate\.gate$} [$gate getName]] } {
      continue
    }
    set enable [get_pins "[$gate getName]/ENA"]
    set paths [find_timing_paths -to $enable -path_delay max]
    if { ![llength $paths] || [sta::time_sta_ui [[lindex $paths 0] slack]] >= $::env(SETUP_SLACK_MARGIN) } {
      continue
    }
    set location [$gate getLocation]
    insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell HB4xp67_ASAP7_75t_L \
      -location [list [expr { double([lindex $location 0]) / $micron }] [expr { double([lindex $location 1]) / $micron }]] \
      -buffer_name slice_skew_$skew_cells -net_name slice_skew_net_$skew_cells
    incr skew_cells
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "post_cts: $skew_cells delay cells on slice-gate clocks"
if { $skew_cells } {
  repair_timing_helper -setup
}

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# The platform bars the HB delay cells with every *xp* cell. One HB cell
# does the work of three or four buffers on a hold path. The delay cells
# on the slice gates move the mean arrival, so the port budgets are read
# again first.
estimate_parasitics -placement
read_sdc $::env(TOP_FUNC_SDC)
repair_timing_helper -hold
report_worst_slack -max -digits 1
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
