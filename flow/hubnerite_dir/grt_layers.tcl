# ---------------------------------------------------------------------------
# grt_layers.tcl   Global-route capacity in the hub
# ---------------------------------------------------------------------------
# With the platform's 0.25 on every layer, global route loaded M2 and M3
# in the hub's centre tier as heavily as M4, and detailed route then left
# 32,000 violations, two thirds of them on M2 beside the cells' pins. Less
# capacity there moves the hub's long wires up. The channels between the
# shards keep the platform's figure, since their horizontal wires have only
# M2, M4 and M6.
set plan [open $::env(FLOORPLAN_DIR)/outline.json]
set outline [read $plan]
close $plan
if { ![regexp {"centre":\s*\[\s*([-\d.]+),\s*([-\d.]+),\s*([-\d.]+),\s*([-\d.]+)\s*\]} $outline -> x1 y1 x2 y2] } {
  error "grt_layers: no centre tier in $::env(FLOORPLAN_DIR)/outline.json"
}
set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M2 -adjustment 0.50
set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M3 -adjustment 0.40
puts "grt_layers: centre tier $x1 $y1 $x2 $y2, M2 0.50 and M3 0.40"
