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
register port (csr group)           west        north part
core_clk, core_rst_n, reg_clk,      west        south part
reg_rst_n
scan_en, test_mode, scan_in,        west        south part
scan_out
==================================  ==========  ============================

The layer of the west pins is set with the top's floorplan.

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
clock trees, including its clock gates (120 at the top and 15 in each
shard) and the trees inside the eight shards. Its insertion delay from each clock pin will be given by its
Liberty view, and the chip's tree must balance the chip registers that
talk to the block against that delay. The shard's own tree has been
built (272 ps mean insertion at SS, 162 ps at FF, in its first routed
run); the top's tree has not, so the block's figure is not known yet.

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
bumps is outside this budget. The power at idle, quarter load and full load
and the IR maps at 1.25 times full load will be delivered with the views.
None of them has been measured at the top yet. The SRAMs are counted as
section 14.7 of the design specification states.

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

make handoff gathers the views of both levels in build/handoff. The
Liberty is written one corner a session from the routed database with its
extracted wires and propagated clock, from the SDC without its driving
cells. The shard's views exist from run 06; the top has not been routed
yet, so its views have not been built. Until both levels pass sign-off,
the delivered views are from the best routed database, and the README says
that the design is not signed off. The SDC files source the sign-off
command's helper for port budgets (at_mean_arrival), which counts each
budget from the mean clock arrival of the registers.

8. Obligations of the Pipelines and the Register Initiator
===========================================================

The block's behaviour holds only while its neighbours keep the rules of
the interface specification. The pipelines must keep the channel and credit
rules of section 3, including when they hand out their response credits
after a reset (section 3.3), and the obligations of section 6. The
register initiator must keep the access protocol of section 8.1 and drop
csr_req while reg_rst_n is low (section 9.2).
