======================================================
Run 23: Read Data Kept in Polarity, Slew and Port Skew
======================================================

Run 23 lays out the top again from synthesis after the changes below,
with the shard's stages unchanged from run 22 (same RTL, same netlist,
same GDS). The top's stages were built with make views-top, and the top's
sign-off (with --record) and the project's own checks then ran as the
last two lanes of make signoff. The shard's sign-off of run 22 stands for
this run, since nothing of the shard changed.

rtl check
=========

Run 22's rtl check paired few of the top's registers with the RTL. The
cause was found with the check alone on synthesized databases (about two
minutes each): the top's synthesis at the RTL of run 21 passes, the RTL of
run 22 fails, and reverting control_registers alone makes it pass. Since
run 22, u_control_registers.access_rdata has no reset, so that a read
survives a core reset, and the flow stored it inverted like every other
flop. The check starts a register that no reset sets at 0 in both designs,
so the inverted copy began at the opposite value, and the mismatch spread
through the pairing. The queues' data words have no reset either and pair
when inverted. The top's synthesis now keeps access_rdata in its polarity
(commit a0a37df); at the scan database the check then proves 569 of 569
outputs, 8,616 of 8,616 registers and 944 of 944 shard inputs.

Repair stage
============

Two steps were added to the repair stage on the routed top (commits
1582e7a and df6255a), and tried first on a copy of run 22's routed
database:

- each clock leaf whose registers all stand on port paths, and which
  reaches them more than 52.5 ps ahead of the mean clock arrival at SS,
  gets a BUFx4f on its output net, and a second where the first leaves it
  short;
- each load over 0.30 ns of slew on the routed extraction gets a buffer of
  its driver's master, halfway between the driver and the loads over the
  limit.

On run 22's database the trial added 29 clock buffers (27 leaves, then 2)
and 233 slew buffers, and detailed route ended with 0 violations. Timed by
the project's own OpenSTA script on a new extraction with the sign-off
corners' Liberty (not by the sign-off command):

======================  ==================  ==================
Figure                  run 22              trial
======================  ==================  ==================
slew pins over 0.32 ns  20 (SS)             0 at SS, TT, FF
port registers over     111 at SS           4 at SS, 2 at TT,
62.5 ps                                     0 at FF
worst port skew, SS     136.1 ps            78.1 ps
setup slack, SS         +21.8 ps            +18.7 ps
======================  ==================  ==================

The worst port register left is shard 5's reset pin branch, 78.1 ps late
at SS and 65.8 ps at TT. Its clock leaf stands 130 um from its parent's
other leaves, and the slew buffer on that wire shortened its latency by
58 ps at SS but not enough.

First start
===========

The first start of the new repair stage (commit df6255a) stopped after 33
minutes with 2 metal-spacing markers on M2, between a slew buffer's net
and shard 1's obstruction, unchanged through 60 router iterations. The
second (commit c34882c) removed that net's wires and routed it again,
twice, with the same 2 markers, and was stopped. A slew buffer now moves
from its midpoint toward its driver, or else toward its loads, until it
stands 4 um clear of every shard (commit 133d385).

Stages
======

The top's stages ran from synthesis (16:27) to its views (20:58), with the
repair stage three times (above). At global route the top had no
overflow and 661 hold buffers. Before the repair stage the routed top read
setup -0.8 ps at SS on one endpoint, hold -17.6 ps at FF on 677
endpoints and 40 slew pins. The third repair stage added 49 clock buffers
(46 leaves, then 3), 297 hold buffers and 240 slew buffers, and detailed
route ended with 0 violations after 33 minutes. The final stage read::

   Corner   Check      WNS ps       TNS ps    Failing
   slow     max           0.0          0.0          0
   slow     min          18.1          0.0          0
   fast     max         314.6          0.0          0
   fast     min          -5.5         -5.5          1
   Slew violations            48

The slew buffers made slew worse, not better. Timed by the project's own
OpenSTA script at SS, 46 of the 48 pins are slew-buffer inputs, up to
0.547 ns. A load that is a shard pin was located at the shard's origin
(its south-west corner) rather than at the pin, so the midpoint fell
inside the shard array, and the rule that moves a buffer clear of the
shards then walked it toward that corner, into the channel beside it. The
wire from the driver to the buffer kept almost its whole length and
gained the buffer's input. The trial on run 22's database had no such
rule and put these buffers near their midpoints, where placement moved
them to the nearest free row. Port registers at SS: 4 over 62.5 ps, the
worst shard 6's reset pin branch at 154.8 ps, late.

Sign-off
========

The top's sign-off ran from 20:58 to 22:15 with --record::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.005474 ns (at least 0), u_reset_control.g_shard_pin[0].branch_n$_DFF_P_/QN
              to u_reset_control.g_shard_pin[6].branch_n$_DFF_P_/SI; 1 of 17946 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 48 pins over; worst eco_slew_6613864/A 0.5474 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.11292 ns (at most 0.0625), u_reset_control.g_shard_pin[7].branch_n$_DFF_P_/CLK
              at 0.9451, mean 0.8322; 1 of 1079 port registers over
   FAIL  rtl          6 of 9 items passed
         fail pending/outputs: nothing fails under the pending row hubnerite_dir:rtl:outputs: remove the row
   SIGNOFF FAIL hubnerite_dir (not signed off): 26 passed; failed: rtl, slack; open: clocks, electrical

The rtl check now passes on the final netlist: it fails only because the
pending rows of run 22's rtl failure no longer match anything, and they
were removed. The hold miss is new. Its capture clock, shard 6's reset
pin branch, passes a slew buffer (eco_slew_22814026) that the repair
stage put on a clock net after hold repair had run. Setup is met at
every corner (+0.03 ps at SS). Port skew is down to one register at each
corner, shard 7's reset pin branch, 112.9 ps late at SS (run 22: 110
registers at SS). drc, lvs, ir (worst rail 1.45%), gatesim, equiv, bench,
coverage (99.8% of lines, 99.7% of branches) and mutants (26 of 30, 19 of
20) pass. The pending rows were brought to these figures after the run,
with rows for the hold miss and for flat timing. With those rows,
``signoff run --only slack,clocks,electrical`` on run 23's build gives all
three OPEN.

===========================  ================  ================
Figure                       run 22            run 23
===========================  ================  ================
rtl                          fails             passes
setup at SS                  +21.8 ps          +0.03 ps
hold at FF                   +6.3 ps           -5.5 ps
slew pins at SS              20, 0.377 ns      48, 0.547 ns
port registers over, SS      110, 136.1 ps     1, 112.9 ps
top cells, synthesized       31,955            31,978
top cells, final             47,640            48,264
===========================  ================  ================

Own checks
==========

===================  =====================================================
Check                Result
===================  =====================================================
four-state           pass
clock gating         pass, and its fault target catches every fault
scan shift           shard pass; top 44,770 bits, none wrong
flat timing          fails: hold -5.5 ps at FF on the same scan path,
                     setup 0.0 ps at SS
design share         pass, SLVT shard 0.9%, top 1.7% of 48,264 cells
power ratio          idle 5.1%, quarter 35.0% of 77.25 mW
IR drop              sums VDD 1.46%, VSS 1.50% against 3%
clock gating faults  every fault caught
===================  =====================================================

The own checks after these were not run in run 23 (see below).

Repair stage at the head
========================

After the sign-off, the own check scan-shift-top-fault, which depends on
the top's final stage, found the repair stage's script changed
(6eb9ac2) and ran the stage again on run 23's routed database, then the
final stage. The repair stage added 49 clock buffers, 240 slew buffers
and 1 delay cell on a shard pin, and detailed route ended with 0
violations (39 minutes). The final stage read, on its own extraction::

   Corner   Check      WNS ps       TNS ps    Failing
   slow     max          -4.2        -12.6          5
   slow     min          20.4          0.0          0
   fast     max         307.1          0.0          0
   fast     min           9.2          0.0          0
   Slew violations            4

Slew falls from 48 pins to 4 and hold is met, but setup at SS now misses
by 4.2 ps on 5 endpoints. These are the flow's own figures; the sign-off
command did not judge this database. The lane was stopped at the end of
the session, so the fault targets of scan shift, flat timing, design
share, power ratio and IR drop, and the routed floorplan check with its
fault target, were not run in run 23. The build folder now holds this
database, not run 23's signed one.

Not done
========

The slew buffers' placement by pin position and their move ahead of hold
repair (commits 75699db and 6eb9ac2) were made after this run and have
not been routed. Both were run on run 23's routed database up to the
repairs only, without legalization or routing. At 75699db the slew
buffers stood near the midpoints of their nets (of 228 listed, all but 9
within 20 um of balance between driver and loads). At the head the
stage ran through setup and hold repair without error and read hold
+12.0 ps at FF with the new nets unextracted. The slew, port skew, hold and flat-timing misses stand
in signoff/pending with run 23's figures. No release was made, and make
handoff was not run.
