# ---------------------------------------------------------------------------
# layer_rc_data.tcl   Extracted resistance and capacitance of each routed net
# ---------------------------------------------------------------------------
# REPORT_DB names a routed database in RESULTS_DIR, and REPORT_SPEF either
# its extracted parasitics or the word global_routing, for the estimate on
# the database's global routes. For each signal and clock net, one CSV row
# gives the net, its kind, its wire resistance (ohm) and wire capacitance
# (F, coupling counted to ground), its length on each routing layer (um)
# and its count of cuts on each via layer, from the detailed routes or the
# global routes. fit_layer_rc.py fits the per-layer values that the tree
# and global route use.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(REPORT_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl
set global_routes [expr { $::env(REPORT_SPEF) eq "global_routing" }]
if { $global_routes } {
  if { ![grt::have_routes] } {
    error "layer_rc_data: $::env(REPORT_DB) holds no global routes"
  }
  estimate_parasitics -global_routing
} elseif { [file exists $::env(REPORT_SPEF)] } {
  read_spef $::env(REPORT_SPEF)
} else {
  error "layer_rc_data: no parasitics at $::env(REPORT_SPEF)"
}

set tech [ord::get_db_tech]
set header "net,type,res_ohm,cap_f"
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] != 0 || [$layer getType] eq "CUT" } {
    lappend layers $layer
    append header ",[$layer getName]"
  }
}
set stream [open $::env(REPORT_OUT) w]
puts $stream $header
set rows 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if { $type ne "CLOCK" && $type ne "SIGNAL" } {
    continue
  }
  if { $global_routes } {
    set lengths [grt::route_layer_lengths $db_net]
  } elseif { [$db_net getWire] ne "NULL" } {
    set lengths [drt::route_layer_lengths [$db_net getWire]]
  } else {
    continue
  }
  set row [list [get_full_name $net] [string tolower $type] \
    [format %.5e [rsz::sum_parasitic_network_resist $net]] \
    [format %.5e [$net wire_capacitance [sta::cmd_scene] max]]]
  foreach layer $layers {
    set value [lindex $lengths [$layer getNumber]]
    if { [$layer getRoutingLevel] != 0 } {
      set value [ord::dbu_to_microns $value]
    }
    lappend row $value
  }
  puts $stream [join $row ","]
  incr rows
}
close $stream
if { $rows == 0 } {
  error "layer_rc_data: no routed net in $::env(REPORT_DB)"
}
puts "layer_rc_data: $rows nets written to $::env(REPORT_OUT)"
