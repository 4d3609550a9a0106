==============================================
Run 07: Top through Scan and the Clock Tree
==============================================

The top was built from synthesis through placement, scan stitching and
the clock tree (make final-top, 8 threads), with the routed shard's views
of run 06, on the RTL and flow of commit 1df59ac. Synthesis, floorplan
and placement read the placed shard's views with an ideal clock; from the
clock tree onwards the flow reads the routed shard's views, whose Liberty
carries the shard's insertion delay (274 ps at SS, 163 ps at FF). Global
route had run 11 of its 30 extra iterations against overflow when the
session stopped, so detailed route, GDS and sign-off did not run.

The stage times were: synthesis 71 s, scan mapping 17 s, floorplan 64 s,
global placement 117 s, placement 466 s, stitching 261 s and clock tree
191 s.

First clock tree
================

An earlier pass of the same flow on commit 7b62a2c, with one clock gate per
shard, missed setup by 224 ps at the shards' gate enables after the tree:

::

   u_shard6/core_clk (hubnerite_shard)                   546.5
   v u_shard6/rsp_valid (hubnerite_shard)               1111.7
   ... 14 buffers across the hub, OR3, OR5, OR4 ...
   v u_clock_control.g_shard[6].u_gate.gate/ENA         1875.8
   u_clock_control.g_shard[6].u_gate.gate/CLK           1687.6
   slack (VIOLATED)                                     -224.0

The tree builder reaches a shard's clock pin earlier than the top's
registers by the shard's own insertion delay, so the gate above the pin is
clocked early too, while its enable took the shard's rsp_valid across the
hub and back. Moving the gate beside the shard changed nothing, because
the round trip stays the same length. The fix was in the RTL: the shard's
own clock now comes from a pin gate whose enable is the shard's registered
busy and the hub registers that drive the shard's inputs, and the hub's
registers of that shard keep the full enable on a slice gate. The bench
passes all 11 runs with the same figures, the top's mutants draw catches 27
of 30 and 17 of 20, and coverage is 99.6% of lines and 99.3% of branches.

The same earlier pass stopped in global route with no access point on the
busy pin of shards 0, 4 and 6. Those three shards stood half an M5 pitch
off the top's M5 tracks (x = 7.56 um); the floorplan now starts every
column on a multiple of 0.432 um, the least common multiple of the site
width and the M5 pitch.

Hold repair after that tree found 6,460 endpoints, and had placed 2,600
buffers in 12 minutes at a tenth of the way. It is left out of this pass.

Result
======

The report after the tree, on estimated wires, gave the following figures.

::

   Corner   Check      WNS ps       TNS ps    Failing
   slow     max        -158.4       -338.0          6
   slow     min        -109.0     -34089.4       1250
   fast     max         396.5          0.0          0
   fast     min        -109.8     -44250.6       1675

   Corner   Clock pins          Min ps   Mean ps    Max ps Spread ps
   slow     registers 7917       680.8     746.3     931.9     251.1
   slow     shard pins 8         442.5     467.6     493.5      51.1
   fast     registers 7917       450.2     481.5     652.2     202.0
   fast     shard pins 8         301.2     318.9     335.0      33.8

The summary line of the report gave the first path group's slack (+56.7
ps) in place of the worst; the figure above is the worst path of its path
file. The six setup misses end at the slice gates' enables. Their worst,
for shard 4, reaches the gate through an OR5 that drives a long wire with
a 460 ps slew, because global-route repair is off in this pass. The
shards' pins are clocked 279 ps before the mean of the top's registers at
SS, close to the shard's 274 ps, so the balance across the levels holds;
the spread among the top's own registers (251 ps) is what gives the hold
misses, most of them on scan inputs between neighbours on the chains,
which were stitched by location alone.

Placement gave +32.2 ps of setup slack at SS with the ideal-clock views,
42,106 cells (14,949 buffers and inverters, 120 clock gates, 140 SLVT
cells) and 52.7% utilization. The five top chains hold 1,978, 1,979,
1,978, 1,979 and 88 flops, the last on reg_clk. The scan shift simulation
passed through all 37 chains of a netlist written from the placed top,
with the shard's final netlist in each shard.

Next
====

The spread of the register tree and the hold repair come first: the
chains can be reordered by clock arrival within each strip, and the tree
builder's latency balancing left delay chains of up to eight buffers. The first
congestion report of global route shows overflow in the hub's request
crossbar (near x 203 um, y 32 um) and on horizontal segments over the
shards, where no horizontal layer is free: M7, the only layer over a
shard, runs north to south.
