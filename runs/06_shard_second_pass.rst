==============================================
Run 06: Shard with a Registered Reset, to GDS
==============================================

The shard was rebuilt from synthesis to GDS (make final-shard, 8 threads)
on the RTL of commit 7b62a2c, in which the shard registers its rst_n pin
once before its reset tree, and the flow of commit c2a6404, whose repairs
keep 15% slew and capacitance margin and 25 ps setup margin. The routed
shard's views were then written one corner a session (make views-shard),
and the whole sign-off run followed (signoff run
signoff/hubnerite_shard.toml --record).

The stage times were: synthesis 90 s, scan mapping 12 s, floorplan 41 s,
power grid 18 s, global placement 182 s, placement 122 s, stitching 60 s,
clock tree 156 s, global route 275 s, detailed route 1,710 s, final stage
187 s and views 56 s.

Cause and fix
=============

In run 05, 46 of the 52 setup misses started at the rst_n pin, whose port
budget leaves 500 ps inside the shard, and passed a synchronous-reset
buffer tree of 70 to 80 loads per buffer. The pin now ends on one flop,
and the tree starts at that register with the whole period. The slew miss
of run 05 was one repair buffer sized on estimated wires with no margin.

::

   Stage              run 05 WNS ps   run 06 WNS ps
   placement               +17.3           +58.9
   clock tree               +2.9           +37.7
   global route            +10.7           +26.4
   routed, extracted       -62.2           +14.4

The final report, on extracted parasitics read for each corner, gave the
following figures.

::

   Corner   Check      WNS ps       TNS ps    Failing
   slow     max          14.4          0.0          0
   slow     min          34.6          0.0          0
   fast     max         207.2          0.0          0
   fast     min          13.0          0.0          0

   Corner   Clock pins          Min ps   Mean ps    Max ps Spread ps
   slow     registers 3486       262.4     273.6     296.5      34.1
   slow     srams 8              264.2     273.6     292.0      27.8
   fast     registers 3486       156.0     163.3     178.6      22.6
   fast     srams 8              152.6     157.7     167.8      15.1

   Slew violations            0
   Capacitance violations     0

Detailed route ended with no violation. The scan-shift simulation of the
final netlist (make scan-shift-shard) passed through all four chains of
871 and 872 flops, and its fault script caught an open and a stuck chain.

Sign-off
========

The whole run was made twice on the same layout. The first ran the
function checks on the testbench while the locks run was still being
written, and failed only on the four rows of run 05 that signoff/pending
still held (slack, electrical, gatesim and mutants passed on their items)
and on rtl. The rows were removed, and the second run, on the final
testbench of commit 2e1ac5b, ended SIGNOFF OPEN: 26 checks passed, rtl is
open, and frozen, antenna, rebuilt, levels, goals, faults and record had
nothing to judge. Its mutants check caught 26 of 30 in the shard's draw and
17 of 20 in control logic.

The main figures, written to runs/signoff.csv by the second run, are
listed in the following table. Power and drop rest on the SRAMs' stated 1.2 mW each
and their typical-only timing view, so they are estimates.

============================  ==================
Figure                        Value
============================  ==================
setup slack, SS               +14.4 ps
hold slack, FF                +13.0 ps
clock latency, skew           273.6 ps, 34.1 ps
port skew                     22.9 ps
utilization                   54.6%
cell area                     3,793.9 um2
wire length                   178,761 um
power (workload)              22.3 mW, of which SRAMs 17.1
IR drop                       0.22% (1.5 mV)
coverage                      99.7% lines, 99.5% branches
============================  ==================

The rtl check found that 1 of 104 outputs (rsp_data[62]), 967 of 2,221
registers and 336 of 344 SRAM inputs differ from the RTL, that 1,598 RTL
registers have no partner in the netlist (such as u_table.entry_set[15][6],
while u_table.way[0][0] is found only in the netlist), and that 653
registers stay undecided. Its proof step left an empty log and no
counterexample. The same netlist is proved equal to the synthesized one
(equiv), and every bench run passes on both netlists from four starts
(gatesim), so the mismatch is not diagnosed yet and stands in
signoff/pending.
