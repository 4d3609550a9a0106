# ---------------------------------------------------------------------------
# post_cts.tcl   Timing repair on the built clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now, so
# the flow's SDC is read again with the tree marked as built. The register
# nearest the mean is chosen on the estimated wires. The flow's SDC leaves
# scan_en and test_mode free, as in placement, so that the repairs below
# and at global route see their nets: with the functional SDC read here,
# test_mode stayed held at 0 and the clock gates' SE pins kept slews of
# 0.63 ns (run 09).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_FLOW_SDC)

# scan_en and test_mode are static in functional operation and change only
# around shift, at 100 MHz, where the shift SDC times them. Against the
# 1.25 ns clock, the scan_en tree to 8,000 flops reads 2.2 ns of setup miss
# (run 09's routed top), which setup repair would chase. Their nets stay
# free for the slew and capacitance repair and for hold on the scan paths,
# which start at flops, not at these ports.
set_false_path -from [get_ports {scan_en test_mode}]
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------------------
# Long clock wires
# ---------------------------------------------------------------------------
# A leaf buffer that took a far sink into its cluster drove it over 130 um,
# which read 160 ps of clock slew at TT once routed. Such wires get a buffer.
repair_clock_nets -max_wire_length 60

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
# Hold
# ---------------------------------------------------------------------------
# The platform bars the HB delay cells with every *xp* cell. One HB cell
# does the work of three or four buffers on a hold path.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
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
