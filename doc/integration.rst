===============================
Hubnerite-DIR Integration Notes
===============================

1. Placement in the Chip
========================

hubnerite_dir is delivered as one hard macro with an L-shaped outline. The
L wraps the chip's crypto engine, which holds the north-east quarter of the
block's bounding box. That quarter is outside the block. The block places
no cell, wire or power shape there on any layer, and the chip may use it
freely.

The macro is placed unrotated, with the pipeline ports on its south edge
facing the eight packet pipelines and the register port on its west edge.
The port budgets of section 2.2 assume that each pipeline's port logic
sits one channel south of its pins.

The outline is fixed. It never grows. It has a bounding box of
492.48 x 487.62 um (240,143 um2) and corners at (0, 0), (492.48, 0),
(492.48, 243.81), (246.24, 243.81), (246.24, 487.62) and (0, 487.62) um,
leaving the quarter from (246.24, 243.81) to (492.48, 487.62) um to the
crypto engine
(design specification, section 11.1). The block uses every layer from M1 to M9 over its outline,
with signals up to M7 and power on M8 and M9, so the chip routes no signal
across it.

2. Ports
========

2.1 Pin placement
-----------------

The ports and their widths are listed in the interface specification,
section 2.1. Their places on the outline are listed in the following
table.

==================================  ==========  ============================
Group                               Edge        Order and layer
==================================  ==========  ============================
pipeline ports (pipe_req and        south       pipeline 0 in the west to
pipe_rsp groups)                                7 in the east, each
                                                pipeline's bits together, M5
core_clk, core_rst_n, reg_clk,      west        beside the hub, lowest, M4
reg_rst_n
scan_en, test_mode, scan_in,        west        beside the hub, with the
scan_out                                        clocks and resets, M4
register port (csr group)           west        beside the hub, above the
                                                test pins, M4
==================================  ==========  ============================

Both west groups lie level with the hub, within y 2.16 to 100.71 um. The
test pins (clocks, resets and scan) take the low part of that span and the
register port the part above them. The west edge above the hub carries no
pin.

2.2 Port timing
---------------

Every input is sampled by a register and every output is driven from a
register. The budgets at the block's pins are listed in the following
table. They count from the mean clock arrival at the block's port
registers.

==========================  =====  ====================  ==================
Ports                       Mode   Budget outside        Clock
==========================  =====  ====================  ==================
pipe_* inputs               func   500 ps input delay    core_clk
pipe_* outputs              func   560 ps output delay   core_clk
csr_* inputs and outputs    func   5 ns                  reg_clk
every port                  shift  4 ns                  core_clk, reg_clk
==========================  =====  ====================  ==================

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 10 fF load.
core_rst_n and reg_rst_n reach only the clear pins of their reset
synchronizers, and their wires are bounded by one core_clk period.

3. Clocks
=========

The block needs the two clocks in the following table.

=========  =========================  ==========================  =========
Clock      Func mode                  Shift mode                  Pins
=========  =========================  ==========================  =========
core_clk   800 MHz (1.25 ns)          100 MHz (10 ns)             west
reg_clk    100 MHz (10 ns),           100 MHz (10 ns)             west
           asynchronous to core_clk
=========  =========================  ==========================  =========

Both clocks are timed with 35 ps of setup and 8 ps of hold uncertainty. No
phase relation between them is needed, because the block crosses between
them only in its register port synchronizers. The block builds its own
clock trees, including its clock gates (128 at the top and 15 in each
shard) and the trees inside the eight shards. Its insertion delay from each clock pin is given by its
Liberty view, and the chip's tree must balance the chip registers that
talk to the block against that delay. The mean core_clk arrival at the
top's registers is given in the following table (sign-off, run 21).

======  ==========  =======================  ===========================
Corner  Mean ps     Port registers within    Measured worst port
                    the mean, ps             register, ps
======  ==========  =======================  ===========================
SS      787.1       62.5                     940.5 (153.4 off)
TT      611.8       62.5                     743.0 (131.3 off)
FF      513.5       62.5                     631.5 (118.0 off)
======  ==========  =======================  ===========================

At SS, 65 of the 1,079 port registers lie outside that window; at TT and
FF only one does. The worst at every corner is the reset branch register
of shard 5 (u_reset_control.g_shard_pin[5].branch_n), which counts as a
port register through the reset synchronizer's clear. Which registers
make up the 65 at SS was not read.
The shard's own tree has 278 ps of mean insertion at SS and 166 ps at FF.

Setting CONTROL[0] through the register port holds the 24 first-level
clock gates open (one per shard and one per pipeline port). The gates
below them keep following their own enables, so the block's idle power is
not reached while CONTROL[0] is set.

4. Resets
=========

core_rst_n and reg_rst_n are active low and may be asserted and released
asynchronously. The block synchronizes each to its own clock. core_rst_n
must stay low for at least 16 core_clk cycles, with core_clk running. The
core logic leaves reset about four core_clk edges after core_rst_n rises.

Each reset can be asserted alone. A core reset leaves the register port
running, and a register port reset leaves the pipelines and the directory
contents untouched. What each does to messages, credits and register
accesses in flight is stated in the interface specification, section 9.
After a core reset the block clears its directory for about 260 cycles,
while requests sent with the first credits already queue (interface
specification, section 9.1).

5. Test
=======

The block is full scan with 37 chains on scan_in[36:0] and scan_out[36:0].
Their assignment to shards, clocks and the top is given in section 10 of
the design specification. Chains 0 to 31 run through the shards, four to a
shard, with 871 or 872 flops each. Chains 32 to 35 hold the top's core_clk
flops (1,978 or 1,979 each) and chain 36 its 88 reg_clk flops (run 07).
The synchronizers' first stages and the reset synchronizers are on no
chain. A shift runs with scan_en and
test_mode at 1, both clocks at 100 MHz, and core_rst_n and reg_rst_n held
high. test_mode stays at 1 for capture too, which opens every clock gate
at both levels, and is 0 in functional operation. The register port has no
effect on test_mode. The chains are not compressed inside the block.

6. Power and Bumps
==================

The block has one supply, VDD, with its ground VSS. It is fed from bumps on
a 50 um grid over the L, VDD and VSS alternating, into a mesh on M8 and M9
that covers the whole outline. The block has no other supply pins. Setup
is timed at the slow corner (0.63 V, 100 C), hold at the fast corner, and
power at the typical corner.

The static IR drop inside the block is at most 3% of the supply on each
rail at 1.25 times full-load power. It is split between the levels as the
design specification (section 14.6) derives. The drop of the package and
bumps is outside this budget. The SRAMs are counted as section 14.7 of the
design specification states.

6.1 Power
---------

The power figures below are those of run 21, measured on the final
netlists of both levels with their extracted parasitics at the typical
corner. Each window is the part of the bench's workload, quarter-load and
idle test that the bench names, simulated on the netlists. Idle and
quarter-load standard-cell power may be at most 15% and 40% of full load.
The standard-cell power of each level is given in the following table.

==========  =========  ============  ============  =========  =======  =====
Run         One shard  Busiest       Eight shards  Top's own  Block    Ratio
            (mean) mW  shard mW      mW            cells mW   mW
==========  =========  ============  ============  =========  =======  =====
full load   6.098      6.792         48.781        17.013     65.789   1.000
quarter     1.892      2.339         15.137        7.647      22.781   0.346
idle        0.052      0.052         0.419         3.339      3.756    0.057
==========  =========  ============  ============  =========  =======  =====

The busiest shard is u_shard3 at full and quarter load. The SRAMs are kept
out of the ratios. An SRAM counts as enabled in a window when the
simulation shows its chip enable (ce_in) high for some part of it, and its
power is then estimated at 1.2 mW, or 0.05 mW when disabled. No SRAM may be
enabled in the idle window. The SRAM figures of run 21 are given in the
following table. Both power columns rest on the typical-only SRAM view and
are estimates.

==========  =======  ========  ================  ===================
Run         Enabled  Disabled  Estimate mW       Liberty power mW
==========  =======  ========  ================  ===================
full load   64       0         76.8 (estimate)   58.025 (estimate)
quarter     64       0         76.8 (estimate)   20.721 (estimate)
idle        0        64        3.2 (estimate)    8.250 (estimate)
==========  =======  ========  ================  ===================

6.2 IR Drop
-----------

The drop figures of run 21 are given in the following table, at 1.25 times
the full-load power of section 6.1 with every SRAM enabled at 1.2 mW. They
rest on that SRAM estimate and are estimates. The shard is solved with the
cell power of its busiest copy (u_shard3) and fed at its M6 supply pins,
and the top is fed at its M9 bumps with each shard drawing its own power.
The worst point is the M1 node of largest drop at a cell that draws power.

=====  ====  =====  =======  ======  ======  ==================  ===============================
Level  Rail  Power  Drop mV  Drop %  Limit   Worst point x, y    Instance at the worst point
             mW                      %       um
=====  ====  =====  =======  ======  ======  ==================  ===============================
shard  VDD   20.5   1.80     0.26    1.0     17.928, 84.510      clkbuf_3_5__f_u_lookup.unit_clock
shard  VSS   20.5   2.26     0.32    1.0     17.928, 84.240      clkbuf_3_5__f_u_lookup.unit_clock
top    VDD   178.0  6.91     0.99    2.0     307.476, 157.767    u_shard2
top    VSS   178.0  8.20     1.17    2.0     63.396, 289.413     u_shard4
sum    VDD          8.71     1.24    3.0
sum    VSS          10.46    1.49    3.0
=====  ====  =====  =======  ======  ======  ==================  ===============================

Both levels stay within their shares and both sums within 3%. The top's
worst points are at shard supply pins. The channel between the second and
third shards of the south row, where run 18's worst points stood, now
holds two M5 strap pairs. Sign-off's own drop at full load is 1.24% on
VDD and 1.42% on VSS against the top's 1.6% share (run 21).
The four maps are in runs/pictures as ir_shard_vdd.png, ir_shard_vss.png,
ir_top_vdd.png and ir_top_vss.png.

6.3 How the Figures Are Made
----------------------------

make power-ratio runs the power script and make ir-drop the drop script,
which reads the full-load run's power of every cell. make ir-pictures
copies the four drop maps of the last ir-drop run to runs/pictures. Each
map shows the drop on M1 with its scale, and its PNG text names the script
that made it, its inputs and the worst point. Both scripts must also fail
on the damaged inputs of their fault targets (power-ratio-fault and
ir-drop-fault). Run 21's figures come from its own power-ratio and
ir-drop runs on its final databases and netlists.

7. Hand-off Views
=================

The views are delivered for both levels, the top for the chip and the
shard for the top's own build. They are listed in the following table.

============  ==============================================================
View          Content
============  ==============================================================
GDS           layout, SRAMs referenced by their kit names
LEF           outline, pins, obstructions and supply pins
Liberty       timing model of the ports at the slow, typical and fast corners
Netlist       Verilog netlist after the last ECO
SPEF          parasitics of the routed design
SDC           constraints of the func and shift modes
============  ==============================================================

make handoff gathers the views of both levels in build/handoff, with the
logs of the sessions that wrote the views, and checks them. The Liberty is
written one corner a session from the routed database with its extracted
wires and propagated clock, from the SDC without its driving cells, and
each session's log names the database, SPEF, clocks and view it used.
Until both levels pass sign-off, the delivered views are from the best
routed database, and the README says that the design is not signed off.
The SDC files source the sign-off command's helper for port budgets
(at_mean_arrival), which counts each budget from the mean clock arrival of
the registers.

7.1 Hand-off Check
------------------

The check fails when any row below fails or cannot be run (a missing file,
an unread line, a tool that stops). Its rows are given in the following
table.

========  ==================================================================
Part      What must hold
========  ==================================================================
files     Every view of both levels is present, names its level and is
          complete (GDSII header, end of the SPEF and LEF, Liberty library
          and cell).
lef       Each level's LEF, read with odb, has the routed database's die
          size and its pins by name, direction, layer and box, supply pins
          included. It blocks exactly the layers that the database
          occupies, each over the database's extent.
views     Each shard Liberty is of its corner (nominal voltage) and has
          clock tree paths of at least 20 ps. Its log names 6_final.odb
          with the size and date of the routed database, the handed-off
          SPEF (same content), core_clk as propagated and the handed-off
          Liberty. The model's tree lies within the latency that the
          session reported.
timing    The top's netlist and SPEF, timed in OpenSTA with the shard's
          Liberty, give flat timing's worst setup and hold slack within
          10 ps at SS and FF. The same holds for the worst path launched or
          captured by a shard.
========  ==================================================================

Paths inside one shard are hidden in its model and are not compared. The
port budgets of both runs count from the same register where the top holds
flat timing's reference register. Where that register lies inside a shard,
the port paths are left out on both sides. make handoff-fault runs the
check on five damaged hand-offs (a moved shard pin, the placed shard's
ideal-clock views, a missing Liberty, the slow shard view handed off as the
fast one, and an unreadable flat result), each of which must fail.

The check does not compare the GDS, the netlist or the SPEF with the
database beyond their names and ends, and it does not read the top's own
Liberty beyond its names. The typical corner and the shift mode are not
timed. The LEF obstructions cover the whole bounding box on every occupied
layer (M1 to M9 at the top), the crypto engine's quarter included, so the
chip must cut that quarter out of the top's obstructions before it places
anything there.

7.2 Results of Run 17
---------------------

The check was run on copies of run 17's results. Run 17's view logs were
written before they named their sources, so the views part fails on them.
The shard views written again from run 17's routed database and SPEF with
the present flow are identical to run 17's, byte for byte, and pass it.
At SS flat timing counted core_clk's port budgets from a register inside
u_shard1, so the port paths are left out there. The timing results are
given in the following table.

======  =====  ================  ============  =========  ==========
Corner  Check  Paths compared    Top with      Flat ps    Difference
                                 Liberty ps               ps
======  =====  ================  ============  =========  ==========
SS      setup  register paths    6.4           6.4        0.0
SS      hold   register paths    14.7          14.7       0.0
FF      setup  all paths         304.7         304.7      0.0
FF      hold   all paths         -17.5         -17.5      0.0
FF      setup  through a shard   306.6         315.4      -8.8
FF      hold   through a shard   13.7          -0.9       +14.5
======  =====  ================  ============  =========  ==========

The check fails on run 17. The worst paths agree within 0.1 ps, but they
lie in the top alone. At FF the shard's Liberty is optimistic for hold
across the shard's edge. The path from u_shard4's csr_rdata[19] register
into the top's register port reads +16.8 ps through the model and -0.9 ps
flat. The model's arc from core_clk to csr_rdata[19] takes 239.0 ps, where
flat timing's early path over the same cells takes 225.2 ps, or 237.1 ps
without its 0.95 early derate. The model's hold side thus appears to lack
the early derate of the shard's own clock tree and output path. The clock
gate that drives the shard's clock pin is 3.2 ps later with the model's
pin load as well. Until the views carry that derate, hold across the
shard's edge is taken from flat timing. At SS the flat path
lists (ten a group in run 17) hold no path across a shard's edge that
settles its worst, so those two rows fail unsettled. Flat timing lists 40
paths a group from now on.

8. Obligations of the Pipelines and the Register Initiator
===========================================================

The block's behaviour holds only while its neighbours keep the rules of the
interface specification. The pipelines must keep the channel and credit
rules of section 3, including when they hand out their response credits
after a reset (section 3.3), and the obligations of section 6. After a core
reset each pipeline must be out of reset and counting request credits when
the first credit pulses are driven, at the fifth core_clk edge after
core_rst_n rises (section 3.3). The block sends each pulse once, so a
pipeline that leaves reset later holds fewer credits until the next core
reset. The register initiator must keep the access protocol of section 8.1
and drop csr_req while reg_rst_n is low (section 9.2). Before it writes
CLEAR_WAY, software must have every pipeline write back and drop its lines
of that shard and set, because the owner of the line lost with the FAILED
way still caches it (section 8.3).

9. Open Items
=============

The block is not signed off. Run 24 wrote the top's views of section 7
from its routed database and run 22 the shard's. make handoff gathered
them in run 24, and its check failed: the shard's fast Liberty view reads
hold on the paths from the shard's response outputs into the top 18.8 ps
better than flat timing (21.5 against 2.7 ps), and four comparisons were
not settled by the flat path list. A chip build that times the top with
the shard's fast view should allow 19 ps of hold on those paths, or time
them flat. The misses that a chip build would inherit from run 24 are
listed in the following table. Each stands in signoff/pending with its
figure.

==================  ======================  ==================================
Item                Figure, run 24          Effect at the chip
==================  ======================  ==================================
slew                2 pins at every corner, inside the top, at the inputs of
                    worst 0.508 ns at SS    two slew buffers on the reset pin
                    against 0.32            nets of shards 6 and 7
port skew           74.0 ps at SS and       the reset branch register of
                    64.0 ps at TT against   shard 7 alone (section 3)
                    62.5 ps
==================  ======================  ==================================
