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

The design is not signed off. Run 17 (runs/17_top_global_route.rst,
commits d59f076 and cc160b5) is one `make signoff` from an empty build
folder, the first since run 12 to route the top and to run every check
at both levels. The shard ends `signoff` with SIGNOFF PASS (27 checks),
with run 16's figures. The top's first global route ends with an
overflow of 179 (M4 115, M6 60, M2 4) in 17 gcells, all at the west end
of the channel between the first two shard rows; global route now allows
that congestion after its repairs, and detailed route left no violation.
The repair stage on the routed top stopped on a pin without an access
point (DRT-1231): a kept wire cut on the pin at a gcell line. With such
nets rerouted, the stage ran to its end on run 17's routed top with no
violation left, and fixed hold (+5.2 ps at FF), but left 82 slew pins at
SS against 37, likely because it has no wire estimate for the nets it
changes (EST-0027). It stays off.

The top's sign-off ends SIGNOFF FAIL. Size (27,952 counted cells) and
levels are closed, and their pending rows were removed after the run. Its
misses, each in `signoff/pending` with its figure, are hold at FF (-17.5
ps on 30 scan endpoints), slew (37 pins at SS), port skew (152.7 ps at
SS) and the sign-off drop (1.87% VDD against 1.6%). Of the own checks,
flat timing (the same hold paths) and the own IR drop (top VDD 2.14%
against 2.0%) fail; the four-state, clock gating, scan shift, design
share and power ratio checks pass, and every own check's fault target
saw its check fail. A second whole run of the top's sign-off on run 17's
build, with the pending rows as they now stand, ended SIGNOFF OPEN: 27
checks pass, and ir, slack, clocks and electrical fail only on pending
rows (runs/17_top_global_route.rst).

RTL freeze stands at commit 84c6534. The top's outline is fixed: an L in a
492.48 x 487.62 um bounding box (240,143 um2), with the north-east quarter
left for the crypto block. The shard's core is fixed with it at
106.92 x 114.21 um.

The next work is the repair stage on the routed top in a whole run, which
was written for the hold and slew misses; the port skew, which grew from
83.1 ps in run 12 to 152.7 ps, its cause not yet read; the top's VDD drop
in both IR checks; and the congestion at the west end of the first
channel.

The table gives each target with its figure and the run that measured
it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 17 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 17 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 27 of 30, 19 of 20; 99.6% lines, 99.3% branches | top sign-off, run 17 | met |
| Shard mutants (the shard's own draw), coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 17 of 20; 99.7% lines, 99.5% branches | shard sign-off, runs 16 and 17 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 29,953 synthesized, 28,676 placed | shard sign-off, runs 16 and 17 | met |
| Shard utilization at the start | 54% | 56.5% in the fixed core, with one flop per RTL register (57.2% placed) | floorplan and sign-off, runs 16 and 17 | over, a stated deviation forced by the fixed outline |
| Shard setup slack at SS, extracted | 0 ps | +19.5 ps | shard sign-off, runs 16 and 17 | met |
| Shard hold slack at FF, extracted | 0 ps | +7.7 ps | shard sign-off, runs 16 and 17 | met |
| Shard slew and capacitance | Liberty and SDC limits | no pin over | shard sign-off, runs 16 and 17 | met |
| Shard gate-level simulation | every run passes from four starts | passes | shard sign-off, runs 16 and 17 | met |
| Shard RTL against final netlist (rtl) | match | passes | shard sign-off, runs 16 and 17 | met |
| Top cells (planned 15,000) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 27,952 counted (31,339 synthesized with buffers), 47,660 final | top sign-off and design share, run 17 | met |
| Top placed setup slack at SS | at least -62 ps at placement | +39.3 ps | run 17 | met |
| Top setup and hold after the clock tree | 0 ps | +26.4 ps SS, +15.0 ps FF (estimated wires) | run 17 | met at that stage |
| Top global route | no overflow | overflow of 179 (M4 115, M6 60, M2 4) in 17 gcells after the first route, 25 gcells after the repairs, all at the west end of the first channel; kept for detailed route | run 17 | open |
| Top detailed route | no violation | none left after 8 rounds, 77 minutes on 12 threads | run 17 | met |
| Top repair on the routed database | runs to its end | on run 17's routed top, 0 violations after seven rounds, 1 h 48 min on 6 threads; hold +5.2 ps at FF, slew pins at SS 37 to 82; off in make runs | run 17 | open |
| Top setup slack at SS, extracted | 0 ps | +6.4 ps | top sign-off, run 17 | met |
| Top hold slack at FF, extracted | 0 ps | -17.5 ps on 30 scan endpoints (egress to ingress and register flops), both modes | top sign-off, run 17 | open |
| Top slew and capacitance | Liberty and SDC limits | 37 slew pins at SS (worst 0.681 ns at a flop's scan input, 0.673 ns at a long-wire buffer), no capacitance pin | top sign-off, run 17 | open |
| Top clocks | port skew at most 62.5 ps, clock-pin slew at most 60 ps | port skew 152.7 ps at SS (94 of 1080 port registers over); clock-pin slew met | top sign-off, run 17 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL in the run (24 pass; size and levels closed, their rows removed); SIGNOFF OPEN on the second run: 27 pass, slack (hold), electrical, clocks and ir open | top sign-off, run 17 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 | fixed outline, runs 11 and on | frozen |
| Idle standard-cell power | at most 15% of full load | 6.1% of 66.3 mW | power ratio on both final netlists, run 17 | met |
| Quarter-load standard-cell power | at most 40% of full load | 34.8% | power ratio on both final netlists, run 17 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.26% VDD, 0.32% VSS; top 2.14% VDD, 1.76% VSS; sum 2.40% VDD, 2.08% VSS | IR drop own check, run 17 | open (top VDD) |
| Static IR drop in sign-off, full load | top's share 1.6% | 1.87% VDD (13.1 mV at a clock delay buffer near the hub's middle); VSS met | sign-off ir, run 17 | open |
| Flat timing across both levels | no setup or hold miss | setup +6.4 ps at SS; hold -17.5 ps at FF (the top's scan paths), and -0.9 ps from u_shard4 into the register port | flat timing, run 17 | open |
| SLVT share | at most 35% of cells | shard 0.7%, top 1.9% (both final) | design share, run 17 | met |
| Scan shift, both final netlists | every chain shifts | shard 4 chains, 806 bits; top 37 chains, 41,540 bits; none wrong | scan shift, run 17 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 17).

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
