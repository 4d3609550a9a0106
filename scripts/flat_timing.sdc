# ---------------------------------------------------------------------------
# flat_timing.sdc   Shard constraints that flat timing adds to the top's
# ---------------------------------------------------------------------------
# Units are ps and fF.
#
# The top's functional SDC names only its own ports and clocks, and it
# reaches into the shards with the same clock, uncertainty, case analysis
# and 5% derates as the shard's SDC. The shard's port delays, driver and
# load stand for the top and are left out, so the SRAM derate is all that
# the flat run adds.

# ---------------------------------------------------------------------------
# SRAM derates
# ---------------------------------------------------------------------------
# The SRAM has only a typical view, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
