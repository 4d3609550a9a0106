======================================
Run 08: Top Hold Repair and Routing
======================================

The top was rebuilt from its clock tree onwards (make route-top, then make
final-top, 8 threads) on the placement of run 07, with the RTL of commit
1df59ac and the flow of commits 21c40a1 and 9200d3a. The stages before the
tree were unchanged and were not run again.

Clock tree and hold
===================

Run 07 left 1,582 hold misses at FF after the tree, 1,225 of them on
scan inputs. The chains had been stitched by location before the tree
existed, so neighbours sat on leaves up to 120 ps apart. After the tree,
each chain now keeps its flops but takes them leaf by leaf
(flow/common/restitch_scan.tcl), so only the step from one leaf to the
next can miss hold.

::

   Chain  Clock      Flops  Leaves  Buffers removed
   32     core_clk    1978     240       27
   33     core_clk    1979     261        8
   34     core_clk    1978     280        7
   35     core_clk    1979     250       10
   36     reg_clk       88       8        0

That cut the scan-input misses at FF from 1,225 to 207 before repair. The
platform bars the HB delay cells with every other *xp* cell; with them
allowed in the tree stage, hold repair placed 1,524 cells in 105 s, where
run 07's attempt with buffers alone had placed 2,600 in 12 minutes at a
tenth of the way.

The slice gates of shard 4 missed setup at their enables by up to 94 ps
after setup repair. The enable carries the shard's rsp_valid into the
response crossbar and back, and the gate is clocked early by the depth of
its gated branch. Moving the enable's last OR gate to the gate made the
pin-enable half of the cone 149 ps short instead, so the tree stage now
puts an HB4 delay cell on the clock pin of each slice gate whose enable
misses, at most three. Three cells were placed, all on shard 4's gate and
its clone. The gate's registers load the shard's outputs, which gain the
same time.

The port budgets are read again after the delay cells, on estimated
wires. Read before parasitics were estimated, the register chosen as the
mean arrival differed from the one a fresh session chose, and hold repair
left 288 input-port misses at SS that the stage's own report then showed.

::

   Figure, estimated wires        run 07            run 08
   setup slack, SS                -81.3 ps          +118.1 ps
   hold slack, SS                 -106.0 ps         +24.1 ps
   hold slack, FF                 -85.6 ps, 1,582   +14.4 ps, 0
   register arrival spread, SS    121.2 ps          184.2 ps
   hold cells                     none              1,524 HB

The spread grew by the delay cells on shard 4's slice gate, whose
registers are not on port paths.

Global route
============

Two region derates of M2 and M3 over the hub's centre tier were tried, to
move the hub's wires off the layers where run 07's detailed route failed.
Neither converged: at 0.50 and 0.40 global route had 927 gcells over
after 15 rounds, and at 0.35 and 0.30 it had 249 after 25, then started a
second set of 30 rounds with the clock net's non-default rule dropped.
Each round took two to three minutes, and both were stopped. With the
platform's 0.25 on every layer, 20 rounds with congestion allowed reached
no overflow in 740 s.

::

   Layer   Demand     Usage
   M2      590,395    29.2%
   M3      585,879    22.3%
   M4      566,565    28.4%
   M5      251,010    12.9%
   M6      248,232    18.4%
   M7       42,395     3.1%

Detailed route
==============

Detailed route started on those guides at 18:53 on 8 threads. Its first
pass took 36 minutes and left 30,293 violations, as in run 07 (31,977),
two thirds of them on M2 in the hub, and its second pass took 48 minutes
and brought them to 7,232.

::

   Viol/Layer        M2     V2     M3     V3     M4     V4     M5    M6
   after pass 0
   EOL             2346      0    345      0    231      0     46     6
   Metal spacing    875      0    809      0    979      0    206    81
   Short           3244    108    843     19    943     34    152    97
   eolKeepOut     10968      0   1175      0   1037      0    153     5
   CutSpcTbl          0      0      0    412      0    363      0     0
   after pass 1
   EOL              745      0    129      0     55      0      4     2
   Metal spacing    236      0    340      0    161      0     13    26
   Short            579     15    309      2    116      0      3    11
   eolKeepOut      3060      0    429      0    264      0     18     3
   CutSpcTbl          0      0      0    100      0     41      0     0

   Wire length after pass 0: 1,312,200 um

Run 07 was stopped a tenth of the way through its second pass; this one
shows the router converging, though slowly.
