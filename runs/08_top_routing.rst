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

The scan shift script (scripts/scan_shift.py) was run on a netlist written
from the tree stage's database, with the shard's final netlist in each
shard: all 37 chains shifted, 44,770 bits compared and none wrong.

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

Run 07 was stopped a tenth of the way through its second pass. This
time the router was left to run, and it converged in eight passes and
2 hours 9 minutes.

::

   Pass   Violations   Minutes
   0          30,293      36.2
   1           7,232      48.1
   2           5,746      27.3
   3             240      13.5
   4              14       2.3
   5 to 7      11, 11, 0   2.0

   Wire length: M2 320,233 um, M3 345,457 um, M4 337,342 um,
                M5 142,366 um, M6 143,210 um, M7 24,332 um

M7, the only layer over the shards, still carries 2% of the wire.

Final stage
===========

The final stage (fill, the stock report, the GDS with the shards' GDS
merged, and the project's timing report on extracted wires) took 564 s.
It is the first top GDS. On extracted wires the top misses setup at SS and
hold at FF, and has slew violations that the estimated wires of the tree
stage did not show.

::

   Corner   Check      WNS ps       TNS ps    Failing
   slow     max        -232.0     -3205.8         95
   slow     min         +11.5          0.0          0
   fast     max        +464.3          0.0          0
   fast     min          -6.1         -8.1          2

   Corner   Clock pins          Min ps   Mean ps    Max ps Spread ps
   slow     registers 7917       628.0     704.9     855.9     227.9
   fast     registers 7917       412.2     457.0     546.8     134.6

   Slew violations 684, capacitance violations 1

The summary line of the report gives the first path group's slack; the
worst setup path is in its path file. The worst four end at clock-gate
enables (the slice gates of shards 7 and 5 and the pin gates of shards 7
and 3), all from the force_clocks register, whose wire across the hub now
takes 252 ps in one segment on extracted wires. The next ends at an
ingress credit counter, and the two hold misses start at the reset root
and at an ingress queue entry.

::

   Start                                   End                                          Slack ps
   u_control_registers/force_clocks        u_clock_control.g_shard[7].u_gate.gate        -232.0
   u_control_registers/force_clocks        u_clock_control.g_shard[5].u_gate.gate        -202.1
   u_control_registers/force_clocks        u_clock_control.g_shard[7].u_pin_gate.gate    -182.2
   u_control_registers/force_clocks        u_clock_control.g_shard[3].u_pin_gate.gate    -127.3
   g_pipeline[4]...u_queue/head_target[1]  g_pipeline[6].u_ingress.credits_owed[1]      -112.3

The routed top, as the final stage's routing picture
(runs/pictures/top_routed.png, from the stock report's image, reduced
to 12 colours): the hub's buses climb the channels between the shard
columns and cross the channels between the rows, and M7 over the shards
carries little.

Views and sign-off
==================

The routed top's LEF and its slow, typical and fast Liberty were written
one corner a session (make views-top), and the first whole sign-off run of
the top followed (make signoff-top, 8 jobs). The scan shift script passed
on the top's final netlist, with the shard's final netlist in each shard
(37 chains, 44,770 bits, none wrong), and the design-share script passed
on both levels.

The run took 80 minutes, 73 of them in drc, and ended SIGNOFF FAIL: 20
checks pass, ten fail, and levels is open on the shard's own open run.

::

   Check        Result   Figure
   lock         pass
   rebuilt      pass     bump sources equal the floorplan's
   structure    pass
   placement    pass
   design       pass
   grid         pass
   equiv        pass
   parasitics   pass
   corners      pass
   coverage     pass
   bench        pass
   mutants      pass
   lvs          pass
   power        pass     192.3 mW, each shard with its own run's 22.3 mW
   constrained  pass
   exceptions   pass
   sdc          pass
   rtl          pass     final netlist matches the RTL, scan_en = 0
   routing      pass
   goals        pass
   size         fail     30,040 own cells against 30,000
   crossings    fail     reg_clk chain now ends on request_addr[7]
   macros       fail     shard LEF: SLVTN and SLVTP obstructions differ
   electrical   fail     684 slew pins at SS (worst 1.165 ns), 1 capacitance
   slack        fail     setup -232.0 ps at SS (95 endpoints), hold -6.1 ps
                         at FF (2); shift mode: hold -657.7 ps at SS on 50
                         reg_clk to core_clk paths, removal -94.1 ps on the
                         core reset synchronizer, output hold -389.0 ps at
                         scan_out[36]
   clocks       fail     port skew 147.0 ps at SS (limit 62.5) at shard 4's
                         response buffer, behind the slice-gate delay cells;
                         clock slew 160 ps at TT on 33 pins (limit 60)
   gatesim      fail     every run fails from three of the four starts
                         (seed2, seed3, all ones on the synthesized top,
                         seed1, seed3, all ones on the final one): a
                         shard's credit_limit assertion fires
   ir           fail     VDD 3.81% and VSS 9.58% (top share 1.6%), worst
                         VSS at (196.7, 101.0) in the hub
   drc          fail     V6.S.1-2-3 32,443 and V8.S.1-2 56,652 in the
                         grid's via arrays, M6.W.2 490 and M7.W.2 343, on
                         490 of 2,450 windows
   record       error    no row for the top in runs/signoff.csv
   levels       open     the shard's run is open

The flat timing script (make flat-timing) read sign-off's exports of
both levels and failed: the top keeps its hierarchy, and the flat session
did not find the nets that the top's SPEF names inside it (such as
u_control_registers/_0642_), so 4,918 drivers were partly annotated and,
at FF, 33,179 not at all. As read, setup was -202.4 ps at SS on the same
clock-gate enables, and hold -60.9 ps at SS and -67.8 ps at FF, the worst
from shard 1's csr_rdata into the top's access_rdata, a path that the
shard's Liberty view does not show to the top. The power ratio script
did not run on the top: Verilator 5.046 stopped with an internal error
(V3Localize) building the bench with the top's final netlist, and again
with that pass turned off.

The size figure counts the 1,524 HB hold cells as logic. The port skew
comes from the delay cells that this run put on shard 4's slice gates, so
that fix does not stand. The shift-mode misses are paths that the flow
never timed, since its repair reads the functional SDC alone. The VSS drop
in the hub is two and a half times the VDD drop, which points at the
ground's vias or straps there rather than at the load.

Next
====

Repair on global-route parasitics, which this run left out (global
route's own repair, or a repair stage between global and detailed route),
should see the long wires that placement estimates missed; the shift
mode's SDC has to join the repair; an ECO on the
routed database failed in trial (RSZ-0074 in setup repair, and a detailed
route of 300,000 violations after a hold repair on the routed shard). The
force_clocks register drives every clock gate's enable and wants a copy
per shard column, and the slice gates' enables need a fix that keeps
their registers at the mean arrival. The gate-level failure from random
starts, the hub's ground drop and the shard LEF of the top's floorplan
come next.
