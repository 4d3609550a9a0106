=======================================================
Run 11: Both Levels from a Clean Checkout, make signoff
=======================================================

Both levels were built from an empty build folder and judged by one
make signoff (commit d6d2125: RTL of commit 698a560, unchanged since run
10, flow of commit bd1fb6d, bench of commit 41e10e0). make signoff ran
the shard's stages alone, then the shard's sign-off beside the top's
build, and then the top's sign-off beside the project's own checks. An
earlier attempt of the same run reached the top's final stage and was
cut off when its machine stopped. Every stage that both attempts
finished gave the same figures. The stage times below are this
attempt's.

Changes
=======

Each change answers a miss or a hazard of run 10.

::

   Change                                         Run 10 miss or hazard
   Repair at global route to 70 ps setup,         setup -44.3 ps at SS, hold -3.9 ps
   15 ps hold, 25% slew and 20% capacitance       at FF, 87 slew pins at SS
   margins
   Outline fixed at 492.48 x 487.62 um            die moved with the synthesized area
   8 um M8 and M9 mesh                            PDN-0179 in this run's floorplan;
                                                  drop 4.13% VDD, 4.42% VSS
   Pin-gate clustering in CTS_ARGS                set in a hook, out of the stage keys
   Bench: four tests for surviving mutants        survivors 29, 93, 105, 109

The shard was rebuilt from the same inputs as in run 06 and came out
with the same figures (setup +14.4 ps at SS, hold +13.0 ps at FF, 27,804
synthesized cells). The top's synthesis again gave 34,298 cells, so the
floorplan needed exactly the fixed height.

The floorplan first stopped in pdngen with PDN-0179: it could not repair
the M5 channel between the shard rows from y = 349.3 to 360.3 um, which it
had repaired in run 10's flow. The failure repeated in three standalone
sessions on the same tap-cell database. The 8 um mesh of run 10's grid
study places a VDD and a VSS strap in each channel between the shard rows
(its M8 pitch is a sixteenth of the rows' 129.33 um pitch), so pdngen
repairs nothing, and it built at once. The bump feed points follow the new
M9 straps: 198 VDD and 219 VSS points under the 16 um pads, against 99 and
96.

The false paths from scan_en and test_mode stay in post_cts.tcl. Written
into flow.sdc, they would leave the flops' SE pins without a timed path,
and OpenSTA's check_setup then lists them as unconstrained endpoints (seen
on a two-flop netlist), which fails the stage checks that read flow.sdc.
Placement does not chase the scan_en paths either, since both of its
repair hooks hold scan_en and test_mode at 0 by case analysis.

Repair at global route
======================

The first attempt at wider margins (70 ps setup, 30 ps hold, 35% slew,
25% capacitance) spent 32 minutes in design repair and then reached
+69.0 ps of setup on the global route's estimate in 7 minutes, but hold
repair found 7,689 endpoints under its 30 ps margin, mostly scan paths
whose hold slack at FF lies between 15 and 30 ps. It had inserted over
2,000 hold buffers after 40 minutes, about 40 a minute, and was stopped.
The stage then ran with 70 ps setup, the stages' 15 ps hold, 25% slew
and 20% capacitance margins.

::

   Repair at global route      Run 10          Run 11
   setup margin, reached       20 ps, +20.2    70 ps, +46.2 (42 endpoints under)
   hold margin, reached        15 ps, +15.0    15 ps, +15.0
   slew and capacitance        15%, 15%        25%, 20%
   design repair               661 buffers     1,439 buffers in 846 nets, 164 resized
   timing repair               17 buffers,     18 buffers, 214 resized,
                               75 resized,     116 hold buffers
                               92 hold buffers
   stage time                  19.2 min        30.2 min

Flow
====

The shard took 57 minutes on 8 threads and its sign-off 41 minutes beside
the top's first stages. The top's stages and their main figures follow
(8 threads, detailed route on 12), 3 hours 12 minutes in all.

::

   Stage            Minutes   Figures
   synthesis           1.5    34,298 cells, 8,016 flops (as run 10)
   placement          12.6    45,880 cells; setup +37.6 ps at SS (estimated)
   scan stitch         5.1    37 chains
   clock tree          7.1    setup +20.2 ps SS, hold +13.5 ps FF (estimated)
   global route       30.2    no overflow; setup +46.2 ps, hold +15.0 ps
   detailed route    113.6    28,380 > 6,437 > 4,950 > 195 > 1 > 0 violations
   final              15.8    extracted timing, GDS, picture
   views               3.7    LEF, and Liberty one corner a session

Detailed route used M2 317,710, M3 352,103, M4 338,170, M5 137,408, M6
161,133 and M7 26,570 um of wire. Shard pins arrive between 526.5 and
677.1 ps at SS after the tree (estimated), against 537 to 695 ps in run
10.

Final stage
===========

On extracted wires setup misses by 3.9 ps on three endpoints, and hold is
met at both corners.

::

   Corner   Check      run 10 WNS   run 11 WNS   TNS ps    Failing
   slow     max        -44.3        -3.9         -7.0           3
   slow     min         +1.6        +21.9         0.0           0
   fast     max       +280.6       +294.8         0.0           0
   fast     min         -3.9         +3.0         0.0           0

   Corner   Clock pins          Min ps   Mean ps    Max ps  Spread ps
   slow     registers 7925       694.8     768.6     864.5      169.7
   slow     shard pins 8         476.4     556.6     656.5      180.1
   fast     registers 7925       434.6     493.0     556.6      122.1

   Slew violations 41 (run 10: 87), capacitance violations 0

The worst setup path (-3.9 ps) runs from a head register of pipeline 0's
class 1 ingress queue through the request crossbar's arbitration to
pipeline 6's class 0 queue head (head_target). The wider setup margin at
global route took the crossbar paths from -44.3 ps to within 4 ps.

The routed top, as the final stage's routing picture reduced to 12
colours, is runs/pictures/top_routed.png.

Repair on the routed top
========================

A repair on the routed database was tried in a scratch copy of
5_route.odb (4 threads). On the extracted wires it read the final
stage's figures exactly (-3.9 ps, 41 slew pins). repair_design at a 10%
slew margin inserted 48 buffers in 91 nets, and one VT swap took setup to
+19.5 ps on its estimate, with no hold miss. The detailed route that
followed, in a new session on the incrementally rerouted guides, began a
whole route (track assignment of 490,993 wires, 122,922 violations at 10%
of the first pass), so it was stopped, and no routed figure exists. The
repair moves are small, but the routing of an ECO has to keep the
untouched nets.

Function checks
===============

The bench gained four tests for survivors of run 10's top draw before
this run. test=ecc now sends two corrected hits back to back on every
shard, once with both lines owned elsewhere, so that the retried message
must recall its owner, and once with a stray acknowledgement to the
retried set 2 to 5 cycles behind, which must be answered after the
retried hit. test=queues lets the second waiter take its lines in falling
order, so that each queue's two slots lie apart, and test=locks evicts in
every table entry of every shard, where it had covered shards 0 and 5.

::

   Mutant   Draw      Change                                      Now
   29       all       retry_set[1] stuck at 1                     caught, test=ecc
   93       control   !class1_ready stuck at 0 in take_retry      caught, test=ecc
   105      control   waiting[11] stuck at 0 in link_waiting      caught, test=queues
   109      control   the victim term of class0_victim stuck at 0 caught, test=locks
   20       all       buffer_not_empty inverted in a slice        survives, clock gate only
                      request
   24       all       a shard's busy stuck at 1 in its pin enable survives, clock gate only
   28       all       a wait slot's next pointer left unreset     survives, written before read
   99       control   force_clocks stuck at 0 in hold_open        survives, clock gate only

The shard's own draw is unchanged by the new tests (26 of 30 and 17 of
20 in this run's shard sign-off, coverage 99.7% of lines and 99.5% of
branches). Its survivors hold the shard's output clock open (4, 110),
leave a table field or a next pointer unreset that the load which sets
the entry valid writes first (15, 16, 27, 100, 106), or make a victim
search fail (102).

Way locks across CLEAR_WAY
==========================

Survivor 102 changes miss_lost only where an ACQUIRE misses with no free
way and every way locked, where the assertion victim_found fires. A
directed probe after this run's build found two sequences within the
pipeline rules of the interface specification that reach trouble there,
on the RTL of this run.

- A recall in flight locks its line's way. The way takes a double error,
  is marked FAILED, and CLEAR_WAY rewrites it INVALID. A new line C then
  installs in that way, because an install took the lowest INVALID way
  whether locked or not, and the recall's completion writes the recalled
  line over C. A second pipeline's ACQUIRE of C is granted while the
  first still holds it.
- A draining entry keeps its lock on a way that a double error and
  CLEAR_WAY have emptied. A new line installs there under the lock, and
  the entry's replay of its waiter then decides with all eight ways
  locked, so victim_found fires, and without the assertion the waiter is
  answered LINE_LOST from a set with no FAILED way.

The bench gained test=cleared_ways with both sequences, checked at the
ports only. Both fail on the RTL of this run (bench lines below), as does
a new test of the reference model, whose install had the same fault.

::

   BENCH FAIL: 1320000 GRANT of line 0008168e to pipeline 6 while pipeline 5 holds it
   BENCH FAIL: 1320000 shard 0 set 210: line 0008168e granted to pipeline 6 without a RECALL from pipeline 5
   [2016000] %Error: lookup_pipeline.sv:818: Assertion failed in hubnerite_dir_tb.dut.u_shard0.u_lookup.victim_found

The shard's RTL was then changed (section 4.1 of the specification): an
install takes the lowest free way that no table entry locks, and a miss
with no such way evicts, and a CLEAR_WAY that writes a way INVALID ends
the lock of every entry of that set and way that is not recalling. A
recall in flight keeps its lock, since its completion writes the way.
On the changed RTL the bench passes with the new run (16 of 16 items),
coverage is 99.6% of lines and 99.3% of branches, the mutants check
catches 27 of 30 and 19 of 20 (top draw) and 26 of 30 and 17 of 20
(shard draw), the reference model's 27 tests pass, and the four-state
check passes (signoff --only lock,design,bench,mutants,coverage, 3 jobs,
and a clean-clone .ci/run with an empty HOME: 2 passed, 0 failed). The
Murphi pipeline model has double errors and FAILED ways but no CLEAR_WAY,
and the message model has neither, so they do not cover this case, and
the change was not run through the layout: the next make
signoff rebuilds both levels with it. Survivor 102 stands, since the
issue check still keeps a miss with no unlocked free or OWNED way out of
Decide; that is argued in section 4.1 of the specification, not proved.

Sign-off
========

make signoff ran the shard's whole sign-off (--record, 7 jobs, 41
minutes) beside the top's build, and the top's (--record, 7 jobs,
67 minutes) beside the own checks. The shard's run ended SIGNOFF OPEN
as in run 06: 26 checks pass and rtl is open on the same 967 registers
and 336 SRAM inputs, with one output (rsp_data[62]) differing as well.
Its figures in runs/signoff.csv did not change. The top's run ended
SIGNOFF OPEN: 24 checks pass, and size, slack, clocks, electrical, ir and levels are open, each on its
pending row.

::

   Check        Run 10   Run 11   Figure, run 11
   lock         pass     pass
   rebuilt      pass     pass     bump sources equal the floorplan's
   structure    pass     pass
   placement    pass     pass
   design       pass     pass
   grid         pass     pass
   crossings    pass     pass
   equiv        pass     pass
   rtl          pass     pass
   bench        pass     pass     15 of 15 items
   coverage     pass     pass     99.6% lines, 99.3% branches
   mutants      pass     pass     27 of 30, 19 of 20
   gatesim      pass     pass
   macros       pass     pass
   routing      pass     pass
   power        pass     pass     192.8 mW, each shard at its own run's 22.3 mW
   lvs          pass     pass
   drc          pass     pass     490 of 2,450 windows; 126,807 markers in
                                  19 rules that stock blocks break too
   corners      pass     pass
   parasitics   pass     pass
   goals        pass     pass
   sdc          pass     pass
   constrained  pass     pass
   exceptions   pass     pass
   size         open     open     30,538 synthesized cells against 30,000
   slack        open     open     setup -3.9 ps at SS (3), func only; hold
                                  met in both modes
   clocks       open     open     port skew 94.6 ps at SS against 62.5 (47
                                  port registers); clock slew 63.9 ps at TT
                                  on 10 pins against 60
   electrical   open     open     41 slew pins at SS, worst 0.52 ns; no
                                  capacitance pin
   ir           open     open     VDD 2.28%, VSS 1.86% against 1.6%
   levels       open     open     the shard's own run is open on rtl

Hold now passes in both modes at every corner. The port skew miss moved
from a pipeline port register to the register port's synchronized
address (u_register_sync.access_addr), 94.6 ps after the mean at SS, and
47 port registers lie over the 62.5 ps bound. The drop in sign-off fell
from 4.13% to 2.28% on VDD and from 4.42% to 1.86% on VSS with the 8 um
mesh, against the top's 1.6% share. Sign-off takes each shard's 22.3 mW
at a single node, and its worst VDD point is again at u_shard6.

Own checks
==========

Every own check ran on the final netlists and databases of both levels,
beside the top's sign-off, and each fault target saw its check fail on a
damaged input (scan shift of both levels, four-state, flat timing,
design share, power ratio and IR drop). make signoff then ended with an
error, since flat timing failed.

::

   Check         Result   Figure
   four-state    pass     no control output unknown after reset
   scan shift    pass     shard 4 chains; top 37 chains, 44,836 bits
                          compared, none wrong
   flat timing   fail     setup -3.9 ps at SS (3), hold -10.6 ps at FF (1)
   design share  pass     top 2.1% SLVT, 48.2% utilization; shard 0.7%
                          SLVT, 54.1% utilization
   power ratio   pass     idle 5.2%, quarter 34.1% of 62.9 mW full load
   IR drop       pass     top VDD 1.87%, VSS 1.89% at 1.25 times full
                          load against 2.0%; shard 0.26% and 0.32%
                          against 1.0%; sums 2.13% and 2.20% against 3.0%

Flat timing finds the top's three setup misses and one hold miss that
the top's own sign-off does not show: -10.6 ps at FF from the reset
branch register u_reset_control.g_shard_pin[0].branch_n into shard 0's
reset register (u_shard0/reset_n). Timed with the shard's fast Liberty
view the same path meets hold, so the view reads this input's hold
requirement or the shard's clock latency at that register more kindly
than the flat netlist does. No other path across the boundary misses.

The own IR drop check passes for the first time. It spreads each shard's
cell power over the shard's own grid, where sign-off puts it at one node,
and it reads 1.87% and 1.89% at 1.25 times full load. The drop map of
the top's VDD rail is runs/pictures/top_ir_vdd.png; the highest drop
lies on the strips along the north edge and between the shard columns.

Status and next work
====================

Both levels have now run every check from an empty build folder. The
misses, each on its pending row, are:

- Top setup, -3.9 ps at SS on three crossbar paths, and 41 slew pins.
  A repair on the routed database closes both on its estimate, but its
  detailed route has to keep the untouched nets: in a new session the
  router began a whole route. The repair belongs in the session that
  routes, or in an ECO route that holds the other nets.
- Port skew at the register port's synchronized address and 10 clock
  pins at 63.9 ps of slew at TT.
- The reset branch into shard 0 misses hold by 10.6 ps in flat timing.
- Sign-off's drop, 2.28% VDD and 1.86% VSS against 1.6%.
- Size, 30,538 synthesized cells against 30,000, from the request
  crossbar's mapping.
- The shard's rtl check, until the transaction table's and wait queues'
  arrays are mapped entry by entry.
- levels follows the shard's rtl.

The lock change of the shard (section above) comes first in the next
make signoff, since it rebuilds both levels.
