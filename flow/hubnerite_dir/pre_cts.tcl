# ---------------------------------------------------------------------------
# pre_cts.tcl   Shard clock gates and clock wire estimate
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Shard clock gates
# ---------------------------------------------------------------------------
# The tree must reach a shard's clock pin earlier than the top's registers
# by the shard's own insertion delay, so the shard's pin gate is clocked
# early. Each pin gate is moved beside its shard's clock pin, so that the
# gated branch to the shard is short and the tree builder can start it
# late, and is legalized from there.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach gate [$block getInsts] {
  if { ![regexp {^u_clock_control\.g_shard\\\[(\d+)\\\]\.u_pin_gate\.gate$} [$gate getName] -> index] } {
    continue
  }
  set shard [$block findInst "u_shard$index"]
  if { $shard == "NULL" } {
    error "pre_cts: no shard u_shard$index for [$gate getName]"
  }
  set pin [[$shard findITerm core_clk] getBBox]
  set outline [$shard getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { [$outline yMin] - 2 * $micron }]
  if { [$pin yMin] > ([$outline yMin] + [$outline yMax]) / 2 } {
    set y [expr { [$outline yMax] + 2 * $micron }]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
if { $moved != 8 } {
  error "pre_cts: moved $moved shard pin gates, expected 8"
}
detailed_placement
check_placement
puts "pre_cts: $moved shard pin gates placed at their shards' clock pins"

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------
# The platform estimates clock wires at the average of M2 to M7. The trunk
# runs on the upper layers, and M5 is closest to its real resistance.
set_wire_rc -clock -layer M5
