# Hubnerite-DIR

Hubnerite-DIR is the connection-line ownership directory of an
eight-pipeline DPU. It records which pipeline owns each 32-bit
connection-line index, so that a line lives in one pipeline's context cache
at a time, and recalls a line from its owner when another pipeline acquires
it. The top level, `hubnerite_dir`, holds eight pipeline ports with
credit-based 64-bit request and response channels, line-to-shard hashing,
the request and response crossbars and a register port on its own clock.
The partition, `hubnerite_shard`, is one eighth of the directory: 256 sets
of eight ways in eight 256x32 SRAMs with SEC-DED protection, a transaction
table of in-flight recalls, per-line wait queues and the recall engine. It
is hardened once and placed eight times. The target is ASAP7 at 800 MHz.

![Routed top](runs/pictures/top_routed.png)

The routed top (run 23, the final report's routing picture): the eight
shards in an L, the hub along the south edge with the pipeline ports under
it, the register port and test pins on the west edge beside the hub, and
the crypto quarter empty at the north-east. The routed shard is
runs/pictures/shard_routed.png.

## Status

The design is not signed off, and no release has been made. The top's
figures come from run 23 (runs/23_repair_stage.rst): the top laid out
again from synthesis at commit 133d385 with `make views-top`, then its
`signoff` with `--record` and the project's own checks as the last lanes
of `make signoff`. The shard's come from run 22 (runs/22_mended_rtl.rst),
one `make signoff` from an empty build folder at commit ecc42b4; the
shard's RTL, netlist and GDS have not changed since. The RTL is that of
commit e3a3b11.

The shard ends `signoff` with SIGNOFF PASS. The top ends with SIGNOFF
FAIL. The rtl check now passes on the final netlist (it failed only on
the stale pending rows of run 22, since removed), setup is met at every
corner (+0.03 ps at SS), and drc, lvs, ir, gatesim, equiv, bench,
coverage and mutants pass. The misses, each now in `signoff/pending` with
its figure:

- hold, -5.5 ps at FF on one scan path between two shard reset branch
  registers, whose capture clock passes a slew buffer that the repair
  stage put in after hold repair; flat timing fails on the same path;
- slew, 48 pins at SS (worst 0.547 ns against 0.32), nearly all at the
  inputs of the repair stage's slew buffers, which a shard pin's load
  position placed far from their midpoints;
- port skew, 112.9 ps at SS on 1 of 1,079 port registers, shard 7's reset
  pin branch (run 22: 110 registers).

The slew buffers' placement by pin position and their move ahead of hold
repair (commits 75699db and 6eb9ac2) came after run 23 and have not been
routed, so the flow at the head differs from run 23's in that step.
With the pending rows at run 23's figures, `signoff run --only
slack,clocks,electrical` on run 23's build gives all three OPEN. After run 23's sign-off, the head's repair stage was run once on run
23's routed top (through a dependency of an own check): route clean, and
the flow's final report reads 4 slew pins, hold +9.2 ps at FF and setup
-4.2 ps at SS on 5 endpoints. `signoff` has not judged that database.
The own fault targets and the routed floorplan check were not run on
run 23.

Changes since run 22:

- The rtl check's failure at the top is explained and mended in the
  flow. u_control_registers.access_rdata has no reset, and the top's
  synthesis stored it inverted, so the check started it at the opposite
  value to the RTL's and then paired few registers. Kept in its polarity
  (commit a0a37df), the synthesized top is proved equal to the RTL: 569 of
  569 outputs, 8,616 of 8,616 registers and 944 of 944 shard inputs
  (`signoff run --only rtl` on the synthesized database).
- The repair stage on the routed top gives each clock leaf of early port
  registers a buffer, buffers each load over the slew limit, and reroutes
  nets that the router leaves in violation. On a copy of run 22's routed
  database it left no slew pin at any corner and 4 port registers over
  the skew limit at SS (111 before), timed by the project's own OpenSTA
  script, not by `signoff`. In run 23 the port registers improved as
  there, and slew and hold did not (above).
- The floorplan check no longer counts the long-wire buffers that repair
  puts in a unit's hierarchy as the unit's cells. On run 22's databases
  every floorplan target of the placed and the routed top then passes,
  and the fault target catches every fault.
- Each surviving mutant was read (design specification, section 15):
  four change only a clock gate and are caught by the clock gating
  testbench, five change an entry that is written again before it is
  read (proved for three, shown in simulation only for two), and one needs a victim search that the design's own assertion
  rejects. None was found that the sign-off testbench can catch, and no test was
  added to it.
- Interface specification 2.1 names the reg_clk edge at which a core
  reset stops an access as the one moment csr_rdata changes without
  csr_ack.

CI (`bash .ci/run` in a clean clone with an empty HOME) passed at c34882c,
whose flow and checks differ from the head only in the repair stage.

RTL freeze stood at commit 84c6534; the RTL changes since were made
against the frozen outline, which still holds: an L in a 492.48 x 487.62
um bounding box (240,143 um2), with the north-east quarter left for the
crypto block. The shard's core is fixed with it at 106.92 x 114.21 um,
which the netlist fills to 57.7%.

The table gives each target with its figure and the run that measured
it. Rows that name an earlier run were not measured again in run 23.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 23 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 23 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 26 of 30, 19 of 20; 99.8% of lines, 99.7% of branches | top sign-off, run 23 | met |
| Shard mutants (the shard's own draw), coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 17 of 20; coverage passes | shard sign-off, run 22 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 30,597 synthesized, 28,854 placed | shard sign-off and design share, run 22 | met |
| Shard utilization at the start | 54% | 57.7% in the fixed core, with one flop per RTL register | floorplan, run 22 | over, a stated deviation forced by the fixed outline |
| Shard setup slack at SS, extracted | 0 ps | +19.5 ps | shard sign-off, run 22 | met |
| Shard hold slack at FF, extracted | 0 ps | +8.3 ps | shard sign-off, run 22 | met |
| Shard slew and capacitance | Liberty and SDC limits | no pin over | shard sign-off, runs 16 to 21 | met |
| Shard gate-level simulation | every run passes from four starts | passes | shard sign-off, runs 16 to 21 | met |
| Shard RTL against final netlist (rtl) | match | passes | shard sign-off, runs 16 to 21 | met |
| Top cells (planned 28,000; 15,000 before the count by unit) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 28,441 counted (31,978 synthesized with buffers), 48,264 final | top sign-off and design share, run 23 | met |
| Top placed setup slack at SS | at least -62 ps at placement | +35.2 ps | run 19 (placement reused in runs 20 and 21) | met |
| Top setup and hold after the clock tree | 0 ps | +26.6 ps SS, +2.7 ps FF | run 23 | met at that stage |
| Top global route | no overflow | none; 661 hold buffers | run 23 | met |
| Top detailed route | no violation | none left; -0.8 ps SS, -17.6 ps FF before repair | run 23 | met |
| Top repair on the routed database | runs to its end | 49 clock buffers, 297 hold buffers, 240 slew buffers; 0 violations left, 32 minutes on 12 threads (third start) | run 23 | met |
| Top setup slack at SS, extracted | 0 ps | +0.03 ps | top sign-off, run 23 | met |
| Top hold slack at FF, extracted | 0 ps | -5.5 ps on 1 endpoint, both modes | top sign-off, run 23 | open |
| Top slew and capacitance | Liberty and SDC limits | 48 slew pins at SS (worst 0.547 ns), no capacitance pin | top sign-off, run 23 | open |
| Top clocks | port skew at most 62.5 ps, clock-pin slew at most 60 ps | port skew 112.9 ps at SS on 1 of 1,079 port registers; clock-pin slew met | top sign-off, run 23 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 pass; slack (hold) fails, rtl fails on stale pending rows only; clocks and electrical open | top sign-off, run 23 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 | fixed outline, runs 11 and on | frozen |
| Block cells, placed (planned 215,000) | none | 279,096: the top's 48,264 final cells and 8 x 28,854 of the shard | design share, run 23 | over the plan, within both levels' size limits |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 5.1% of 77.25 mW; no SRAM enabled | power ratio on both final netlists, run 23 | met |
| Quarter-load standard-cell power | at most 40% of full load | 35.0% | power ratio on both final netlists, run 23 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.27% VDD, 0.25% VSS; top 1.19% VDD, 1.25% VSS; sum 1.46% VDD, 1.50% VSS | IR drop own check, run 23 | met |
| Static IR drop in sign-off, full load | top's share 1.6% | worst rail 1.45% (10.13 mV) | sign-off ir, run 23 | met |
| Flat timing across both levels | no setup or hold miss | setup 0.0 ps, hold -5.5 ps at FF on the top's scan path | flat timing, run 23 | open |
| SLVT share | at most 35% of cells | shard 0.9%, top 1.7% (both final) | design share, run 23 | met |
| Scan shift, both final netlists | every chain shifts | shard 804 bits; top 44,770 bits; none wrong | scan shift, run 23 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 23).

## Tools

The project needs the installed tools of the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest,
Debian's `rumur` for the protocol models, and the `signoff` command, which
is the project's sign-off.

## Running

| Command | What it does |
|---|---|
| `make test` | reference-model tests, four-state reset simulation, the clock gating check, and `signoff run --only lock,design,bench` on the top |
| `make ci-function`, `make ci-flow` | the two halves of CI |
| `make model` | both Murphi protocol models and their rule-removing variants (about 8 minutes) |
| `make place-shard`, `make final-shard`, `make views-shard` | the shard through placement; through clock tree, routing and GDS; its views from the routed database |
| `make place-top`, `make cts-top`, `make final-top`, `make views-top` | the same stages of the top, which reads the shard's views |
| `make signoff-shard`, `make signoff-top` | the whole `signoff` run of one level |
| `make signoff` | both levels from RTL to GDS, `signoff` on the shard and then the top, and the project's own checks, each run even when an earlier one fails |
| `make handoff` | GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and both modes' SDC of both levels in `build/handoff`, checked against the routed databases, the view logs and flat timing |
| `make handoff-check`, `make handoff-fault` | the same gathering and check on a finished build folder (`HANDOFF_BUILD`), and the check on damaged hand-offs, each of which must fail it |
| `make four-state`, `make scan-shift-shard`, `make scan-shift-top` | the four-state reset simulation, and the scan shift through every chain of each level's final netlist |
| `make clock-gating`, `make clock-gating-fault` | the first-level clock gates against their enables on the RTL, and the same check on RTL copies with planted gate faults, each of which must fail it |
| `make flat-timing`, `make design-share`, `make power-ratio`, `make ir-drop` | flat timing of both levels, the Vt share, utilization and clock tree of each level, the idle and quarter-load power ratios with each level's power and the SRAMs enabled, and the static IR drop at 1.25 times full load; each has a `-fault` target that must see it fail on damaged inputs |
| `make ir-pictures` | the four drop maps of the last `ir-drop` run to `runs/pictures` |
| `make layer-rc-fit` | refits `flow/hubnerite_dir/layer_rc_fit.tcl`, the layer values that the top's tree and global route read, from the routed top in `build/` (not part of the build) |
| `bash .ci/run` | what CI runs |

Build results go to `build/`, which is not committed. Stages rerun when
the content of their inputs changes. Every flow stage runs on a fixed
thread count, since the placer and router give other results at another
count: eight, and twelve for the top's detailed route, which runs alone.
The top's route ends with a repair stage on the routed, extracted
database: a clock buffer on each leaf whose port registers are clocked
early, hold repair and setup repair by sizing on the extraction, a
buffer for each load over the slew limit, then a reroute of the nets that
it changes and of the kept nets whose wire is cut on a pin at a gcell
line, with the wires of any net that the router leaves in violation
removed and routed again. Its router takes about 23 GB of memory, so
it must not run beside the top's sign-off or flat timing (run 20's first
start was killed for memory there). `TOP_ROUTE_REPAIR=0` passes the routed
database on unrepaired.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets
- `doc/interface.rst`: ports, messages, collisions, registers and resets
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the run table and records
