======================================================
Run 17: congestion allowed after the global route's repairs
======================================================

Run 17 was one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` from
an empty build folder, started at 17:41 at commit 787230c. The top's global
route change (commit d59f076) landed at 18:20, while the shard's stages
ran and before the top's build began; each lane of ``make signoff`` reads
the Makefiles when it starts, so the top's build, its sign-off and the own
checks ran with it. The shard's inputs are the same at both commits.

Shard
=====

The shard's stages and its sign-off gave run 16's figures again:
SIGNOFF PASS with 27 checks, setup +19.5 ps at SS, hold +7.7 ps at FF,
29,953 synthesized cells, 22.62 mW. The shard took 44 minutes to its
views and its sign-off 23 minutes.

Top global route
================

Run 16's top stopped in global route. This run shows why: the first
route already ends with overflow, the same 179 (M4 115, M6 60, M2 4) as
run 16, and the stock step allows congestion in that route only. After
design repair, its incremental route stopped on it (GRT-0232). The new
step (flow/hubnerite_dir/global_route.tcl) keeps the stock step's order
and allows congestion in every route; global_route.sh keeps the result
when at most 400 gcells are over.

::

   Layer   Demand     Usage    Overflow (first route)
   M2      578,810    28.5%      4
   M3      630,995    24.0%      0
   M4      545,568    27.3%    115
   M5      262,325    13.4%      0
   M6      245,865    18.1%     60
   M7       28,318     2.0%      0

The congestion reports put every overflowed gcell in one place: the west
end of the channel between the first and second shard rows, x 0 to 50 um
and y 200 to 250 um, where the register port's wires from the west edge
meet the control registers and the hub's wires to the shards' register
pins. The placed database already had 22 gcells over there (a global route
of 3_place.odb with the flow's settings, 74 in all). After the first
route 17 gcells were over, 28 after design repair and 25 after timing
repair, where global route kept them.

Design repair took 35 minutes (1,441 buffers, 811 nets) and timing repair
19 minutes (setup +7.9 ps at the 70 ps margin, 269 hold buffers); the
whole step took 58 minutes.

A stale report can only make the step count too many gcells. The step
writes its incremental routes' reports to the first route's file
(congestion.rpt), whatever file name each is given, so the names of
global_route.sh's list after the first were never written. The count of
25 was read from that file, written by the last route with overflow.

Top detailed route and repair
=============================

Detailed route on 12 threads converged in 77 minutes, with no violation
left (30,698 > 6,484 > 4,870 > 260 > 24 > 5 > 5 > 0), 1,311,214 um of
wire (M7 20,216 um). On the extracted routed top (timing_routed.txt),
setup was +6.4 ps at SS, hold -17.5 ps at FF on 29 endpoints, and 37 pins
over their slew limits.

The repair stage (flow/hubnerite_dir/eco.tcl) ran further than before.
On the extracted routed top it inserted 62 buffers and resized one cell
for 80 slew violations, resized one cell for setup, and inserted 54 hold
buffers; legalization moved cells by at most 21.8 um. Its detailed route
of the touched nets, with every other wire kept, read 3,834 violations
after its first round and 1,271 after its second, and stopped in its
third at 21:57, 45 minutes in, on a pin without an access point:

::

   [ERROR DRT-1231] Pin g_pipeline\[0\].u_ingress.g_class\[0\].u_queue/
   g_entry\[1\].stored_data\[2\]$_DFF_P_/SE does not have access point

The cause has not been found. ``make signoff`` went on to its last lane,
whose sign-off and scan shift targets each started the failed stage
again, side by side in one build folder; the run was stopped at 22:21.
The repair stage is now off by default (TOP_ROUTE_REPAIR = 0, commit
cc160b5): the routed database passes on unrepaired, as up to run 12, and
eco.txt says so. ``make signoff`` was started again at 22:23 at that
commit; every stage up to the top's detailed route and the shard's stages
were taken over unchanged.

The final stage on the unrepaired routed top read the same figures as
the routed report: setup +6.4 ps at SS, hold -17.5 ps at FF on 29
endpoints (TNS -236.2 ps), 37 slew pins, no capacitance pin. The clock
pins of the core_clk registers spread over 249.7 ps at SS (680.3 to
929.9 ps), against 168.8 ps after the tree on estimated wires.

Sign-off of the top
===================

The top's sign-off (--record, 7 jobs) ran from 22:45 to 23:52 beside the
own checks.

::

   SIGNOFF FAIL hubnerite_dir (not signed off): 24 passed; failed: size,
   slack, levels; open: ir, clocks, electrical; not applicable: frozen,
   antenna, faults, record

Size and levels failed only because their pending rows covered nothing:
size counts 27,952 cells now that flops are stored inverted, and levels
passes with the shard's passing run. Both rows were removed.

==============================  =================  =====================
Figure                          Run 12             Run 17
==============================  =================  =====================
counted cells (size)            30,538             27,952
setup slack at SS               +4.2 ps            +6.4 ps
hold slack at FF                +8.5 ps            -17.5 ps, 30 endpoints
slew pins at SS                 37, worst 0.395    37, worst 0.681 ns
port skew at SS                 83.1 ps            152.7 ps
clock-pin slew                  70.0 ps at TT      met
sign-off drop VDD / VSS         2.27% / 1.87%      1.87% / met
power                           192.5 mW           196.0 mW
wire                            1,331,440 um       1,311,210 um
mutants (all, control)          27/30, 19/20       27/30, 19/20
coverage (lines, branches)      99.6%, 99.3%       99.6%, 99.3%
==============================  =================  =====================

The hold misses are scan paths (QN to SI) from the egress flops to the
ingress and register-port flops, in both modes; the repair stage that is
now off was written for them. The worst slew pins are a flop's scan
input in the clock control (u_clock_control.g_shard[5].release_count[0])
and a long-wire buffer in the response crossbar. Port skew is worst at
the reset branch flop of shard 7 (882.7 ps against the mean of 729.9 at
SS); the spread of the core_clk registers grew from 168.8 ps after the
tree to 249.6 ps on extracted wires. The sign-off drop is now worst at a
clock delay buffer near the hub's middle (242.46, 125.55 um), 13.1 mV,
and no longer at a shard.

Own checks
==========

==================  ======  ====================================================
Check               Result  Figures
==================  ======  ====================================================
four-state          pass    no control output unknown after reset
clock gating        pass    2,918 core cycles; 14,000 gate cycles running,
                            41,616 stopped
scan shift, shard   pass    4 chains, 806 bits, none wrong
scan shift, top     pass    37 chains, 41,540 bits, none wrong
flat timing         fail    setup +6.4 ps at SS; hold -17.5 ps at FF (the
                            top's scan paths), -0.9, -0.5 and -0.2 ps on
                            three paths between shard 4 and the top
design share        pass    SLVT shard 0.7%, top 1.9%; utilization shard
                            56.7%, top 48.2%
power ratio         pass    idle 6.1%, quarter 34.8% of 66.3 mW
IR drop             fail    top VDD 2.14% (15.0 mV) against 2.0%; top VSS
                            1.76%; shard 0.26% and 0.32%; sums 2.40% and
                            2.08% against 3.0%
==================  ======  ====================================================

The own IR drop on the top's VDD grew from 1.87% (run 12) to 2.14% with
the thinner, denser M9 straps, while sign-off's drop fell from 2.27% to
1.87%. Sign-off draws each shard's current at the middle of its M6 pins;
the own check models the shards otherwise (scripts/ir_drop.py). The cause
of the own check's rise has not been studied.

After the run
=============

- global_route.sh counted the first report name that exists last in the
  step's order. Since every route writes to congestion.rpt, it now counts
  the newest of the reports (commit fa37383); on run 17 both read
  the same file. The guard was seen to fail on a report over its limit, on
  a newer report over its limit, and on an unreadable report, and to pass
  with no report written.
- All four fault targets of the own checks that run after the top's
  sign-off (flat timing, design share, power ratio, IR drop) saw their
  checks fail on every damaged input; so did those of clock gating and
  scan shift. ``make signoff`` ended at 00:14 with three failed steps:
  the top's sign-off, flat timing and IR drop.

Second sign-off of the top
==========================

With the pending rows as they now stand, ``signoff run
signoff/hubnerite_dir.toml --out build/signoff/hubnerite_dir_pending -j 8``
ran again on run 17's build from 23:58 to 00:56, without --record:

::

   SIGNOFF OPEN hubnerite_dir (not signed off): 27 passed; open: ir,
   slack, clocks, electrical; not applicable: frozen, antenna, faults

Its record check compared 25 figures with runs/signoff.csv and passed.
