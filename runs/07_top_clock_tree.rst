==============================================
Run 07: Top through Scan and the Clock Tree
==============================================

The top was built from synthesis through placement, scan stitching, the
clock tree, global route and a first pass of detailed route (make
final-top, 8 threads) with the routed
shard's views of run 06. Synthesis, floorplan and placement read the
placed shard's views with an ideal clock; from the clock tree onwards the
flow reads the routed shard's views, whose Liberty carries the shard's
insertion delay (274 ps at SS, 163 ps at FF). Three passes were made: one
gate per shard (commit 7b62a2c), pin and slice gates (commit 1df59ac),
and pin and slice gates with a taller hub (commit fdb146b).

The stage times of the last pass were: floorplan 70 s, global placement
364 s and placement, stitching and clock tree about 19 minutes in all,
with the shard's sign-off run beside it; global route took 26 minutes.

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

Pin and slice gates
===================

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

The summary line of the report gave the first path group's slack in place
of the worst; the figures above are the worst paths of its path file. The
six setup misses end at the slice gates' enables. Their worst, for shard
4, reaches the gate through an OR5 that drives a long wire with a 460 ps
slew, because global-route repair is off in this pass. The shards' pins
are clocked 279 ps before the mean of the top's registers at SS, close to
the shard's 274 ps, so the balance across the levels holds. The spread
among the top's own registers (251 ps) gives the hold misses, most of them
on scan inputs between neighbours on the chains, which were stitched by
location alone.

Global route of this database ran its 30 rounds against overflow and
stopped with the error GRT-0116. Overflow stood at 21,207 gcells after ten
rounds, most of it between x = 150 and 350 um and y = 0 and 100 um, in the
hub, where the crossbars' buses meet and the centre tier had been sized
for its cells alone (45% utilization, 43.74 um).

Taller hub
==========

The centre tier was sized for 22% utilization instead, which makes it
89.1 um tall and moves the shard rows up by 45 um. The die grew from
492.48 x 441.72 um (217,538 um2) to 492.48 x 487.08 um (239,877 um2).

::

   Figure                       45% centre tier    22% centre tier
   placed setup slack, SS       +32.2 ps           +66.5 ps
   setup after the tree, SS     -158.4 ps          -81.3 ps
   hold after the tree, SS      -109.0 ps          -106.0 ps
   hold after the tree, FF      -109.8 ps          -85.6 ps
   register arrival spread, SS  251.1 ps           121.2 ps
   slew violations              19                 24
   global-route overflow        21,207 after 10    15 after 25,
                                rounds             14 after 30

The 14 gcells left after 30 rounds are one track over, nine of them on M6.
The stock step then stops (GRT-0116), and its incremental pass repeats that
check even with -allow_congestion, so the flow keeps the step's database
when overflow is its only error and routes the guides with its own
detailed-route script. In this run the kept database was copied by hand
from the pass without -allow_congestion and the stage adopted it; the
wrapper itself was then run on that pass's log, where it kept the route
at a bound of 50 gcells and refused it at a bound of 10, and refused the
log of a run that stopped on DRT-0352.

Detailed route did not converge. Its first pass took 34 minutes and left
31,977 violations, most of them on M2, and its first repair pass had
reached 31,404 violations at a tenth of the die when it was stopped.

::

   Viol/Layer        M2     V2     M3     V3     M4     V4     M5    M6    M7
   EOL             2259      0    406      0    214      0     39    10     1
   Metal spacing    870      0    878      0   1039      0    198    65     7
   Short           3244    141    975     20    986     48    189    68     3
   eolKeepOut     10602      0   1392      0   1012      0    156    11     3
   CutSpcTbl          0      0      0    393      0    383      0     0     0

   Wire length: M2 347,107 um, M3 356,445 um, M4 343,570 um,
                M5 149,368 um, M6 139,203 um, M7 24,824 um

M7, the only layer over the shards, carries 2% of the wire. The hub's
buses to the west arm run along the hub strip on M2 to M4 instead, where
the router's global estimate had room that the detailed rules do not
give.

The placed top with the taller hub, as a density map (runs/pictures/
top_placed_tall_hub.png): the shards in red, the hub's centre tier at the
south edge, and the crypto engine's quarter empty at the north-east.

Placement had 42,106 cells (14,949 buffers and inverters, 140 SLVT cells)
with the 45% centre tier, and 45,253 cells (18,096 buffers and inverters,
279 SLVT cells, 7,468 um2 of cell area) with the taller hub, both with
120 clock gates. The five top chains hold 1,978, 1,979, 1,978, 1,979 and 88
flops, the last on reg_clk. The scan shift simulation passed through all
37 chains of a netlist written from the placed top of the second pass,
with the shard's final netlist in each shard.

Next
====

Routing comes first. The hub's buses to the shards should leave the hub
strip on M7 as soon as they can, by a layer range or guides for the nets
that cross the shards, and the global route should be judged with tighter
adjustments on M2 to M4, so that its estimate matches detailed route. The
spread of the register tree and the hold repair follow: the
chains can be reordered by clock arrival within each strip, and the tree
builder's latency balancing left delay chains of up to eight buffers. The
slice gates' enables need the global-route repair, or a buffer on the wire
from the hub, once hold no longer floods it.
