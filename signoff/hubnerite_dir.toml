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

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request", "u_register_sync.acknowledge"]
reason = "four-phase handshake of register_sync: the request crosses to core_clk and the acknowledge back to reg_clk, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
to     = ["u_register_sync.access_write", "u_register_sync.access_addr", "u_register_sync.access_wdata"]
reason = "held in the port registers while the request is up; the core side loads them on start, which follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control_registers.access_rdata"]
to     = ["u_register_port.csr_rdata"]
reason = "held from the access's completion until the acknowledge falls, and not reset, so a core reset leaves it too; the port loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_core_sync.data_out", "u_reset_control.u_core_sync.first_stage"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through its sync_cell reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset_control.u_register_sync.data_out", "u_reset_control.u_register_sync.first_stage"]
modes  = ["func"]
reason = "the register port reset is asserted asynchronously and released through its sync_cell reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_register_core_sync.data_out", "u_reset_control.u_register_core_sync.first_stage"]
modes  = ["func"]
reason = "the core reset as the register port sees it: asserted asynchronously, so that the port stops an access without csr_ack before the hub branch clears the registers, and released on reg_clk through its sync_cell reset synchronizer"

# The shard's clock pin is on its pin gate and the response buffer's
# entries on the slice gate's second-level gates, both gated from core_clk.
# The search does not follow the clock through the shard's view.
[[crossing]]
scheme = "other"
from   = ["u_shard*.rsp_data"]
to     = ["u_response_crossbar.g_shard[*].u_buffer.g_entry[*].stored_data"]
reason = "one clock: the shard's core_clk pin and the response buffer are both gated from core_clk, and the top's tree balances the shard's insertion delay, so the path is timed as synchronous at every corner"
