============================================================
Run 19: make signoff from an empty build folder, new M5 grid
============================================================

Run 19 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
main with an empty build folder. It carries one grid change for the drop
on VSS and tried one hold margin change at global route. The shard signs
off again. The top's sign-off ends SIGNOFF FAIL: the static drop now
passes on both rails, so its pending row has to go, and hold at FF missed
by far more than in run 18, on a clock wire that extraction reads much
slower than the tree's estimate.

Changes
=======

The changes are given in the following list.

- M5 strap offset 2.0 to 3.74 um (commit 86a4733). With the 5.4 um pitch
  the pairs now stand at x = 5.9 + 5.4 k um. The channel between the
  second and third columns holds two pairs (243.44 and 248.84 um) clear of
  the shards' halos, where run 18 kept one pair 4.7 um from the clock
  buffers at its west side, and the east strip gains a pair (486.44 um).
  The two narrower channels keep one pair each, near their middle (124.64
  and 367.64 um). pdngen removed no via stack this time (run 18: PDN-0195
  on 30 stacks).
- Hold margin at global route 15 to 22 ps (commit 86a4733), sized to run
  18's shift of at least 18.4 ps from global route to extraction. This
  attempt was stopped, and the margin went back to 15 ps (commit e81ce96).

Timeline
========

The first invocation started at 07:52 on commit 86a4733. The shard was
built to its views by 08:31 and signed off by 08:53. The top's global
route repair at a 22 ps hold margin found 5,939 endpoints under the
margin, mostly scan inputs, and inserted about 35 hold buffers a minute
with the worst endpoint stuck at +12.1 ps
(g_pipeline[3].u_ingress.credits_owed[1]/SI):

::

   [INFO RSZ-0046] Found 5939 endpoints with hold violations.
         1500 |       0 |     419 |            0 |    +0.1% |  12.094 |   0.000 | g_pipeline[3].u_ingress.credits_owed[1]$_SDFFE_PN0P_/SI
         1580 |       0 |     498 |            0 |    +0.1% |  12.094 |   0.000 | g_pipeline[3].u_ingress.credits_owed[1]$_SDFFE_PN0P_/SI

At that rate the repair would have run for hours, so it was stopped at
09:48. The same make signoff was started again at 09:49 on commit e81ce96
in the same clone. Its stages rerun when the content of their inputs
changes, so everything up to the top's clock tree was taken over from the
first invocation unchanged, and the top restarted at global route. Run
19's results therefore come from commit e81ce96, built in one clone from
an empty folder, with one restart.

The stages of the second invocation are listed in the following table.

===============================  ===========  ==============================
Step                             Time (UTC)   Result
===============================  ===========  ==============================
shard to views (first start)     07:52-08:31  views written
shard sign-off                   09:49-10:09  SIGNOFF PASS
top global route and repair      09:49-10:33  no overflow, 163 hold buffers
top detailed route               10:33-11:35  0 violations, 74 minutes
top final, GDS and views         11:35-11:40  written
top sign-off (-j 8, --record)    11:40-12:32  SIGNOFF FAIL
own checks (second lane)         11:40-13:01  see below
===============================  ===========  ==============================

Shard
=====

The shard's sign-off gives the figures of runs 16 to 18:

::

   SIGNOFF PASS hubnerite_shard: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Setup is +19.5 ps at SS and hold +7.7 ps at FF, with 29,953 synthesized
cells, 22.62 mW and a die of 13,185 um2.

Top stages
==========

The tree read +22.5 ps of setup at SS and +14.6 ps of hold at FF on
estimated wires, with core_clk arrivals spread over 132.8 ps at SS (run
18: 135.3 ps). The first global route ended with no overflow after ten
extra rounds (20.1% of the resources). Design repair inserted 924 buffers
in 536 nets, setup repair reached +53.8 ps at SS, and hold repair at
15 ps inserted 163 buffers (run 18: 299). Detailed route converged with no
violation left in 74 minutes on 12 threads, at a peak of 20.8 GB.

On the flow's extraction (timing_final.txt) setup is -2.9 ps at SS on
one endpoint, hold -39.1 ps at FF on 598 endpoints, and 51 pins break the
slew limit. The routed top is runs/pictures/top_routed.png (the final
report's routing picture, reduced with ``magick final_routing.webp.png
-resize 600x600 -colors 12 -strip``).

Sign-off of the top
===================

``signoff run signoff/hubnerite_dir.toml --out build/signoff/hubnerite_dir
-j 8 --record`` ran with run 18's pending rows:

::

   SIGNOFF FAIL hubnerite_dir (not signed off): 25 passed; failed: ir,
   slack; open: clocks, electrical; not applicable: lock, frozen, antenna,
   faults, record

The ir check fails only because nothing fails under its pending row any
more. The slack check fails on the new setup miss and on hold beyond its
pending row. The figures are compared with run 18's in the following
table.

==============================  =====================  =====================
Figure                          Run 18                 Run 19
==============================  =====================  =====================
setup slack at SS               +11.0 ps               -2.9 ps, 1 endpoint
hold slack at FF                -3.4 ps, 9 endpoints   -39.1 ps, 598
                                                       endpoints
hold slack at TT                met                    -3.8 ps, 15 endpoints
slew pins at SS                 35, worst 0.452 ns     51, worst 0.423 ns
port skew at SS                 135.2 ps, 65 of 1,079  156.1 ps, 1 of 1,079
                                over                   over
clock-pin slew at TT            91.5 ps, 6 pins        68.1 ps, 9 pins
sign-off drop VDD / VSS         1.41% / 1.74%          1.24% / 1.42%
power                           195.5 mW               195.4 mW
wire                            1,294,110 um           1,297,700 um
cell area                       8,179.3 um2            8,186.6 um2
mutants (all, control)          27/30, 19/20           27/30, 19/20
coverage (lines, branches)      99.6%, 99.3%           99.6%, 99.3%
DRC, LVS, equivalence           pass                   pass
==============================  =====================  =====================

The sign-off drop now passes on both rails against the top's 1.6% share:
VDD 1.24% (8.69 mV at u_shard2, 307.48, 157.77 um) and VSS 1.42%
(9.97 mV at u_shard6, 63.40, 418.74 um). The worst points have moved from
the clock buffers in the channel to the shards' supply pins. The surviving
mutants are those of run 18 (20, 24, 27 and 99).

Port skew is over on one register only, the reset branch register of
shard 5 (905.4 ps against the mean of 749.3 ps at SS), where run 18 had 65
over.

Hold
====

The hold misses are pipeline 1's port registers into its class queues, as
in run 18, but by 39 ps. The worst path, read from sign-off's hold report
at FF:

::

   launch  core_clk ... clkbuf_leaf_133_core_clk_regs/Y   0.4510
           g_pipeline[1].u_ingress.input_data[35]/QN      0.5036
           .../g_entry[3].stored_data[35]/D               0.5333
   capture clkbuf_1_0_1_core_clk/Y                        0.2014
           max_length9983/Y                               0.2451
           wire9981/Y                                     0.2766
           wire9980/Y                                     0.3885
           ... g_port[1].u_gate.gate/GCLK                 0.4648
           .../g_entry[3].stored_data[35]/CLK             0.5724
   slack                                                 -0.0391

The capture branch runs through three long-wire buffers that the tree's
clock net repair placed. The net from wire9981 (121.8, 228.2 um) to
wire9980 (63.9, 98.8 um) is 205 um long, routed without a non-default
rule on M5 (129 um), M4 (49 um) and M2 (27 um), and reads 111.8 ps at FF
on extracted wires. The tree was balanced on an estimate that takes M5's
resistance for every clock wire, so the branch that feeds shard 0's pin
gate and pipeline 1's port gate arrives late once routed, and the short
paths into pipeline 1's queues miss hold. The fix belongs in the tree: a
non-default rule on upper layers for the tree's long nets, or repeaters
at a spacing that the routed layers can drive, before the tree is
balanced. Setup misses by 2.9 ps on one path from pipeline 1's class queue
to pipeline 7's credit register.

Own checks
==========

The own checks ran in the second lane from 11:40. The results are given
in the following table.

==================  ======  ====================================================
Check               Result  Figures
==================  ======  ====================================================
four-state          pass    no control output unknown after reset
clock gating        pass    2,918 core cycles; 14,000 gate cycles running,
                            41,616 stopped
scan shift, shard   pass    4 chains, 806 bits, none wrong
scan shift, top     pass    37 chains, 41,540 bits, none wrong
flat timing         fail    setup -2.9 ps at SS; hold -39.9 ps at FF on 626
                            endpoints, worst the reset branch into u_shard0,
                            then pipeline 1's queues (-39.1 ps)
design share        pass    SLVT shard 0.7%, top 1.5%; utilization shard
                            56.7%, top 48.2%; 46,689 top cells
power ratio         pass    idle 5.7%, quarter 34.6% of 65.7 mW; no SRAM
                            enabled at idle
IR drop             pass    top VDD 0.99%, VSS 1.17% against 2.0%; shard
                            0.26% and 0.32%; sums 1.24% and 1.49% against 3.0%
==================  ======  ====================================================

Flat timing now counts the port budgets from a register inside u_shard2
at FF, and no longer reports the output ports of pipelines 6 and 7. The
IR maps are runs/pictures/ir_top_vdd.png, ir_top_vss.png,
ir_shard_vdd.png and ir_shard_vss.png (``make ir-pictures``).

Not done, and next
==================

- make signoff ended at 13:01 with exit status 2, on the two failed steps
  (signoff-top and flat-timing). Every fault target of the own checks
  failed its damaged inputs as it must (clock-gating-fault,
  scan-shift-top-fault, flat-timing-fault, design-share-fault,
  power-ratio-fault, and ir-drop-fault with 5 of 5 damaged inputs).
- The pending rows were brought to run 19's figures, with the IR rows
  removed, and checked with ``signoff run --only
  slack,ir,clocks,electrical`` on run 19's build: ir PASS, and slack,
  clocks and electrical OPEN on their pending rows. The whole sign-off
  was not run again with these rows.
- Hold: the long clock net above is the cause, and the next change is in
  the tree's wire handling, not in a wider hold margin, which run 19
  showed to stall on scan inputs.
- Slew: 51 pins at SS, worst at the inputs of long-wire buffers. The two
  worst were read: wire9428 at (192.3, 220.9) um is driven by wire5932 at
  (218.3, 98.0) um and wire9460 at (191.5, 221.1) um by wire5868 at
  (206.8, 95.0) um. Each net runs about 150 um from the hub over shard 1
  to the channel above it, where no repeater can stand, and a BUFx24 does
  not drive that within 0.32 ns at SS. The other 49 pins were not read.
  Such nets need a wider or higher route over the shard, or a repeater
  site in the hub's top row and one in the channel.
- The repair stage on the routed top stays off and was not run.
- No release was made: the top is not signed off and the hold miss is
  worse than run 18's.
