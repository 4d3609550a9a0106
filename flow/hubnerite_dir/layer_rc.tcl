# ---------------------------------------------------------------------------
# layer_rc.tcl   Resistance of the supply mesh layers
# ---------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, and the drop analysis
# of the final report stops on a layer without it (PSM-0021). The values
# are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
