# ---------------------------------------------------------------------------
# pre_cts.tcl   Clock wire estimate ahead of the tree
# ---------------------------------------------------------------------------
# The platform estimates clock wires at the average of M2 to M7. The trunk
# runs on the upper layers, and M5 is closest to its real resistance.
set_wire_rc -clock -layer M5
