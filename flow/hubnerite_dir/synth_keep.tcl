# ---------------------------------------------------------------------------
# synth_keep.tcl   Reset branch registers kept apart in synthesis
# ---------------------------------------------------------------------------
# The branches of reset_control all sample core_root_n, so opt_merge would
# fold them into one flop that drives every synchronous reset of the top
# and all eight shard pins. Keeping the cells holds each branch apart.
select -assert-min 12 {reset_control*/t:$dff}
setattr -set keep 1 {reset_control*/t:$dff}
select -clear
