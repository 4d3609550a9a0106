=======================================
Run 24: Trim Step on the Repaired Top
=======================================

Run 24 takes the top's repaired database that the repair stage of commit
6eb9ac2 made on run 23's routed top (runs/23_repair_stage.rst, "Repair
stage at the head"), adds a trim step to the final stage (commit 032eb5d)
and signs both levels off with one make signoff with --record. The shard
is unchanged from run 22. Everything ran at commit 032eb5d. Commit
6100ebf then changed comments of trim.tcl only, and the keys of the final
and views stages were adopted for the existing results.

Repair stage kept
=================

The repair stage's database in the build folder was made with the
repair script of 6eb9ac2. Commit 8b39584 removed one doubled blank line
from that script and changed nothing else, so the stage's key was
adopted for the existing database (STAGE_ADOPT=1; its only input change
is that line) rather than routed again.

Cause of the setup miss
=======================

On that database the final report read setup -4.2 ps at SS on 5
endpoints, 4 slew pins and hold +9.2 ps at FF. The worst path, from
pipeline 0's class 1 queue into pipeline 5's class 0 queue through the
request crossbar, carries two hold buffers of the repair stage (146 ps
and 80 ps at SS). Hold repair there protects setup only down to 0 ps on
the extraction taken before the repair, whose new nets have no
parasitics, and the new wires then cost the rest. A Vt swap keeps a
cell's outline and pins and needs no routing: on the final database,
repair_timing with Vt swaps only and a 15 ps setup margin swapped two
cells and read +15.4 ps at SS, hold unchanged.

Trim step
=========

trim.tcl runs in the final stage after the fill copy, on the extraction
of the repaired top (report_corners.tcl in a session of its own, report
timing_trim.txt). In one trial the extraction ran in the same session as
the trim's detailed route, and the router then counted 1.7 million
violations at 30% of its first pass; it was stopped, and extraction now
runs alone. The step:

- moves a port register over the port-skew window up one clock level
  when its leaf is a plain buffer and the clock's slew at the leaf's
  input is at most 60 ps at SS. The four late registers, the reset
  branches of shards 4 to 7, were kept: their leaves' inputs read 90 and
  160 ps of slew at SS, at the ends of clock wires of 127 and 238 um;
- buffers each net over the slew limit halfway along its routed path
  (from the wire itself) where that point stands 4 um clear of the
  shards, and routes those nets again with M2 and M3 at a tenth of their
  capacity;
- repairs setup by Vt swaps only (15 ps margin) and hold with delay cells
  (8 ps margin, setup protected), and shard pins under 25 ps of hold at
  FF as the repair stage does;
- routes only the nets it changed and writes 6_1_fill.odb back.

A first trial on a copy of the database used a port target 10 ps inside
the window. It moved three of pipeline 2's port registers that were
within the window, and their rerouted leaves cost 8 ps of hold at FF
(+9.2 to +1.1 ps, the project's OpenSTA script on its own extraction).
The target is now the window itself.

In run 24 the step (trim.txt)::

   before  setup -4.2 ps, hold 9.2 ps, 4 slew pins, port skew 91.8 ps (4 of 1083 port registers over 62.5 ps, mean 838.1 ps)
   repair  0 late port registers moved up one clock level
   repair  2 buffers on 4 nets over the slew limit
   repair  0 delay cells on shard pins for hold
   repair  2 cells swapped to a faster Vt, 2 cells added or resized, 6 nets rerouted
   route   28 kept nets cut at a pin on a gcell line, rerouted
   route   0 violations left

Two of the four slew nets, the reset pin nets of shards 6 and 7, had no
point on the first half of their route clear of the shards: each runs
233 um on M2 and M3 around shard 4, along the die's west edge. Routed
again, both came back on the same path with the same lengths, so the
incremental global route kept their old guides or found the same route;
which of the two was not established. The final report then read::

   Corner   Check      WNS ps       TNS ps    Failing
   slow     max          15.5          0.0          0
   slow     min          20.4          0.0          0
   fast     max         307.1          0.0          0
   fast     min           9.2          0.0          0

Sign-off
========

make signoff ran from 01:28 to 04:18 with --record. It ended with two
failed steps, the shard's sign-off in its lane and the top's sign-off;
every own check and fault target passed.

The shard's sign-off in its lane ended SIGNOFF FAIL on rtl alone (3 of 6
items; outputs: rsp_data[46]; registers: u_table.word[14] and word[15];
5 registers of the RTL without a partner, u_output.entry[0..3][34] and
load_word[22], which synthesis removed as constant: rsp_data[46] is
driven by the same constant as the zero bits beside it). The shard's
RTL, netlist and sign-off configuration are those of run 22, whose rtl
check passed. In the lane the check took 2,525 s, beside the top's final
stage (its trim step's router at 24 GB on twelve threads); alone
(signoff run --only rtl, 2 jobs, on the same build) it took 950 s and
passed, 7 of 7 items, with 2,715 of 12,353 compare points resting on
random cycles. The cause of the difference was not found. make
signoff-shard with --record, run again beside the top's own checks,
ended SIGNOFF PASS (28 passed; rtl 7 of 7 items in 2,282 s).

The top's sign-off::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst eco_slew_11213613/A 0.5082 ns (at most 0.32), eco_slew_3113532/A 0.4423 ns
   FAIL  slack        36 of 37 items passed
         fail pending/hold/*/FF: nothing fails under the pending row hubnerite_dir:slack:hold/*/FF: remove the row
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.07397 ns (at most 0.0625), u_reset_control.g_shard_pin[7].branch_n$_DFF_P_/CLK at 0.912, mean 0.8381; 1 of 1079 port registers over
         fail port_skew/func/TT/core_clk: 0.063954 ns (at most 0.0625), same register, mean 0.6514
   FAIL  levels       0 of 1 items passed
         fail hubnerite_shard: build/signoff/hubnerite_shard/report.json says FAIL
   SIGNOFF FAIL hubnerite_dir (not signed off): 26 passed; failed: slack, levels; open: clocks, electrical

Setup (+15.5 ps at SS) and hold (+9.2 ps at FF) are met at every corner;
slack fails only on the hold pending row, which matches nothing now and
was removed with the flat-timing row. levels fails because the shard's
report said FAIL. rtl, equiv, drc, lvs, ir (worst rail 1.45%), gatesim,
bench, coverage (99.8% of lines, 99.7% of branches) and mutants (26 of
30, 19 of 20) pass. With the pending rows at these figures and the
shard's report of its sign-off alone, ``signoff run --only
slack,clocks,electrical,levels`` on this build gave slack and levels
PASS, clocks and electrical OPEN.

===========================  ================  ================
Figure                       run 23            run 24
===========================  ================  ================
setup at SS                  +0.03 ps          +15.5 ps
hold at FF                   -5.5 ps           +9.2 ps
slew pins at SS              48, 0.547 ns      2, 0.508 ns
port registers over, SS      1, 112.9 ps       1, 74.0 ps
port registers over, TT      1, 98.8 ps        1, 64.0 ps
top cells, final             48,264            48,266
===========================  ================  ================

Own checks
==========

===================  =====================================================
Check                Result
===================  =====================================================
four-state           pass
clock gating         pass, and its fault target catches every fault
scan shift           shard pass; top 44,770 bits, none wrong
flat timing          pass: setup +15.5 ps at SS, hold +2.7 ps at FF
design share         pass, SLVT shard 0.9%, top 1.7% of 48,266 cells
power ratio          idle 5.0%, quarter 35.0% of 77.19 mW
IR drop              sums VDD 1.49%, VSS 1.67% against 3%
routed floorplan     every floorplan and scan target passes on the final
                     top
fault targets        clock gating, scan shift, flat timing, design share,
                     power ratio, IR drop and the routed floorplan check
                     each fail on every damaged input, as they must
===================  =====================================================

Views
=====

Each timing view of both levels is written in a session of its own with
one corner loaded; abstract.tcl stops when given more than one. In the
shard's final views the clock-to-output arcs read 217 to 352 ps at FF,
275 to 430 ps at TT and 377 to 568 ps at SS (first table entry of each
rising-edge arc), so the fast view does not carry the slow delays.

Not done
========

- Slew on the reset pin nets of shards 6 and 7: a buffer at the middle
  of their route would stand in the 7.8 um strip between the die's west
  edge and shard 4, which the 4 um clearance from the shards excludes;
  the reroute did not move the nets to the upper layers. Not tried: a
  smaller clearance there, or placing those reset branch registers near
  their shards' pins.
- Port skew of shard 7's reset branch (74.0 ps at SS): its clock leaf is
  fed across shard 1 by 238 um of M6 and M7 whose slew at the leaf's
  input is 160 ps at SS. A fix needs the clock tree or the register's
  placement changed, which means a new run from placement or the tree.
- No release was made.

Hand-off
========

make handoff ran after the sign-off (04:23 to 04:34): it gathered both
levels' GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff and
its check ended HANDOFF CHECK FAIL, 42 passed and 5 failed. Every view
check passed (corner, clock tree and sources of each view). Of the
timing comparisons between the top with the shard's Liberty and flat
timing, slow setup and hold and fast hold over register paths passed
(+0.0, -0.0 and +6.5 ps apart, 10 ps allowed). Failed:

- fast hold, shard paths: the shard's fast view reads 21.5 ps where flat
  timing reads 2.7 ps on u_shard1/u_output.entry[0][1] into the response
  buffer of shard 1, 18.8 ps apart against 10 allowed. The view is
  optimistic there; flat timing, which meets hold, is the true figure;
- slow setup and hold, fast setup over shard paths, and fast setup: flat
  timing lists 40 paths a group (FLAT_PATHS), too few to settle the worst
  path between a shard and the top, and at fast setup the worst path
  listed (1,046 ps) lies above the 354 ps to which every group is listed.
  A flat run with more paths was not made.
