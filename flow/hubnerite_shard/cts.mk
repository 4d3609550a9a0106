# ---------------------------------------------------------------------------
# cts.mk   Clock tree settings of the shard
# ---------------------------------------------------------------------------
export PRE_CTS_TCL            = $(SHARD_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(SHARD_FLOW_DIR)/post_cts.tcl

# The stock repair after the tree times the SDC as written before it, with
# ideal port budgets. post_cts.tcl reads the SDC again on the built tree and
# repairs there instead.
export SKIP_CTS_REPAIR_TIMING = 1
export SHARD_FUNC_SDC         = $(PROJECT_DIR)/constraints/hubnerite_shard.func.sdc

# LVT clock buffers only. Levels are not balanced, so each SRAM, alone behind
# its way gate, is clocked ahead of the registers behind the unit gates. The
# SRAM inputs need about 50 ps of hold, which that lead gives without hold
# buffers on the lookup's tightest setup paths, the ones into the SRAMs.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# Margins in ps. Both cover the gap between placement estimates and
# extracted parasitics, and the flat timing of the top.
export SETUP_SLACK_MARGIN     = 25
export HOLD_SLACK_MARGIN      = 15
