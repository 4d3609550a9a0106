# ---------------------------------------------------------------------------
# hubnerite_dir.toml   Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/hubnerite_dir.limits.toml", "signoff/hubnerite_dir.power.toml"]
design  = "designs/hubnerite_dir.json"
patience = 4

[files]
synth = "build/hubnerite_dir/results/asap7/hubnerite_dir/base/1_2_yosys.v"
odb   = "build/hubnerite_dir/results/asap7/hubnerite_dir/base/6_final.odb"
gds   = "build/hubnerite_dir/results/asap7/hubnerite_dir/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hubnerite_dir.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hubnerite_dir.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x32"

# The shard, hardened once and placed eight times. Its views are written
# from the routed shard with its clock tree and extracted wires
# (make views-shard).
[[macro]]
name = "hubnerite_shard"
lef  = "build/hubnerite_shard/views/hubnerite_shard.lef"
gds  = "build/hubnerite_shard/results/asap7/hubnerite_shard/base/6_final.gds"
lib  = { slow = "build/hubnerite_shard/views/hubnerite_shard_slow.lib", typical = "build/hubnerite_shard/views/hubnerite_shard_typ.lib", fast = "build/hubnerite_shard/views/hubnerite_shard_fast.lib" }

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# The scan ports are idle in functional mode; they keep a budget so that
# no path through them is left unconstrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every flop after synthesis, and the chains are stitched after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The supply enters at the bumps, on a 50 um grid over the L. The floorplan
# generator writes their points, and the committed copy must equal the one
# that the build wrote.
[[rebuilt]]
committed = "signoff/hubnerite_dir.power.toml"
built     = "build/hubnerite_dir/floorplan/power_sources.toml"

