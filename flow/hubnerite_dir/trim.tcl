# ---------------------------------------------------------------------------
# trim.tcl   Last repairs of the routed top, on its own extraction
# ---------------------------------------------------------------------------
# Runs in the final stage on 6_1_fill.odb, the repair stage's routed top,
# and writes it back. The repair stage (eco.tcl) repairs on the extraction
# taken before its own changes, and its new wires move what it repaired:
# on run 23's routed top it left setup at -4.2 ps at SS (two hold buffers
# on one path), 4 pins over the slew limit (three of them at slew buffers
# fed by wires of 233 to 274 um, three quarters or more of it on M2 and
# M3) and port registers late (the reset branches of shards 4 to 7 by the
# project's OpenSTA script, shard 7's in sign-off), whose leaves sit
# beyond long clock wires. This step reads the extraction of the repaired
# top (6_1_fill.spef, from report_corners.tcl in a session of its own:
# detailed route after extraction in one session found over a million
# violations) and mends what it shows, in this order:
#  - port registers clocked late: the register's clock pin moves to the
#    input net of its leaf buffer, which the clock reaches earlier, where
#    the clock's slew there allows it (for the four reset branches it
#    does not: 90 and 160 ps at SS at their leaves' inputs)
#  - slew: one buffer halfway along the routed path from the driver to the
#    loads over the limit, where that point stands clear of the shards;
#    the nets over the limit are routed again with M2 and M3 mostly held
#    back, to move long runs to the upper layers (in run 24 the two nets
#    without a buffer came back on their old route)
#  - setup: Vt swaps only, which keep each cell's outline and pins
#  - hold: delay cells, with setup kept above its margin, and shard pins
#    under the shard hold margin at FF as in the repair stage
# Only nets whose pins changed, and the nets over the slew limit, are
# routed again. The final report then times the result on a new
# extraction (timing_final.txt).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW_DIR)/layer_rc.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(TRIM_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary {}

# One set of extraction rules, read under each corner's name; the SDC is
# read after the parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Port registers: core_clk registers behind the pipeline inputs and the
# core reset, and ahead of the pipeline outputs
proc port_registers { } {
  set cells {}
  foreach pin [get_fanout -from [get_ports {core_rst_n pipe_req_valid* pipe_req_class* pipe_req_data* pipe_rsp_credit*}] \
                 -endpoints_only -flat] {
    if { [get_cells -quiet -of_objects $pin] ne "" } {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports {pipe_req_credit* pipe_rsp_valid* pipe_rsp_data*}] -startpoints_only -flat] {
    if { [get_cells -quiet -of_objects $pin] ne "" } {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  # The core reset clears its synchronizer, and the path through the clear
  # to the synchronizer's output runs on to the registers that it feeds
  # (the shard reset branches among them)
  foreach pin [get_fanout -from [get_ports core_rst_n] -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" } {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach end [get_fanout -from $output -endpoints_only -flat] {
        if { [get_cells -quiet -of_objects $end] ne "" } {
          dict set cells [get_full_name [get_cells -of_objects $end]] 1
        }
      }
    }
  }
  return $cells
}

# Mean core_clk arrival at SS over all registers, and the port registers'
# clock pins with their arrivals
proc port_arrivals { port_cells } {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set total 0.0
  set ports {}
  dict for {pin corners} $arrivals {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set total [expr {$total + $time}]
    if { [dict exists $port_cells [get_full_name [$pin instance]]] } {
      dict set ports [get_full_name $pin] $time
    }
  }
  return [list [expr {$total / [dict size $arrivals]}] $ports]
}

proc trim_state { tag port_cells window } {
  lassign [port_arrivals $port_cells] mean ports
  set over 0
  set worst 0.0
  dict for {pin time} $ports {
    set off [expr {abs($time - $mean)}]
    if { $off > $window } {
      incr over
    }
    set worst [expr {max($worst, $off)}]
  }
  set line [format "%-7s setup %.1f ps, hold %.1f ps, %d slew pins, port skew %.1f ps (%d of %d port registers over %.1f ps, mean %.1f ps)" \
              $tag [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::max_slew_violation_count] $worst $over [dict size $ports] $window $mean]
  puts "trim: $line"
  return $line
}

set port_cells [port_registers]
set port_window [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_target [expr {$port_window - $::env(TRIM_PORT_MARGIN)}]
lappend summary [trim_state before $port_cells $port_window]

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
set touched_nets {}
proc touch { net } {
  global touched_nets
  set db_net [sta::sta_to_db_net $net]
  dict set touched_nets [$db_net getName] $db_net
}

unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
remove_fillers
# The capacity held back on M2 and M3 applies to the nets routed here; the
# kept wires stay as they are
set_global_routing_layer_adjustment M2-M3 $::env(TRIM_LOW_LAYER_ADJUSTMENT)
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Port registers clocked late
# ---------------------------------------------------------------------------
# A late port register's clock pin moves to the net at its leaf buffer's
# input, when the clock reaches that net no earlier than the window's
# lower edge and its slew there is within the tree's limit. Only a plain
# buffer is bypassed, never a clock gate. The new arrival is the old one
# less the clock's delay from the leaf buffer's input to the register.
set moved 0
for {set round 0} {$round < 2} {incr round} {
  lassign [port_arrivals $port_cells] mean ports
  set late 0
  set moved_before $moved
  dict for {pin_name time} $ports {
    if { $time <= $mean + $port_target } {
      continue
    }
    incr late
    set pin [get_pins $pin_name]
    set leaf_net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $leaf_net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "trim: $pin_name late by [format %.1f [expr {$time - $mean}]] ps, its leaf net has no single driver"
      continue
    }
    set leaf [get_cells -of_objects $driver]
    if { ![string match "BUF*" [get_property $leaf ref_name]] } {
      puts "trim: $pin_name late by [format %.1f [expr {$time - $mean}]] ps, its leaf is [get_property $leaf ref_name], kept"
      continue
    }
    set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
    set parent_net [get_nets -of_objects $leaf_input]
    set parent_time [expr {$time - ([get_property $pin arrival_max_rise] - [get_property $leaf_input arrival_max_rise])}]
    set parent_slew [get_property $leaf_input slew_max_rise]
    if { $parent_time < $mean - $port_target || $parent_slew > $::env(TRIM_CLOCK_SLEW) } {
      puts "trim: $pin_name late by [format %.1f [expr {$time - $mean}]] ps, leaf input at [format %.1f $parent_time] ps with slew [format %.1f $parent_slew] ps, kept"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $parent_net]
    touch $leaf_net
    touch $parent_net
    puts "trim: $pin_name from [format %.1f $time] ps on [get_full_name $leaf_net] to [get_full_name $parent_net] at [format %.1f $parent_time] ps (mean [format %.1f $mean] ps)"
    incr moved
  }
  if { $late == 0 || $moved == $moved_before } {
    break
  }
}
lappend summary "repair  $moved late port registers moved up one clock level"

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------
# The routed path from driver to load, from the net's wire: points of each
# path and branch, joined where they meet (vias keep their point).
proc route_graph { db_net } {
  set edges {}
  set wire [$db_net getWire]
  if { $wire eq "NULL" } {
    return $edges
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set previous ""
      continue
    }
    if { $opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    lassign [$decoder getPoint] x y
    set point "$x $y"
    if { $previous ne "" && $previous ne $point } {
      dict lappend edges $previous $point
      dict lappend edges $point $previous
    }
    set previous $point
  }
  return $edges
}

proc nearest_node { edges x y } {
  set best ""
  set best_distance 0
  foreach node [dict keys $edges] {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Shortest routed path between two nodes, as a list of points
proc route_path { edges from to } {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  while { [llength $open] > 0 } {
    set best_index 0
    set best [lindex $open 0]
    for {set index 1} {$index < [llength $open]} {incr index} {
      if { [dict get $distance [lindex $open $index]] < [dict get $distance $best] } {
        set best [lindex $open $index]
        set best_index $index
      }
    }
    set open [lreplace $open $best_index $best_index]
    if { $best eq $to } {
      break
    }
    lassign $best bx by
    foreach next [dict get $edges $best] {
      lassign $next nx ny
      set through [expr {[dict get $distance $best] + abs($nx - $bx) + abs($ny - $by)}]
      if { ![dict exists $distance $next] || $through < [dict get $distance $next] } {
        dict set distance $next $through
        dict set previous $next $best
        lappend open $next
      }
    }
  }
  if { ![dict exists $distance $to] } {
    return {}
  }
  set path [list $to]
  set node $to
  while { $node ne $from } {
    set node [dict get $previous $node]
    set path [linsert $path 0 $node]
  }
  return $path
}

# Point at a fraction of a path's length, in database units
proc path_point { path fraction } {
  set total 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set goal [expr {$total * $fraction}]
  set walked 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if { $walked + $step >= $goal && $step > 0 } {
      set share [expr {double($goal - $walked) / $step}]
      return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $path end]
}

set shard_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend shard_boxes [list [expr {[$box xMin] - 4 * $dbu}] [expr {[$box yMin] - 4 * $dbu}] \
                              [expr {[$box xMax] + 4 * $dbu}] [expr {[$box yMax] + 4 * $dbu}]]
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

# Destroying a wire leaves the net's global route in place; a pin taken
# off the net and put back marks it for the incremental global route
proc reroute { net } {
  set db_net [sta::sta_to_db_net $net]
  set iterm [lindex [$db_net getITerms] 0]
  $iterm disconnect
  $iterm connect $db_net
  touch $net
}

proc pin_center { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
  error "trim: [sta::max_slew_violation_count] slew violations, none read from the report"
}

set slew_buffers 0
dict for {net_name loads} $slew_loads {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    puts "trim: slew on $net_name, which has no single driver, kept"
    continue
  }
  reroute $net
  set edges [route_graph [sta::sta_to_db_net $net]]
  if { [dict size $edges] == 0 } {
    error "trim: slew on $net_name, which has no routed wire"
  }
  # The path to the farthest load over the limit
  lassign [pin_center $driver] driver_x driver_y
  set start [nearest_node $edges $driver_x $driver_y]
  set path {}
  dict for {load_name load} $loads {
    lassign [pin_center $load] load_x load_y
    set load_path [route_path $edges $start [nearest_node $edges $load_x $load_y]]
    if { [llength $load_path] > [llength $path] } {
      set path $load_path
    }
  }
  if { [llength $path] < 2 } {
    error "trim: slew on $net_name, no routed path from its driver to its loads"
  }
  # Halfway, or the nearest point toward the driver that stands clear of
  # the shards
  set location ""
  for {set step 0} {$step <= 10} {incr step} {
    lassign [path_point $path [expr {0.5 - 0.05 * $step}]] x y
    if { ![near_shard $shard_boxes $x $y] } {
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      break
    }
  }
  if { $location eq "" } {
    puts "trim: slew on $net_name, no point on the route's first half clear of the shards, routed again only"
    continue
  }
  set driver_master [get_property [get_cells -of_objects $driver] ref_name]
  set master [expr {[string match "BUF*" $driver_master] ? $driver_master : "BUFx12f_ASAP7_75t_L"}]
  # insert_buffer appends a number to the names it is given
  insert_buffer -buffer_cell $master -load_pins [dict values $loads] -location $location \
    -buffer_name trim_slew_$slew_buffers -net_name trim_slew_net_$slew_buffers
  touch [get_nets -of_objects [lindex [dict values $loads] 0]]
  puts "trim: $master on $net_name at $location for [dict size $loads] loads"
  incr slew_buffers
}
lappend summary "repair  $slew_buffers buffers on [dict size $slew_loads] nets over the slew limit"

# ---------------------------------------------------------------------------
# Setup by Vt swaps, then hold
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(TRIM_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_last_gasp
repair_timing -hold -hold_margin $::env(TRIM_HOLD_MARGIN) -setup_margin $::env(TRIM_SETUP_MARGIN)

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
    touch [get_nets -of_objects $pin]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
      -buffer_name trim_shard_hold_$guarded -net_name trim_shard_hold_net_$guarded
    touch [get_nets -of_objects $pin]
    incr guarded
  }
}
lappend summary "repair  $guarded delay cells on shard pins for hold"

# ---------------------------------------------------------------------------
# Legalize and route the changes
# ---------------------------------------------------------------------------
# A Vt swap keeps the outline and the pins (the same name up to _L, _SL),
# so its nets keep their wires.
proc flavourless { master } {
  regsub {_ASAP7_75t_(L|SL|R)$} $master "" base
  return $base
}
set locked {}
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [info exists master_before($name)] && $master_before($name) eq $master } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  if { [info exists master_before($name)] && [flavourless $master_before($name)] eq [flavourless $master] } {
    incr swapped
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
lappend summary "repair  $swapped cells swapped to a faster Vt, $changed cells added or resized, [dict size $touched_nets] nets rerouted"

source $::env(FLOW_COMMON)/connect_supply.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if { [dict size $touched_nets] > 0 } {
  source $::env(TOP_FLOW_DIR)/eco_pin_wires.tcl
  lappend summary "route   [dict size $cut_nets] kept nets cut at a pin on a gcell line, rerouted"
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -allow_congestion

if { [dict size $touched_nets] > 0 } {
  set drc_report $::env(REPORTS_DIR)/5_6_trim_drc.rpt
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
    error "trim: detailed route counts $violations violations, $drc_report holds $reported"
  }
  if { $violations > 0 } {
    error "trim: detailed route left $violations violations ($drc_report)"
  }
  lappend summary "route   0 violations left ($drc_report)"
}
if { ![design_is_routed] } {
  error "trim: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_COMMON)/connect_supply.tcl
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set report [open $::env(REPORTS_DIR)/trim.txt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]
