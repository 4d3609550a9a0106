# ---------------------------------------------------------------------------
# detail_route.tcl   Detailed route of the top on global guides
# ---------------------------------------------------------------------------
# The stock step refuses a database whose global route ended with a few
# overflowed gcells, although the guides are complete. This step routes the
# guides that 5_1_grt.odb holds, with the stock step's arguments.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(ROUTE_THREADS)

# A global route that stopped on overflow marks every guide congested, and
# detailed route refuses those. They are written again unmarked, as
# global_route -allow_congestion leaves them.
set guided 0
set remade 0
foreach net [[ord::get_db_block] getNets] {
  set guides [$net getGuides]
  if { [llength $guides] } {
    incr guided
  }
  foreach guide $guides {
    if { ![$guide isCongested] } {
      continue
    }
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set box [$guide getBox]
    set jumper [$guide isJumper]
    set to_term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $to_term
    incr remade
  }
}
if { $guided == 0 } {
  error "detail_route: 5_1_grt.odb holds no global-route guides"
}
puts "detail_route: $guided nets with guides, $remade guides unmarked"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "detail_route: design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
