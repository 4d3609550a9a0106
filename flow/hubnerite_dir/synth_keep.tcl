# ---------------------------------------------------------------------------
# synth_keep.tcl   Reset branch registers kept apart in synthesis
# ---------------------------------------------------------------------------
# The branches of reset_control sample the same synchronized reset, so
# opt_merge would fold them into one flop that drives every synchronous
# reset of the top and all eight shard pins. Keeping the cells holds each
# branch cell apart: the eight shard pin branches, hub_rst_n, port_rst_n
# and shard_rst_n. The eight equal bits of port_rst_n, and those of
# shard_rst_n, still share one flop, because keep holds a cell together.
select -assert-min 12 {reset_control*/t:$dff}
setattr -set keep 1 {reset_control*/t:$dff}
select -clear
