==============================================
Run 21: repair stage with a 12 ps hold margin
==============================================

Run 21 repeats run 20's repair stage on the routed top with a hold margin
of 12 ps in place of 5, and everything after it. It ran in a copy of run
20's build on commit 98cd41d, with ``TOP_ECO_MARGINS="ECO_SETUP_MARGIN=15
ECO_HOLD_MARGIN=12 ECO_SHARD_HOLD_MARGIN=25"`` on make's command line;
commit 8706950 makes that the stage's setting, with the same stage
command. Every stage before the repair stage was reused by the content of
its inputs, so, like run 20, it is not a make signoff from an empty build
folder.

Reason
======

Run 20's stage read +5.1 ps of hold at FF after its repair, on its own
timing of the extraction, and the extraction after its reroute read
-3.2 ps on four paths that it had not touched: a difference of 8.3 ps. A
margin of 12 ps covers that difference with about 4 ps to spare.

Timeline
========

The stages and their times are given in the following table.

===============================  ===========  ==============================
Stage                            Time         Result
===============================  ===========  ==============================
make signoff in the copy         19:25        started
shard sign-off                   19:25-19:54  SIGNOFF PASS
repair stage                     19:25-19:57  0 violations left
top final, GDS and views         19:57-20:08  hold +7.1 ps at FF
top sign-off (-j 8, --record)    20:08-21:10  SIGNOFF FAIL, see below
own checks (second lane)         20:08-21:50  see Own checks
===============================  ===========  ==============================

Repair stage
============

The stage found 1,458 endpoints under its 12 ps hold margin at FF and
inserted 272 HB4 delay cells for hold (run 20: 174 at 5 ps), 16 HB2 delay
cells on shard input pins under 25 ps, and resized the same 6 cells for
setup. 293 cells were placed and 588 nets rerouted, with the 54 kept nets
cut at a pin on a gcell line. Detailed route left 0 violations after its
rounds (2,506, 73, 32, 3, 2, 2, 0): 25 minutes on 12 threads at a peak of
23.0 GB, and 32 minutes for the whole stage. The stage's own reading after
its hold repair was +12.0 ps.

On the new extraction of the final database (the flow's final report):

=================  ==================  ==================
Figure             Run 20, 5 ps        Run 21, 12 ps
=================  ==================  ==================
Setup at SS        +4.7 ps             +15.1 ps
Hold at FF         -3.2 ps, 4          +7.1 ps, 0
Hold at SS         +17.1 ps            +21.0 ps
Slew pins          20                  21
core_clk at SS     787.0 ps mean,      787.1 ps mean,
                   222.1 ps spread     222.8 ps spread
=================  ==================  ==================

The stage's reading and the final extraction again differ, by 4.9 ps
this time, within the margin.

Sign-off of the top
===================

``signoff run signoff/hubnerite_dir.toml --out build/signoff/hubnerite_dir
-j 8 --record`` ran with run 20's pending rows:

::

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 21 pins over; worst wire9436/A 0.4329 ns (at most 0.32), wire9437/A 0.3823 ns
   FAIL  slack        36 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row hubnerite_dir:slack:hold/*: remove the row
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.1534 ns (at most 0.0625), u_reset_control.g_shard_pin[5].branch_n$_DFF_P_/CLK
              at 0.9405, mean 0.7871; 65 of 1079 port registers over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL hubnerite_dir (not signed off): 26 passed; failed: slack; open: clocks, electrical

Setup and hold are met at every corner in both modes: +15.1 ps of setup
and +7.1 ps of hold (runs/signoff.csv). The hold row of signoff/pending
has no miss under it any more and is removed. The figures are compared
with run 20's in the following table.

=====================  ===========================  ===========================
Item                   Run 20                       Run 21
=====================  ===========================  ===========================
Setup                  +4.7 ps                      +15.1 ps
Hold                   -3.2 ps at FF, 4 endpoints   +7.1 ps
Slew pins at SS        20, worst 0.433 ns           21, worst 0.433 ns
Port skew at SS        152.7 ps, 65 registers over  153.4 ps, 65 registers over
Port skew at TT, FF    130.6, 117.4 ps, 1 over      131.3, 118.0 ps, 1 over
Static drop            VDD 1.24%, VSS 1.42%         VDD 1.24%, VSS 1.42%
Top power              195.5 mW                     195.5 mW
Top cells, final       47,038                       47,111
=====================  ===========================  ===========================

Own checks
==========

The own checks ran in the second lane of the same make signoff:

==================  ==========================================  ======
Check               Figure                                      Result
==================  ==========================================  ======
four-state          no unknown output after reset               pass
clock gating        first-level gates against their enables     pass
scan shift          shard 806 bits, top 41,540 bits, none       pass
                    wrong
flat timing         setup -2.3 ps at SS on 1 path; hold +2.4    fail
                    ps at FF
design share        SLVT shard 0.7%, top 1.5%; top 47,111       pass
                    cells, 48.2% utilization
power ratio         idle 5.7%, quarter 34.6% of 65.8 mW; no     pass
                    SRAM enabled at idle
IR drop             top VDD 0.99%, VSS 1.17%; sums 1.24% and    pass
                    1.49%
==================  ==========================================  ======

The flat-timing miss is one path across the edge of shard 6:

::

   -2.3  top -> u_shard6  u_response_crossbar/g_shard[6].credit_return$_SDFF_PN0_/QN
                          -> u_shard6/u_output.unit_gate.gate/ENA

Sign-off times the shard by its Liberty view and passes this path. The
shard's clock gate enable is clocked early inside the shard, and the
repair stage puts delay cells on shard inputs whose hold at FF is under
25 ps; whether one stands on this path was not read. In run 20 the same
check read +0.3 ps of setup at SS.

Not done, and next
==================

- make signoff ended at 21:50 with exit status 1, on the two failed steps
  (signoff-top and flat-timing). Every fault target failed its damaged
  inputs as it must (clock-gating-fault, scan-shift-top-fault,
  flat-timing-fault, design-share-fault, power-ratio-fault and
  ir-drop-fault).
- The pending rows were brought to run 21's figures, with the hold row
  removed, and checked with ``signoff run --only
  slack,clocks,electrical`` on run 21's build: slack PASS, clocks and
  electrical OPEN on their pending rows. The whole sign-off was not run
  again with these rows.
- make signoff ran in a copy of run 20's build with every stage before
  the repair stage reused; it is not the make signoff from an empty build
  folder that release 1.0 needs.
- Slew: 21 pins, the long-wire nets from the hub across a shard (three
  attempts so far).
- Port skew at SS: 65 registers over, not read by name (two attempts).
- Flat timing: the shard-edge setup path above.
- make handoff was not run on run 21's views.
