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

# Port registers clocked early
# Some leaves under the pipeline ports, whose registers all stand on port
# paths, reach their registers up to 72 ps ahead of the mean clock arrival
# at SS (run 22: 107 port registers), past the 5% of the period that port
# budgets allow. Each such leaf gets a buffer on its output net, and a
# second one where the first leaves it short. The target lies 10 ps inside
# the window, because the new nets carry no extracted wire here and the
# mean moves with the buffers.
set port_window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_target [expr {$port_window - 10.0}]
set port_cells {}
foreach pin [get_fanout -from [get_ports {pipe_req_valid* pipe_req_class* pipe_req_data* pipe_rsp_credit*}] \
               -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {pipe_req_credit* pipe_rsp_valid* pipe_rsp_data*}] -startpoints_only -flat] {
  if { [get_cells -quiet -of_objects $pin] ne "" } {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc early_leaves { port_cells port_target } {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set total 0.0
  set leaves {}
  dict for {pin corners} $arrivals {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set total [expr {$total + $time}]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] \
      [list [dict exists $port_cells [get_full_name [$pin instance]]] $time]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  set early {}
  dict for {net sinks} $leaves {
    set ports [lsearch -all -inline -index 0 $sinks 1]
    if { [llength $ports] != [llength $sinks] } {
      continue
    }
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    if { $first < $mean - $port_target } {
      dict set early $net [expr {$mean - $port_target - $first}]
    }
  }
  return [list $mean $early]
}

set port_buffers 0
for {set round 0} {$round < 2} {incr round} {
  lassign [early_leaves $port_cells $port_target] mean early
  lappend summary "repair  port skew round $round: mean [format %.1f $mean] ps, [dict size $early] leaves early"
  if { [dict size $early] == 0 } {
    break
  }
  dict for {net short} $early {
    set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set x 0
    set y 0
    foreach sink $sinks {
      set xy [[[sta::sta_to_db_pin $sink] getInst] getLocation]
      set x [expr {$x + [lindex $xy 0]}]
      set y [expr {$y + [lindex $xy 1]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $sinks]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net] \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name eco_port_clock_$port_buffers -net_name eco_port_clock_net_$port_buffers
    incr port_buffers
  }
}
lappend summary "repair  $port_buffers clock buffers on leaves of early port registers"

# Slew on long routed wires
# Detailed route puts some long nets partly on M2 and M3, and their
# extracted slew then exceeds what global route's estimate promised (20
# pins in run 22, up to 0.377 ns against 0.32). The loads over the limit
# on each such net get one buffer, halfway between the driver and those
# loads, so that near loads keep their short wire. The buffer takes the
# driver's master where that is a buffer, so a clock net keeps its cells.
# The step runs ahead of hold repair, because a buffer on a clock net
# moves its leaves' arrival (run 23: shard 6's reset pin branch, whose
# scan path then missed hold by 5.5 ps at FF).
# The buffered nets are not extracted again here, so the loads are picked
# against a limit 20 ps under the SDC's.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_loads {}
foreach line [split $slew_report "\n"] {
  if { ![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name] } {
    continue
  }
  set pin [get_pins $pin_name]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if { [get_property $pin direction] eq "output" } {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  } else {
    set loads [list $pin]
  }
  foreach load $loads {
    dict set slew_loads $net_name [get_full_name $load] $load
  }
}
if { [sta::max_slew_violation_count] > 0 && [dict size $slew_loads] == 0 } {
  error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
}
set dbu [$block getDbUnitsPerMicron]
set shard_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend shard_boxes [list [expr {[$box xMin] / $dbu - 4.0}] [expr {[$box yMin] / $dbu - 4.0}] \
                              [expr {[$box xMax] / $dbu + 4.0}] [expr {[$box yMax] / $dbu + 4.0}]]
  }
}
proc near_shard { boxes x y } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      return 1
    }
  }
  return 0
}
set slew_buffers 0
dict for {net_name loads} $slew_loads {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set driver_master [get_property [get_cells -of_objects $driver] ref_name]
  set master [expr {[string match "BUF*" $driver_master] ? $driver_master : "BUFx12f_ASAP7_75t_L"}]
  # Positions are those of the pins, since a shard's origin lies far from
  # the pins on its south edge.
  set driver_box [[sta::sta_to_db_pin $driver] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu}]
  set load_x 0.0
  set load_y 0.0
  dict for {load_name load} $loads {
    set box [[sta::sta_to_db_pin $load] getBBox]
    set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [dict size $loads]
  set x [expr {($driver_x + $load_x / $count) / 2.0}]
  set y [expr {($driver_y + $load_y / $count) / 2.0}]

  # A buffer beside a shard's keep-out left an M2 wire that the router
  # could not space from the shard's obstruction (run 23), so a buffer
  # near a shard moves toward the driver, at most halfway, until it stands
  # clear. Where it does not, it stays at the midpoint and placement puts
  # it on the nearest free row.
  set try_x $x
  set try_y $y
  set step_x [expr {($driver_x - $x) / 50.0}]
  set step_y [expr {($driver_y - $y) / 50.0}]
  for {set step 0} {$step < 25 && [near_shard $shard_boxes $try_x $try_y]} {incr step} {
    set try_x [expr {$try_x + $step_x}]
    set try_y [expr {$try_y + $step_y}]
  }
  if { ![near_shard $shard_boxes $try_x $try_y] } {
    set x $try_x
    set y $try_y
  }
  insert_buffer -buffer_cell $master -load_pins [dict values $loads] -location [list $x $y] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}
lappend summary "repair  $slew_buffers buffers on [dict size $slew_loads] nets over the slew limit"
set_max_transition 320 [current_design]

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
proc route_violations { drc_report } {
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 1
  set violations [detailed_route_num_drvs]
  set nets {}
  set reported 0
  if { [file exists $drc_report] } {
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
      if { [string match "violation type:*" $line] } {
        incr reported
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
    close $report
  }
  if { $reported != $violations } {
    error "eco: detailed route counts $violations violations, $drc_report holds $reported"
  }
  return [list $violations [dict keys $nets]]
}

# A violation that the router cannot clear on its own (run 23: a slew
# buffer's M2 wire beside a shard's obstruction, 2 markers through 60
# iterations) gets its nets' wires removed and routed once more.
lassign [route_violations $drc_report] violations nets
for {set retry 0} {$violations > 0 && $retry < 2 && [llength $nets] > 0} {incr retry} {
  foreach name $nets {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend summary "route   $violations violations, wires of [join $nets { }] removed and routed again"
  lassign [route_violations $drc_report] violations nets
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
