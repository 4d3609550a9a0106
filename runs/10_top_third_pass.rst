===========================================
Run 10: Top Third Pass, Clock-Gate Enables
===========================================

The top was rebuilt from synthesis to GDS (make views-top, 8 threads,
detailed route on 12) with the RTL of commit 698a560 and the flow of
commit f7ab6b6. The shard was not rebuilt; the top reads its routed views
of run 06 from the netlist database on.

Changes
=======

Each change answers a miss of run 09.

::

   Change                                           Run 09 miss
   hold_open register per shard for force_clocks    setup -73.4 ps at the gates of
   and the release window                           shards 7, 5 and 3
   Slice gate without the shard's rsp_valid         setup -124.2 ps at shard 4's
                                                    slice gate
   Repairs after the tree on the flow's SDC         117 slew pins, worst 0.632 ns
   (test ports free, untimed)                       at the gates' SE pins
   Pin-gate clusters at most 50 um across           shard 0's pin 137 ps late,
                                                    hold -38.4 ps at FF
   Grid halo 1.08 um beside, 0.9 um below/above     VDD 6.74% in the channel rows
                                                    between shards 1 and 2

The slice gate's enable no longer carries rsp_valid. The shard's
registered busy is high in every cycle in which rsp_valid is (rsp_valid
follows a queue entry, which keeps output_active or the pipeline's active
term high the cycle before), and busy reaches the slice gate through the
pin gate's enable. The top asserts this (rsp_covered). The testbench
passed with the assertion, and with the assertion's
consequent forced false in a scratch copy it failed at the first
response (test=locks), so the assertion is seen to fire.

The flow's SDC leaves scan_en and test_mode free. Read after the tree,
it exposed the scan_en tree to 8,000 flops, which reads -2.2 ns against
the 1.25 ns clock on run 09's routed top, so the repairs after the tree
take both ports as false paths. Their nets stay in the slew and
capacitance repair, and hold on the scan paths is still repaired.

Clock tree trials
=================

Four changes to the pin gates' feed were tried on run 09's placed
database before the run, with the tree step alone (scratch runs, 2 to 4
threads). Shard pin arrivals are at SS on estimated wires, in ps.

::

   Trial                                        After tree    After repair
   stock clustering (run 09)                    467 to 522    521 to 652
   shard 0's gate moved to another feed         142, or 764
                                                to 930 (shard 0)
   pin gates kept out of the wire repair        467 to 522    CLK slew up to
                                                              146 ps at SS
   clusters at most 50 um across                517 to 538    572 to 669
   50 um clusters, buffers every 60 um          480 to 514    556 to 643

Moving shard 0's pin gate to the nearest buffers of the ungated tree
that reach it without crossing a shard gave either the trunk (142 ps,
360 ps early) or the register tree (764 ps and later); none came near
the other pins. Keeping the pin gates out of the long-wire repair left
their CLK pins at up to 146 ps of slew. The 50 um clusters were taken
into the run. The long-wire repair after the tree still spreads the pins,
since it adds buffers to the long branches after they were balanced.

Hold repair on the routed database
==================================

A hold round on run 09's routed database was tried in a scratch copy:
extraction, repair_timing -hold at both corners, legalization of the new
cells with every other cell locked, and a detailed route of the touched
nets. The repair met the 15 ps margin with 82 hold buffers (150 new
cells, moved at most 3.3 um), but the detailed router, started on the
routed database in a new session, routed the whole top again: 131,425
violations at 10% of its first pass, with and without an incremental
global route. A full route takes about 1.5 hours here, so the round was
not put into the flow.

Flow
====

The whole top took 2 hours 33 minutes, 94 minutes of it in detailed
route. The stage times and the main figures of each stage follow.

::

   Stage            Minutes   Figures
   synthesis           1.2    34,298 cells, 8,016 flops
   placement          12.4    with the floorplan and the repairs
   scan stitch         4.9    37 chains
   clock tree          7.3    setup +17.5 ps SS, hold +5.0 ps FF (estimated)
   global route       19.2    no overflow; 661 slew buffers, 92 hold buffers
   detailed route     93.7    27,651 > 6,250 > 4,866 > 132 > 8 > 0 violations
   final              10.7    extracted timing, GDS
   views               2.8    LEF and three Liberty views

After the tree the slice-gate enables no longer miss: setup is +17.5 ps
at SS on estimated wires (run 09: -20.9 ps). Shard pins arrive between
537 and 695 ps at SS, so the long-wire repair after the tree still spreads
them. At global route, before its repair, the worst setup path was the
request crossbar's load gate of shard 3 (-205.2 ps); the repair reached
+20.2 ps setup and +15.0 ps hold with 17 buffers, 75 resized cells and
92 hold buffers.

Detailed route used 1,331,596 um of wire (M2 319,779, M3 354,793, M4
335,276, M5 134,359, M6 161,969 and M7 25,417 um).

Final stage
===========

On extracted wires the setup misses are now ordinary logic paths, and
hold at FF misses by a few picoseconds.

::

   Corner   Check      run 09 WNS   run 10 WNS   TNS ps    Failing
   slow     max        -124.2       -44.3        -408.9         16
   slow     min         +11.4        +1.6           0.0          0
   fast     max        +291.9       +280.6          0.0          0
   fast     min         -38.4        -3.9         -13.6          5

   Corner   Clock pins          Min ps   Mean ps    Max ps  Spread ps
   slow     registers 7925       719.2     792.4     887.2      168.0
   slow     shard pins 8         511.5     552.8     631.6      120.0
   fast     registers 7925       448.5     494.8     569.9      121.4

   Slew violations 87 (run 09: 118), capacitance violations 0

The worst setup path (-44.3 ps) runs from a head register of pipeline
2's class 1 ingress queue through the request crossbar's arbitration to
pipeline 6's class 0 queue head (head_target), about 1.1 ns of logic with
long wires in the crossbar. Global route estimated it with 20 ps to spare.
The hold misses start at pipeline 0's queue entries and end at an SI pin
of pipeline 1's queue head and at crossbar output registers of shards 4
and 6 (-3.9 ps and less).

The routed top, as the final stage's routing picture reduced to 12
colours, is runs/pictures/top_routed.png.

Grid study
==========

The top's grid was studied on copies of this run's tree database, with
OpenROAD's analyze_power_grid, sign-off's layer resistances, the bump
points of the floorplan and 1.25 times run 09's sign-off power (240.7 mW:
each top cell at its sign-off figure, 27.9 mW on each shard). Each shard's
current enters at one node, which overstates the drop at and around the
shards. The figures are estimates of that model, in mV at 1.25 times full
load, and the share limit there is 14.0 mV (2.0%).

::

   Grid                               VDD cell   VSS cell   VDD shard   VSS shard
   current (12.5 um M8 and M9)        27.1       33.9       36.2        38.7
   M8 at 12.933 um                    27.1       31.7       36.0        35.4
   M8 at 8.083 um, M9 at 7.9 um       24.9       28.7       32.9        31.7

   Top cells alone, current grid      12.8        9.6
   Top cells alone, 8 um grid          7.2        7.7

The worst VSS point of the current grid is u_shard3, as in sign-off, and
the channel rows between shards 1 and 2 no longer stand out with the new
halo. The 8 um grid puts a VSS and a VDD strap in both channels between
the shard rows (its M8 pitch is a sixteenth of the shard rows' 129.33 um
pitch), which pdngen otherwise fills with repair straps. Those repairs
failed with PDN-0179 in many standalone sessions on the unchanged grid,
while the flow's own runs passed, so the current grid's build is fragile.
The remaining drop lies in the narrow strips between the shards and the
core's edge (left, at the L's notch and right), which no full M8 strap
crosses. The grid was not changed in this run. The 8 um grid differs from
flow/hubnerite_dir/pdn.tcl in its two mesh lines, and moves the bump
points by up to 3.9 um onto the new M9 straps:

::

   add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.35 -pitch 8.083 -offset 4.156
   add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.35 -pitch 7.9   -offset 7.0

Function checks
===============

The bench, coverage and mutants were run on the new RTL before the
layout (signoff --only, build/signoff/function_s10). The bench passed,
coverage is 99.6% of lines and 99.3% of branches, and the
mutants check passed at 26 of 30 (bar 26) and 16 of 20 (bar 14), one
fewer in each draw than in run 09. The two new survivors are in the
changed lines.

::

   Mutant   Draw      Change                                      Effect
   20       all       buffer_not_empty inverted in shard 0's      slice clock only
                      slice request
   24       all       shard 3's busy stuck at 1 in its pin        pin clock only
                      enable
   28       all       a wait-queue slot address bit inverted      as in run 09
   29       all       retry_set[1] stuck at 1                     as in run 09
   93       control   !class1_ready stuck at 0 in take_retry      as in run 09
   99       control   force_clocks stuck at 0 in shard 1's        pin and slice clocks
                      hold_open                                   only
   105      control   waiting[11] stuck at 0 in link_waiting      as in run 09
   109      control   the victim term of class0_victim stuck at 0 as in run 09

Mutants 20, 24 and 99 change only when a clock gate is open. While the
response buffer holds an entry, the shard's response credit is out, so its
busy already keeps the slice gate open, and force_clocks only keeps idle
clocks running. No port shows either, so no bench test was written for
them. The five survivors in the shard's logic stand from run 09 without
a better test yet.

Synthesized size
================

The synthesized top has 30,538 cells, buffers and ties aside, against
30,000 (run 07: 30,040). Almost all of the growth is in the request
crossbar (491 cells), whose RTL did not change: its multiplexers mapped to
AO22 and AND2 cells where run 07 had AO222 and AO221 cells. Trial
syntheses with either of this run's two RTL changes alone gave 30,257 and
30,285 cells, so the crossbar's mapping moves by about 250 cells with
edits elsewhere in the RTL, and the count alone does not judge an RTL
change. The floorplan generator sizes the die from the synthesized area,
so the die grew by 0.54 um in height, to 492.48 x 487.62 um (240,143 um2
for the bounding box, against 239,877 um2 before).

Own checks
==========

Every own check ran on the top's final netlist and database. The
scripts did not change in this run, so their fault targets were not run
again.

::

   Check         Result   Figure
   scan shift    pass     37 chains, 44,836 bits compared, none wrong
   design share  pass     top 1.9% SLVT, 48.2% utilization; shard 0.7% SLVT
   power ratio   pass     idle 5.2%, quarter 34.1% of 62.7 mW full load
   flat timing   fail     setup -44.3 ps at SS (16), hold -3.9 ps at FF (5)
   IR drop       fail     top VDD 3.37%, VSS 3.86% at 1.25 times full load
                          against 2.0%; shard 0.26% and 0.32%

Flat timing now finds exactly the misses of the top's sign-off run. No
path that crosses into a shard misses hold any more (run 09: 309 such
endpoints into shard 0), and the shard pins arrive between 569 and 689
ps at SS.

Sign-off
========

The views were written one corner a session (make views-top), and
signoff ran on the routed top with --record (8 jobs, 69 minutes, 68 of
them in drc). The run ended SIGNOFF OPEN: 24 checks pass, and size, ir,
slack, clocks, electrical and levels are open, each on its pending row.

::

   Check        Run 09   Run 10   Figure, run 10
   lock         pass     pass
   rebuilt      pass     pass     bump sources equal the floorplan's
   structure    pass     pass
   placement    pass     pass
   design       pass     pass
   grid         pass     pass
   crossings    pass     pass
   equiv        pass     pass
   rtl          pass     pass
   bench        pass     pass
   coverage     pass     pass     99.6% lines, 99.3% branches
   mutants      pass     pass     26 of 30, 16 of 20
   gatesim      pass     pass
   macros       pass     pass
   routing      pass     pass
   power        pass     pass     see below
   lvs          pass     pass
   drc          pass     pass     490 of 2,450 windows; 120,258 markers in
                                  20 rules that stock blocks break too
   corners      pass     pass
   parasitics   pass     pass
   goals        pass     pass
   sdc          pass     pass
   constrained  pass     pass
   exceptions   pass     pass
   size         open     open     30,538 synthesized cells against 30,000
   slack        open     open     setup -44.3 ps at SS (16), hold -3.9 ps
                                  at FF (5) and -3.1 ps at TT (2), both modes
   clocks       open     open     port skew 73.2 ps at SS on one port
                                  register against 62.5; clock slew 69.7 ps
                                  at TT on 15 pins against 60
   electrical   open     open     87 slew pins at SS, worst 0.426 ns at a
                                  long-wire buffer; 1 capacitance pin
   ir           open     open     see below
   levels       open     open     the shard's own run had not judged its
                                  current GDS

The run counted no power in the shards. A hardened block counts with its
own sign-off run's power, and only while that run has judged the block's
current GDS. The shard's GDS was written again in run 09, with a new
header timestamp and no other change, after its last whole run (run 06),
so this run's power (14.2 mW, the top's cells alone) and its drop (VDD
1.69%, VSS within the 1.6% share) leave out the shards, and runs/
signoff.csv holds that power figure. The shard's whole run and the top's
power, ir and levels checks were then run again (below).

Next
====

- Estimates against extraction: global route read the crossbar paths at
  +20 ps and extraction at -44.3 ps, and 87 long-wire buffers see more
  slew than estimated. Either larger margins for the repair at global
  route, or a repair on extracted wires whose detailed route keeps the
  routed nets (a new session's router rerouted them all).
- The shard pins: the long-wire repair after the tree still spreads them
  by 120 ps at SS. Balance them after that repair, against the registers'
  mean less the shard's own insertion delay.
- The grid: the 8 um M8 and M9 mesh of the grid study, and a feed for the
  strips between the shards and the core's edge, which may widen them.
- Size: the request crossbar's mapping, by synthesis settings for that
  module.
- The outline: the floorplan derives it from the synthesized area, so it
  moves with synthesis. It should be fixed before RTL freeze.

The shard's whole run on its current GDS (same command, --record) ended
SIGNOFF OPEN as in run 06: 26 checks pass, and rtl is open on the same
967 registers and 336 SRAM inputs, with one output (rsp_data[62])
differing as well. The top's power, ir and levels checks were then run
again (--only, build/signoff/power_ir_s10).

::

   Figure                  Whole run   Recheck
   power                   14.2 mW     192.6 mW, each shard 22.3 mW
   VDD drop, worst         1.69%       4.13%, 28.9 mV at u_shard6
   VSS drop, worst         within      4.42%, 30.9 mV at u_shard3
   levels                  open        open (the shard's run is OPEN)

Against run 09 (VDD 6.74% in the channel rows between shards 1 and 2, VSS
4.43% at u_shard3) the halo took away the channel's drop. What remains is
the drop to the shards' centres, where each shard's current is put at
one node, and it matches the grid study's model at full load (29.0 and
31.0 mV). The grid study's 8 um mesh would give about 26 and 25 mV there,
still above the 11.2 mV share. runs/signoff.csv keeps the whole run's
figures, with the power of the top's cells alone.
