# ---------------------------------------------------------------------------
# eco.tcl   Timing repair of the routed top
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW_DIR)/layer_rc.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set summary {}

# Timing on the routed top's extraction (timing_routed.txt)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Repair
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
remove_fillers
global_route -start_incremental -allow_congestion
# A net that a repair splits has no parasitics left in the extraction and
# no estimate either (EST-0027), so the repair reads it as a bare pin load.
# On run 17's top the design repair here added 35 buffers to
# u_control_registers and slew pins at SS rose from 37 to 82. Setup is
# therefore repaired by sizing alone, which keeps every wire and its
# extraction, and design repair is left to global route. Hold repair's
# delay cells split nets too, so its margin covers the difference that
# this leaves (hubnerite_dir.mk).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold into the shards
# Timed with the shard's Liberty view, hold into a shard pin reads about
# 14 ps better than in flat timing (runs/11: +3.8 ps here and -10.6 ps flat
# at FF from the reset branch into u_shard0/rst_n, whose setup slack is
# about 1 ns). Shard pins under ECO_SHARD_HOLD_MARGIN of hold at the fast
# corner get delay cells, up to three rounds.
set shard_inputs [get_pins -of_objects [get_cells u_shard*] -filter "direction == input"]
set guarded 0
for {set round 0} {$round < 3} {incr round} {
  set short [find_timing_paths -path_delay min -scenes fast -to $shard_inputs \
               -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_SHARD_HOLD_MARGIN)]
  if { [llength $short] == 0 } {
    break
  }
  foreach path_end $short {
    set pin [$path_end pin]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
      -buffer_name eco_shard_hold_$guarded -net_name eco_shard_hold_net_$guarded
    incr guarded
  }
}
lappend summary "repair  $guarded delay cells on shard pins for hold"

# Slew on long routed wires
# Detailed route puts some long nets partly on M2 and M3, and their
# extracted slew then exceeds what global route's estimate promised (20
# pins in run 22, up to 0.377 ns against 0.32). Each such net gets one
# buffer halfway between its driver and its loads, of the driver's own
# master where that is a buffer, so that a clock net keeps a clock cell.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name] } {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set slew_nets [get_full_name $net] $net
  }
}
if { [sta::max_slew_violation_count] > 0 && [dict size $slew_nets] == 0 } {
  error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $driver] != 1 || [llength $loads] == 0 } {
    continue
  }
  set driver_master [get_property [get_cells -of_objects $driver] ref_name]
  set master [expr {[string match "BUF*" $driver_master] ? $driver_master : "BUFx12f_ASAP7_75t_L"}]
  set driver_xy [[[sta::sta_to_db_pin $driver] getInst] getLocation]
  set load_x 0
  set load_y 0
  foreach load $loads {
    set xy [[[sta::sta_to_db_pin $load] getInst] getLocation]
    set load_x [expr {$load_x + [lindex $xy 0]}]
    set load_y [expr {$load_y + [lindex $xy 1]}]
  }
  set count [llength $loads]
  set x [expr {([lindex $driver_xy 0] + $load_x / $count) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([lindex $driver_xy 1] + $load_y / $count) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $master -net $net -location [list $x $y] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}
lappend summary "repair  $slew_buffers buffers on [dict size $slew_nets] nets over the slew limit"

# Legalize new and resized cells only
set locked {}
set touched_nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] $net
    }
  }
}
lappend summary "repair  $changed cells added or resized, [dict size $touched_nets] nets rerouted"

source $::env(FLOW_COMMON)/connect_supply.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the touched nets, keep every other wire
source $::env(TOP_FLOW_DIR)/eco_pin_wires.tcl
lappend summary "route   [dict size $cut_nets] kept nets cut at a pin on a gcell line, rerouted"
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# The stage stops unless the route ends clean. The router's own count and
# the report it writes must agree.
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 1
set violations [detailed_route_num_drvs]
set reported 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr reported
    }
  }
  close $report
}
if { $reported != $violations } {
  error "eco: detailed route counts $violations violations, $drc_report holds $reported"
}
if { $violations > 0 } {
  error "eco: detailed route left $violations violations ($drc_report)"
}
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}
lappend summary "route   0 violations left ($drc_report)"

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_COMMON)/connect_supply.tcl
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The final stage times the result on a new extraction (timing_final.txt)
set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]
