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

The routed top (run 18, the final report's routing picture): the eight
shards in an L, the hub along the south edge with the pipeline ports under
it, the register port and test pins on the west edge beside the hub, and
the crypto quarter empty at the north-east. The routed shard is
runs/pictures/shard_routed.png.

## Status

The design is not signed off. Run 18 (runs/18_top_floorplan.rst, commit
e5aa0e8 for the top's stages) rebuilt the top from its floorplan on run
17's shard, with the register port and test pins moved beside the hub, the
register units in a box at the hub's west end, denser M5 and M8 supply
straps, and the shard pin gates' enable logic moved to the gates. The
shard ends `signoff` with SIGNOFF PASS (29 checks, with the new die-area
goal). The top's global routes now end with no overflow (run 17: 179 in
17 gcells), and detailed route left no violation.

The top's sign-off of run 18 ends SIGNOFF OPEN: 26 checks pass, and ir,
slack, clocks and electrical fail only on pending rows. It closes the
sign-off drop on VDD (1.41%), and improves setup to +11.0 ps at SS, hold
to -3.4 ps at FF on 9 endpoints (run 17: -17.5 ps on 30), slew to 35 pins
(worst 0.452 ns against 0.681) and port skew to 135.2 ps (152.7). It
misses, each in `signoff/pending` with its figure: hold (port registers
into their class queues), slew, port skew, clock-pin slew at TT (91.5 ps
on one leaf net of a slice clock, new in this run) and the sign-off drop on
VSS (1.74% against 1.6%, at a clock buffer in the channel between the
second and third columns, worse than run 17's 1.56%). Flat timing fails
on hold at FF at the output ports of pipelines 6 and 7 (-10.4 ps against
flat timing's own mean clock arrival, which includes the shards'
registers), and the own IR drop fails on the top's VSS (2.06% against
2.0%; VDD 1.63%, met). The four-state, clock gating, scan shift, design
share and power ratio checks pass.

Run 18 is not one `make signoff` from an empty build folder: the top's
stages, its sign-off and the own checks were run target by target on the
build folder, with the shard's stages taken over from run 17.

The repair stage on the routed top runs to its end since the DRT-1231
cause was found (a kept wire cut on a pin at a gcell line), but on run
17's database it left 82 slew pins against 37, so it stays off and was not
run in run 18.

RTL freeze stands at commit 84c6534. The top's outline is fixed: an L in a
492.48 x 487.62 um bounding box (240,143 um2), with the north-east quarter
left for the crypto block. The shard's core is fixed with it at
106.92 x 114.21 um.

The next work is the repair stage's slew (it has no wire estimate for the
nets it changes, EST-0027) so that it can run for hold and slew; the port
skew, now worst at the reset branch registers beside shards 4 to 7; the
clock buffers in the channel between the
second and third columns, which set both drop figures; and the shard
views, whose hold arcs read about 15 ps more than flat timing across a
shard's edge.

The table gives each target with its figure and the run that measured
it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 18 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 18 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 27 of 30, 19 of 20; 99.6% lines, 99.3% branches | top sign-off, run 18 | met |
| Shard mutants (the shard's own draw), coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 17 of 20; 99.7% lines, 99.5% branches | shard sign-off, runs 16 and 17 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 29,953 synthesized, 28,676 placed | shard sign-off, runs 16 and 17 | met |
| Shard utilization at the start | 54% | 56.5% in the fixed core, with one flop per RTL register (57.2% placed) | floorplan and sign-off, runs 16 and 17 | over, a stated deviation forced by the fixed outline |
| Shard setup slack at SS, extracted | 0 ps | +19.5 ps | shard sign-off, runs 16 to 18 | met |
| Shard hold slack at FF, extracted | 0 ps | +7.7 ps | shard sign-off, runs 16 to 18 | met |
| Shard slew and capacitance | Liberty and SDC limits | no pin over | shard sign-off, runs 16 to 18 | met |
| Shard gate-level simulation | every run passes from four starts | passes | shard sign-off, runs 16 to 18 | met |
| Shard RTL against final netlist (rtl) | match | passes | shard sign-off, runs 16 to 18 | met |
| Top cells (planned 28,000; 15,000 before the count by unit) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 27,952 counted (31,339 synthesized with buffers), 46,765 final | top sign-off and design share, run 18 | met |
| Top placed setup slack at SS | at least -62 ps at placement | +60.4 ps | run 18 | met |
| Top setup and hold after the clock tree | 0 ps | +21.6 ps SS, +15.0 ps FF (estimated wires) | run 18 | met at that stage |
| Top global route | no overflow | none after the first route and after every repair | run 18 | met |
| Top detailed route | no violation | none left after 8 rounds, 87 minutes on 12 threads | run 18 | met |
| Top repair on the routed database | runs to its end | on run 17's routed top, 0 violations after seven rounds, 1 h 48 min on 6 threads; hold +5.2 ps at FF, slew pins at SS 37 to 82; off, not run in run 18 | run 17 | open |
| Top setup slack at SS, extracted | 0 ps | +11.0 ps | top sign-off, run 18 | met |
| Top hold slack at FF, extracted | 0 ps | -3.4 ps on 9 endpoints (port registers into their class queues), both modes | top sign-off, run 18 | open |
| Top slew and capacitance | Liberty and SDC limits | 35 slew pins at SS (worst 0.452 ns), no capacitance pin | top sign-off, run 18 | open |
| Top clocks | port skew at most 62.5 ps, clock-pin slew at most 60 ps | port skew 135.2 ps at SS (65 of 1,079 port registers over); clock-pin slew 91.5 ps at TT on 6 pins of one leaf net | top sign-off, run 18 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 pass; slack (hold), electrical (slew), clocks (port skew, clock-pin slew at TT) and ir (VSS) open, each on a pending row | top sign-off, run 18 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 | fixed outline, runs 11 and on | frozen |
| Block cells, placed (planned 215,000) | none | 276,173: the top's 46,765 final cells and 8 x 28,676 of the shard | design share, run 18 | over the plan, within both levels' size limits |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 5.6% of 65.8 mW; no SRAM enabled | power ratio on both final netlists, run 18 | met |
| Quarter-load standard-cell power | at most 40% of full load | 34.5% | power ratio on both final netlists, run 18 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.26% VDD, 0.32% VSS; top 1.63% VDD, 2.06% VSS; sum 1.89% VDD, 2.38% VSS | IR drop own check, run 18 | open (top VSS) |
| Static IR drop in sign-off, full load | top's share 1.6% | VDD 1.41%; VSS 1.74% (12.1 mV at a clock delay buffer in the channel between the second and third columns) | sign-off ir, run 18 | open (VSS) |
| Flat timing across both levels | no setup or hold miss | setup +11.0 ps at SS; hold -10.4 ps at FF on 81 endpoints, the output ports of pipelines 6 and 7 against flat timing's own mean arrival | flat timing, run 18 | open |
| SLVT share | at most 35% of cells | shard 0.7%, top 1.6% (both final) | design share, run 18 | met |
| Scan shift, both final netlists | every chain shifts | shard 4 chains, 806 bits; top 37 chains, 41,540 bits; none wrong | scan shift, run 18 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 18).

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
| `bash .ci/run` | what CI runs |

Build results go to `build/`, which is not committed. Stages rerun when
the content of their inputs changes. Every flow stage runs on a fixed
thread count, since the placer and router give other results at another
count: eight, and twelve for the top's detailed route, which runs alone.
The top's route can end with a repair stage on the routed, extracted
database, which reroutes the nets that it changes and the kept nets whose
wire is cut on a pin at a gcell line, and takes about 22 GB of memory. It
is off (`TOP_ROUTE_REPAIR=1` turns it on): its detailed route stopped on
such a pin in run 17, and the mended stage, run only on run 17's
database so far, left more slew pins than it found.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets
- `doc/interface.rst`: ports, messages, collisions, registers and resets
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the run table and records
