=====================================================
Run 18: register port beside the hub, denser supply grid
=====================================================

Run 18 rebuilt the top from its floorplan on run 17's shard, with every
floorplan, pin and grid change that run 17's reports called for in one
placement run, and judged it at the clock tree and at global route before
detailed route. The shard's stages were taken over unchanged; its
sign-off was run again for the die-area goal that both limits files now
carry. The top went through the clock tree four times before its global
route was kept, each time for a cause read in the reports.

Shard
=====

``make signoff-shard SIGNOFF_JOBS=4`` on run 17's shard, with the new
die-area goal (at most 13,186 um2):

::

   SIGNOFF PASS hubnerite_shard: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults

The figures are run 16's and run 17's: setup +19.5 ps at SS, hold +7.7 ps
at FF, 29,953 synthesized cells, 22.62 mW, die 13,185 um2.

Floorplan and grid
==================

Run 17's first global route overflowed in 17 gcells at the west end of the
channel between the first two shard rows, where the placer had drawn
control_registers (centroid 69, 204 um) toward the register port's pins on
the north half of the west edge. Its sign-off drop peaked at a clock delay
buffer at (242.46, 125.55) um, in the channel between the second and third
columns: the M5 straps there stood 9.3 mV down already, and the buffer,
3.9 um of M1 and M2 rail from its strap, lost another 3.7 mV.

The changes (commit 15fac96):

- The register port's pins and the test pins (clocks, resets, scan) are
  on the west edge level with the hub, y 2.16 to 100.71 um, the test pins
  low and the register port above them.
- register_port, register_sync and control_registers are spread into a
  box at the hub's west end (x 2.16 to 12.96 um, y 12.96 to 100.71 um),
  as the other hub units are.
- The M5 straps are 5.4 um apart (10.8 before), and the M8 straps 4.04 um
  (8.08 before).
- The floorplan check follows the new pin plan, and fails on a register
  pin moved back north.

pdngen removed the 30 M5-to-M8 via stacks of one VDD strap at x 371.546 um
(PDN-0195), in the channel between the third and fourth columns; the other
VDD strap in that channel keeps its stacks. Placement read +60.4 ps of
setup at SS (run 17: +39.3 ps), at 47.8% utilization.

Clock tree
==========

The tree was built four times.

==========================================  =======  ======  ======  =========
Attempt                                     Setup    Hold    Spread  Result
                                            SS ps    FF ps   SS ps
==========================================  =======  ======  ======  =========
1: run 17's tree stage                      +21.6    +15.0   135.3   -103.2 ps
                                                                     at global
                                                                     route
2: hold margin 35 ps                        +21.0    -46.5   135.4   stopped
3: pin gate enable logic at the shard,      -89.0    +15.0   221.1   stopped
   release registers with it
4: as 3, with a hub copy of the enable      +22.8    +14.0   206.6   stopped
   OR for the slice gates
5: as 4, release registers left in the      +21.6    +15.0   135.3   kept
   hub
==========================================  =======  ======  ======  =========

Hold margin
-----------

Extraction had moved run 17's worst scan paths by 32.5 ps, from +15.0 ps
after the tree to -17.5 ps routed, so the tree's hold repair was given a
35 ps margin. It inserted 6,785 hold buffers against 1,979 and stopped at
-46.5 ps on the path from scan_in[32] to the head of chain 32,
u_register_sync.active, whose clock arrives 78 ps after the mean at FF
(RSZ-0064). The margin stays at 15 ps, and hold is left to a repair on
extracted parasitics after routing.

Pin gate enables
----------------

At global route, setup missed by 103.2 ps after timing repair at the
enable of shard 7's pin gate (105.0 ps in a report of the same database). The path runs from shard 7's busy output down to the OR that makes
pin_enable, which global placement had put at the hub's north edge
(184.9, 97.5 um), and back up to the pin gate beside shard 7's clock pin
(185.2, 357.5 um), which is clocked early by the shard's insertion delay:

::

   611.2 ^ u_shard7/core_clk (hubnerite_shard)
  1075.0 v u_shard7/busy (hubnerite_shard)
  1477.9 v _4667_/Y (OR4x1_ASAP7_75t_SL)
  1847.1 v u_clock_control.g_shard[7].u_pin_gate.gate/ENA (ICGx2_ASAP7_75t_L)
  1742.1   data required time
  -105.0   slack (VIOLATED)

The tree stage now moves the OR, the gates that drive only it and the
buffers towards the gate to the pin gate. With the shard's release
registers moved too, the slice gate of shard 6 in the hub, which reads
pin_enable through an OR with the shard's requests, missed by 89.0 ps
after the tree, from a reset register through the OR at shard 6 and back.
A copy of the OR and its single-load gates now stays where placement put
it and feeds every load of pin_enable but the pin gate's branch (16 cells
copied). That met setup, but the release registers beside the far shards
stretched the register tree, and pipeline 0's port registers were clocked
128 ps after the mean. With the release registers left in the hub, the
tree is attempt 1's again, and 22 cells move with the pin gates.

Global route
============

The first global route has no overflow (run 17: 179 in 17 gcells), and
neither has any incremental route after the repairs
(global_route.sh: no step ended with overflow).

::

   Layer   Demand     Usage    Overflow (first route)
   M2      588,367    29.0%    0
   M3      593,506    23.0%    0
   M4      539,582    27.3%    0
   M5      244,287    12.8%    0
   M6      236,109    17.6%    0
   M7       28,858     2.1%    0

The figures are from attempt 1's first route; attempt 5's route of the
same placement used 20.0% of the resources, also without overflow.
Design repair inserted 938 buffers in 549 nets in 7 minutes (run 17: 1,441
in 35 minutes), and timing repair reached +33.6 ps of setup at SS with one
endpoint under the 70 ps margin, and 299 hold buffers. The stage took 20
minutes (run 17: 58). Congestion is still allowed in every route; with
none left, the stock rule would serve as well, and the step keeps its
guard against a later placement that brings congestion back.

Detailed route
==============

Detailed route on 12 threads converged in 87 minutes with no violation
left (31,405 > 7,329 > 5,911 > 267 > 7 > 5 > 5 > 0), 1,293,293 um of wire.
The repair stage on the routed top was not run (TOP_ROUTE_REPAIR = 0).
On the flow's extraction of the routed top (timing_routed.txt and
timing_final.txt give the same figures):

==============================  ===================  ===================
Figure                          Run 17               Run 18
==============================  ===================  ===================
setup at SS                     +6.4 ps              +11.0 ps
hold at FF                      -17.5 ps, 29         -3.4 ps, 9
                                endpoints            endpoints
slew pins                       37                   35
core_clk register arrivals, SS  680.3 to 929.9 ps    681.6 to 881.8 ps
                                (249.7)              (200.1)
==============================  ===================  ===================

The hold misses are no longer scan paths. The five that the report lists
run from a pipeline's port register into its class queue, four from
g_pipeline[1].u_ingress.input_data[3] to the four entries' stored_data[3]
and one in pipeline 2 (-2.8 to -3.4 ps). The report lists no more, so the
other four endpoints were not read.

The routed top is runs/pictures/top_routed.png (the final report's routing
picture, reduced to 12 colours), and the placed top
runs/pictures/top_placed_run18.png.

Sign-off of the top
===================

``signoff run signoff/hubnerite_dir.toml --out build/signoff/hubnerite_dir
-j 8 --record`` ran from 06:23 to 07:25 beside the own checks, with the
pending rows of run 17:

::

   SIGNOFF OPEN hubnerite_dir (not signed off): 26 passed; open: ir,
   slack, clocks, electrical; not applicable: frozen, antenna, faults,
   record

The record check wrote 23 figures to runs/signoff.csv. The figures are
compared with run 17's in the following table.

==============================  =====================  =====================
Figure                          Run 17                 Run 18
==============================  =====================  =====================
setup slack at SS               +6.4 ps                +11.0 ps
hold slack at FF                -17.5 ps, 30           -3.4 ps, 9 endpoints
                                endpoints
slew pins at SS                 37, worst 0.681 ns     35, worst 0.452 ns
port skew at SS                 152.7 ps, 94 of 1,080  135.2 ps, 65 of 1,079
                                over                   over
clock-pin slew at TT            met                    91.5 ps, 6 pins
sign-off drop VDD / VSS         1.87% / 1.56%          1.41% / 1.74%
power                           196.0 mW               195.5 mW
wire                            1,311,210 um           1,294,110 um
cell area                       8,286.3 um2            8,179.3 um2
mutants (all, control)          27/30, 19/20           27/30, 19/20
coverage (lines, branches)      99.6%, 99.3%           99.6%, 99.3%
DRC, LVS, equivalence           pass                   pass
==============================  =====================  =====================

The equivalence check passes with the copied enable ORs. The surviving
mutants are those of run 17 (20, 24, 27 and 99), three of which the clock
gating testbench catches outside the sign-off draw.

Port skew is now worst at the reset branch registers beside shards 4 to 7
(u_reset_control.g_shard_pin[5].branch_n at 881.8 ps against the mean of
746.6 ps at SS), which are port registers through the asynchronous clear
of the reset synchronizer. The clock-pin slew miss is one leaf net of
shard 1's slice clock, driven from (287.9, 95.3) um, whose seven loads
span 100 um, from u_response_crossbar/g_shard[1].credit_return at 237.7
um to the response buffer's registers at 332 to 338 um.

The drop on VSS grew at the west side of the channel between the second
and third columns, where the clock buffers stand (clkbuf_1_0_1_core_clk
and delaybuf_118_core_clk at 242.46, 124.74 um). Over the shard rows that
channel still holds one pair of M5 straps (VSS at 247.16 um, VDD at
247.35 um): with the 5.4 um pitch the pairs at 241.76 um and 252.56 um
fall inside the shards' halos and are cut, as in run 17, where pdngen's
channel repair had put one pair at 246.35 um. In sign-off the cells beside
the strap stand 6.2 mV down on VSS, and the buffers 4.7 um west of it
12.1 mV: half of the drop is in the M1 and M2 rails. The maps are
runs/pictures/ir_top_vdd.png and ir_top_vss.png (own check, 1.25 times
full load).

Own checks
==========

The own checks ran in the second lane, from 06:23.

==================  ======  ====================================================
Check               Result  Figures
==================  ======  ====================================================
four-state          pass    no control output unknown after reset
clock gating        pass    2,918 core cycles; 14,000 gate cycles running,
                            41,616 stopped
scan shift, shard   pass    4 chains, 806 bits, none wrong
scan shift, top     pass    37 chains, 41,540 bits, none wrong
flat timing         fail    setup +11.0 ps at SS; hold -10.4 ps at FF on 81
                            endpoints, the output ports of pipelines 6 and 7
design share        pass    SLVT shard 0.7%, top 1.6%; utilization shard
                            56.7%, top 48.2%
power ratio         pass    idle 5.6%, quarter 34.5% of 65.8 mW; no SRAM
                            enabled at idle
IR drop             fail    top VSS 2.06% (14.4 mV) against 2.0%; top VDD
                            1.63%; shard 0.26% and 0.32%; sums 1.89% and
                            2.38% against 3.0%
==================  ======  ====================================================

Flat timing counts the port budgets from the register nearest the mean
arrival of every register, the shards' included (at FF
u_shard5/u_input.entry[0][155]), where sign-off counts them from the top's
own registers. Against that mean the egress registers of pipelines 6 and 7
launch early enough that hold at their output ports misses by up to
10.4 ps; sign-off reads those ports as met.

Not done, and next
==================

- The repair stage on the routed top was not run. On run 17's routed top
  it now runs to its end (the DRT-1231 stop was a kept wire cut on a pin
  at a gcell line), meets hold and gains setup, but adds slew pins (37 to
  82). It reports no wire estimate for the nets it changes (EST-0027);
  that is the first thing to change. Run 18's nine hold endpoints
  (24.7 ps in all) are its first use.
- Port skew: the reset branch registers stand beside shards 4 to 7 and are
  clocked late there. They are port registers through the reset
  synchronizer's clear, so they must be balanced with the hub's port
  registers or placed with them.
- Clock-pin slew: the slice clock leaf of shard 1 spans 100 um; the
  gated trees need the same cluster diameter as the main tree.
- Sign-off drop on VSS and the own check's VSS: an M5 offset that puts a
  strap pair at each side of every vertical channel, or the clock buffers
  kept off the channel's edge.
- Flat timing: its port budgets count from a mean that takes in the
  shards' registers, where sign-off's do not. Which reference the
  integration notes promise decides whether the check or the design
  changes.
- The shard's Liberty reads hold across the shard's edge about 15 ps more
  optimistic than flat timing (doc/integration.rst section 7.2); the
  top's repairs see the model, so paths from the shards' outputs need a
  margin of their own.
- The mutants of the top were drawn afresh on the new netlist; the
  survivors are run 17's.
