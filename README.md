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

The routed top (run 24, the final report's routing picture): the eight
shards in an L, the hub along the south edge with the pipeline ports under
it, the register port and test pins on the west edge beside the hub, and
the crypto quarter empty at the north-east. The routed shard is
runs/pictures/shard_routed.png.

## Status

The design is not signed off, and no release has been made. The figures
come from run 24 (runs/24_trim_step.rst): one `make signoff` with
`--record` at commit 032eb5d, on run 23's routed top after the repair
stage of commit 6eb9ac2 and the new trim step of the final stage, with
the shard of run 22 (its RTL, netlist and GDS have not changed since).
The RTL is that of commit e3a3b11.

The shard ends `signoff` with SIGNOFF PASS when run alone after the
lanes (`make signoff-shard`). In its lane of `make signoff`, beside the
top's final stage, the same shard failed the rtl check (5 registers that
synthesis removed as constant found no partner); the check alone on the
same build passed 7 of 7 items, and so did the shard's whole sign-off run
alone. Nothing of the shard changed between these runs; the cause of the
lane's failure was not found.

The top ends with SIGNOFF FAIL. Setup is met at every corner (+15.5 ps at
SS) and hold too (+9.2 ps at FF); rtl, equiv, drc, lvs, ir, gatesim,
bench, coverage and mutants pass. Its slack check failed only on the
pending row of run 23's hold miss, which matches nothing now and was
removed, and its levels check on the shard's report of the lane. The
misses, each in `signoff/pending` with its figure:

- slew, 2 pins at every corner (worst 0.508 ns at SS against 0.32), the
  inputs of the repair stage's slew buffers on the reset pin nets of
  shards 6 and 7, fed by 233 um of M2 and M3 around shard 4;
- port skew, 74.0 ps at SS and 64.0 ps at TT against 62.5 ps, on 1 of
  1,079 port registers, shard 7's reset pin branch, whose clock leaf sits
  beyond 238 um of clock wire across shard 1.

Flat timing across both levels passes (setup +15.5 ps at SS, hold +2.7 ps
at FF). `make handoff` gathered both levels' views and its check failed,
42 of 47 items passed: the shard's fast view reads hold on a shard-to-top
path 18.8 ps better than flat timing (limit 10 ps), and four comparisons
were not settled by flat timing's list of 40 paths a group. With the new pending rows, `signoff run --only
slack,clocks,electrical,levels` on run 24's build, after the shard's
sign-off alone, gives slack and levels PASS, clocks and electrical OPEN:
the two rows above are then the top's only misses in run 24.

Changes since run 23:

- The final stage runs a trim step (flow/hubnerite_dir/trim.tcl) on the
  extraction of the repaired top: setup by Vt swaps only, slew buffers
  halfway along a net's routed path, late port registers moved up one
  clock level where the clock's slew allows, and hold with setup
  protected. In run 24 it swapped 2 cells and added 2 slew buffers: setup
  at SS went from -4.2 to +15.5 ps and slew pins from 4 to 2.
- The repair stage's database of 6eb9ac2 was kept: the only later change
  to its script is one blank line, and its stage key was adopted.

CI (`bash .ci/run` in a clean clone with an empty HOME) passed at 1fb0b2d,
which differs from the head only in a comment of flow/hubnerite_dir.mk.

RTL freeze stood at commit 84c6534; the RTL changes since were made
against the frozen outline, which still holds: an L in a 492.48 x 487.62
um bounding box (240,143 um2), with the north-east quarter left for the
crypto block. The shard's core is fixed with it at 106.92 x 114.21 um,
which the netlist fills to 57.7%.

The table gives each target with its figure and the run that measured
it. Rows that name an earlier run were not measured again in run 24.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 24 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 24 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 26 of 30, 19 of 20; 99.8% of lines, 99.7% of branches | top sign-off, run 24 | met |
| Shard mutants (the shard's own draw), coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 17 of 20; coverage passes | shard sign-off, runs 22 and 24 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 30,597 synthesized, 28,854 placed | shard sign-off and design share, run 22 | met |
| Shard utilization at the start | 54% | 57.7% in the fixed core, with one flop per RTL register | floorplan, run 22 | over, a stated deviation forced by the fixed outline |
| Shard setup slack at SS, extracted | 0 ps | +19.5 ps | shard sign-off, run 22 | met |
| Shard hold slack at FF, extracted | 0 ps | +8.3 ps | shard sign-off, run 22 | met |
| Shard slew and capacitance | Liberty and SDC limits | no pin over | shard sign-off, runs 16 to 21 | met |
| Shard gate-level simulation | every run passes from four starts | passes | shard sign-off, run 24 | met |
| Shard RTL against final netlist (rtl) | match | passes alone (7 of 7 items); failed once in its lane of make signoff (above) | shard sign-off, run 24 | met alone, not in the lane |
| Top cells (planned 28,000; 15,000 before the count by unit) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 28,441 counted (31,978 synthesized with buffers), 48,266 final | top sign-off and design share, runs 23 and 24 | met |
| Top placed setup slack at SS | at least -62 ps at placement | +35.2 ps | run 19 (placement reused in runs 20 and 21) | met |
| Top setup and hold after the clock tree | 0 ps | +26.6 ps SS, +2.7 ps FF | run 23 | met at that stage |
| Top global route | no overflow | none; 661 hold buffers | run 23 | met |
| Top detailed route | no violation | none left; -0.8 ps SS, -17.6 ps FF before repair | run 23 | met |
| Top repair on the routed database | runs to its end | repair stage of 6eb9ac2: 49 clock buffers, 240 slew buffers, 1 shard-pin delay cell, 0 violations (39 minutes); trim step: 2 Vt swaps, 2 slew buffers, 0 violations | runs 23 and 24 | met |
| Top setup slack at SS, extracted | 0 ps | +15.5 ps | top sign-off, run 24 | met |
| Top hold slack at FF, extracted | 0 ps | +9.2 ps | top sign-off, run 24 | met |
| Top slew and capacitance | Liberty and SDC limits | 2 slew pins at every corner (worst 0.508 ns at SS), no capacitance pin | top sign-off, run 24 | open |
| Top clocks | port skew at most 62.5 ps, clock-pin slew at most 60 ps | port skew 74.0 ps at SS, 64.0 ps at TT on 1 of 1,079 port registers; clock-pin slew met | top sign-off, run 24 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 pass; slack fails on a stale pending row only, levels on the shard's lane report; clocks and electrical open | top sign-off, run 24 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 | fixed outline, runs 11 and on | frozen |
| Block cells, placed (planned 215,000) | none | 279,098: the top's 48,266 final cells and 8 x 28,854 of the shard | design share, run 24 | over the plan, within both levels' size limits |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 5.0% of 77.19 mW; no SRAM enabled | power ratio on both final netlists, run 24 | met |
| Quarter-load standard-cell power | at most 40% of full load | 35.0% | power ratio on both final netlists, run 24 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.27% VDD, 0.25% VSS; top 1.21% VDD, 1.42% VSS; sum 1.49% VDD, 1.67% VSS | IR drop own check, run 24 | met |
| Static IR drop in sign-off, full load | top's share 1.6% | worst rail 1.45% (10.13 mV, VSS) | sign-off ir, run 24 | met |
| Flat timing across both levels | no setup or hold miss | setup +15.5 ps at SS, hold +2.7 ps at FF | flat timing, run 24 | met |
| Hand-off views against flat timing | within 10 ps, each comparison settled | 42 of 47 items pass; shard fast view 18.8 ps optimistic on shard-to-top hold; 4 comparisons not settled by 40 flat paths a group | make handoff, run 24 | open |
| SLVT share | at most 35% of cells | shard 0.9%, top 1.7% (both final) | design share, run 24 | met |
| Scan shift, both final netlists | every chain shifts | shard 804 bits; top 44,770 bits; none wrong | scan shift, run 24 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 24).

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
database on unrepaired. The final stage extracts the repaired top in a
session of its own and runs a trim step on that extraction
(`flow/hubnerite_dir/trim.tcl`, report `trim.txt`): late port registers
moved up one clock level where the clock's slew allows, a buffer halfway
along the routed path of each net over the slew limit, setup by Vt swaps
only, hold with setup protected, then a route of only the nets it
changed (about 25 minutes and 24 GB on twelve threads in run 24).

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets
- `doc/interface.rst`: ports, messages, collisions, registers and resets
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the run table and records
