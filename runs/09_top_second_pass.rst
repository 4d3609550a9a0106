==========================================
Run 09: Top Second Pass, Grid and Repairs
==========================================

The top was rebuilt from its netlist database onwards (make views-top, 8
threads, detailed route on 12) with the RTL of commit 1df59ac, the
synthesized netlist of run 07 and the flow of commit cc145bb. The shard was
not rebuilt; the top reads its routed views of run 06 from the netlist
database on.

Changes
=======

Each change answers a miss of run 08's sign-off run.

::

   Change                                           Run 08 miss
   M5-M8 stacks: 78 nm cut pitch, at most 6 rows    V6.S.1-2-3 32,443, M6.W.2 490
   Shard stacks: 114 nm cut pitch, 4 columns        V8.S.1-2 56,652, M7.W.2 343
   Shard grid halo 0.9 um (was 1.08)                VSS 67 mV at the hub's top row
   Routed shard LEF from the netlist database on    macros, SLVTN and SLVTP obstructions
   Slice-gate delay cells removed                   port skew 147 ps at shard 4
   Clock wires over 60 um buffered after the tree   clock slew 160 ps at TT on 33 pins
   Repair at global route                           684 slew pins, setup -232.0 ps
   Chain 36's scan ports on reg_clk                 crossings, output hold at scan_out[36]
   Shift SDC: resets and cross-clock hold as func   shift hold -657.7 ps, removal -94.1 ps
   Bench: assertions off for the first 20 cycles    gatesim from three of four starts

The grid's rows and columns were chosen on the tap-cell database before
the run. The M6 pad of a hub stack is 0.444 um tall and the M7 pad of a
shard stack 0.630 um wide, both under the 0.640 um maximum, and the V6 and
V8 cuts stand 46 nm and 74 nm apart. The rail on the rows' edge under each
shard (VSS at y = 100.98 um under shard 1) had no via in run 08, because
it lay on the halo's edge, and its row drew its current from the
channels. With the halo at 0.9 um the straps reach 101.003 um.

A static drop of the grid alone, with 30 mW in each shard and no other
load, was read on the tap-cell database for three grids, in a scratch
session with sign-off's layer resistances. It shows what the via changes
cost and what a denser mesh would give; the mesh was not changed in this
run.

::

   Grid                                         Worst VDD drop
   run 08 (via arrays breaking V6 and V8)       35.8 mV
   run 09 (rows and columns limited)            38.3 mV
   run 09 with M8 and M9 at a 7.9 um pitch      31.8 mV

Clock tree
==========

Without the delay cells the slice gates of shards 4 and 0 miss setup at
their enables after the tree, by 20.9 and 6.4 ps at SS on estimated wires.
The enable carries the shard's rsp_valid, which leaves the shard 580 ps
after its clock pin, across the hub to the gate, which is clocked 250 ps
ahead of the registers by the depth of its branch. The clock wire repair
placed 85 buffers on 49 nets, and hold repair 1,725 HB cells.

::

   Figure, estimated wires          run 08          run 09
   setup slack, SS                  +118.1 ps       -20.9 ps, 2
   hold slack, SS                   +24.1 ps        +34.1 ps
   hold slack, FF                   +14.4 ps        +9.6 ps
   register arrival mean, SS        n/r             784.2 ps
   register arrival spread, SS      184.2 ps        164.7 ps
   reg_clk arrival spread, SS       n/r             60.5 ps

Global route
============

Global route reached no overflow in 398 s with the platform's adjustments.
Repair on its parasitics then found 450 slew and 3 capacitance violations
and inserted 689 buffers on 440 nets (394 s), and repaired setup and hold
together in 241 s with 14 buffers, 115 resized cells and 263 hold
buffers. Setup stayed short at
three clock-gate enables, worst -53.8 ps at shard 4's slice gate. The
stage took 20 minutes.

::

   Layer   Demand     Usage
   M2      576,416    28.5%
   M3      583,516    22.2%
   M4      549,112    27.5%
   M5      254,971    13.1%
   M6      282,386    20.8%
   M7       46,777     3.4%

Detailed route
==============

Detailed route on 12 threads converged to no violation in 1 hour 36
minutes, against 2 hours 9 minutes on 8 threads in run 08.

::

   Pass   Violations   Minutes
   0          29,279      25
   1           6,989      35
   2           5,675      22
   3             285      11
   4 to end   32 to 0      3

   Wire length: M2 314,455 um, M3 345,073 um, M4 327,213 um,
                M5 140,557 um, M6 160,745 um, M7 28,523 um

Final stage
===========

On extracted wires the setup misses shrank from 95 endpoints to 13 and the
slew violations from 684 to 118. Hold at FF got worse.

::

   Corner   Check      run 08 WNS   run 09 WNS    TNS ps   Failing
   slow     max        -232.0       -124.2        -298.5        13
   slow     min         +11.5        +11.4           0.0         0
   fast     max        +464.3       +291.9           0.0         0
   fast     min          -6.1        -38.4        -528.0        47

   Corner   Clock pins          Min ps   Mean ps    Max ps Spread ps
   slow     registers 7917       680.6     736.5     874.6     194.0
   slow     shard pins 8         459.3     515.3     662.9     203.6
   fast     registers 7917       427.4     466.6     558.4     130.9

The setup misses are clock-gate enables. The worst is shard 4's slice
gate, whose enable carries the shard's rsp_valid and which the removed
delay cells had covered (-124.2 ps). Then come the slice and pin gates of
shards 7, 5 and 3 from force_clocks (-73.4 ps and less), whose long wires
the repair at global route shortened.

The hold misses all end at shard 0's inputs. The tree hangs the pin gates
of shards 0 and 4 on one leaf in the west channel, and shard 4's gate
stands between the two shards, so shard 0's clock runs from (63.9, 221.7)
straight down over shard 0 to its gate at (63.4, 100.2). That is one
121 um wire on the layers over the shard, with a BUFx4f at each end, and
it takes 110 ps at FF, which the estimates of global route did not show.
Read in a scratch session on the flow's SPEF, shard 0's clock pin arrives
at 703 ps at SS (late arrival), where the other shards' pins lie between
488 and 566 ps. Its inputs (scan inputs, the register bus, the reset and
the request channel) miss hold by up to 38.4 ps.

The routed top, as the final stage's routing picture
(runs/pictures/top_routed.png, 12 colours), looks as in run 08.

Sign-off
========

The views were written one corner a session (make views-top), and
signoff ran on the routed top with --record (8 jobs). The make target was
not used for it: report_corners.tcl, which also feeds the shard's tree
stage, had changed, so make signoff-top began to rebuild the shard from
its tree. That was stopped before it wrote a database. After the sign-off run
the shard's stages from the tree on were run again (make views-shard):
its LEF, its three Liberty views and its final netlist came out byte for
byte the same, and its GDS the same size with a new timestamp.

The shift SDC was corrected during the run, after slack showed 3.55 ns of
recovery at the core reset synchronizer in shift mode: the resets had
kept the shift ports' 4 ns input delay under the new 1.25 ns bound. The
timing constraint checks were then run again on their own
(build/signoff/recheck).

The run took 74 minutes, 73 of them in drc, which shared the machine
with a CI run for part of that time. It ended SIGNOFF FAIL on
five checks. Four of them failed only on pending rows that nothing failed
under any more (gatesim, macros, drc and record); those rows are removed.
The fifth, exceptions, read the shift SDC while it was being corrected.
The recheck of slack, sdc, constrained, exceptions, clocks and electrical
on the corrected SDC is in the Recheck column.

::

   Check        Run 08   Run 09   Recheck   Figure, run 09
   lock         pass     pass
   rebuilt      pass     pass               bump sources equal the floorplan's
   structure    pass     pass
   placement    pass     pass
   design       pass     pass
   grid         pass     pass
   crossings    fail     pass               296 crossings, every one listed
   equiv        pass     pass
   rtl          pass     pass
   bench        pass     pass
   coverage     pass     pass
   mutants      pass     pass
   gatesim      fail     pass               both netlists from all four starts
   macros       fail     pass               routed shard LEF in the database
   routing      pass     pass
   power        pass     pass               192.6 mW
   lvs          pass     pass
   drc          fail     pass               490 of 2,450 windows; 123,238 markers
                                            in 19 rules that stock blocks break too
   corners      pass     pass
   parasitics   pass     pass
   goals        pass     pass
   size         fail     open               30,040 synthesized cells against 30,000
   slack        fail     open     open      setup -124.2 ps at SS (13), hold -38.2 ps
                                            at FF (47), both modes
   clocks       fail     open     open      port skew met; clock slew 140.2 ps at TT
                                            on 11 pins against 60
   electrical   fail     open     open      117 slew pins at SS, worst 0.632 ns at a
                                            clock gate's SE pin
   ir           fail     open               VDD 6.74% (47.2 mV), VSS 4.43% (31 mV)
                                            against 1.6%
   levels       open     open               the shard's run is open on rtl
   record       fail     written            23 figures; slack's renewed by the recheck
   sdc          pass     pass     pass
   constrained  pass     pass     pass
   exceptions   pass     fail     pass

In run 08 slack also failed in shift mode (hold -657.7 ps between the
clocks, removal -94.1 ps, output hold -389.0 ps at scan_out[36]); none of
those remain. The grid's DRC markers of run 08 (V6 and V8 spacing, M6 and
M7 width) are gone.

Own checks
==========

Every own check ran on the top's final netlist and database. Power ratio
now builds with Verilator's gate optimisation off, flat timing keeps the
session's SPEF divider, and both ran on the top for the first time.

::

   Check         Result   Figure
   scan shift    pass     37 chains, 44,770 bits compared, none wrong
   design share  pass     top 1.8% SLVT, 48.2% utilization; shard 0.7% SLVT
   power ratio   pass     idle 4.8%, quarter 33.9% of 62.7 mW full load
   flat timing   fail     setup -113.5 ps at SS (13), hold -36.4 ps at FF (309)
   IR drop       fail     top VDD 9.54%, VSS 3.84% at 1.25 times full load;
                          shard 0.26% and 0.32%

The fault targets of flat timing, power ratio and IR drop were run again
after their scripts changed, and each damaged input failed its check
(flat timing 4 of 4, power ratio 4 of 4, IR drop 4 of 4).

Flat timing finds the same 13 setup misses as the top's sign-off run
(-113.5 ps against -124.2 ps), and at FF 309 hold misses, every one into
shard 0, where sign-off, with the shard's Liberty view, counts 47. The
worst is the shard's reset pin (-36.4 ps).

IR drop's worst VDD point is the channel row between shards 1 and 2,
where sign-off also reads its worst VDD drop. With the halo at 0.9 um on
every side, a VDD strap moved to the channel's edge, so the channel rows'
VDD rails are fed from one end. Commit 21e11b2 keeps 1.08 um beside the
shards and 0.9 um below and above them; on the tap-cell database it puts
both nets' straps back in the channel's middle. It has not been rebuilt.

Next
====

- Shard 0's clock: a feed to its pin gate that stays off the shard
  (an obstruction-aware tree, or the pin gates on a trunk of their own),
  and balance of the shard pins against the top's registers on routed
  wires.
- The slice-gate enables: register the shard's rsp_valid and busy before
  the gate, or move the gate's cone, since repair alone leaves 124 ps.
- force_clocks: one copy for each column of shards.
- The test_mode net to the clock gates' SE pins (worst slew 0.63 ns at
  SS), which the flow's repair does not see with test_mode held at 0.
- The grid: the halo of commit 21e11b2, then a denser M8/M9 mesh.
