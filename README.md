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

![Routed shard](runs/pictures/shard_routed.png)

The routed shard (run 12), as a placement picture: the eight 256x32 SRAMs
along the north edge, the logic below them, and the pins on the south edge.

![Routed top](runs/pictures/top_routed.png)

The routed top (run 12, the final report's routing picture): the eight
shards in an L, the hub along the south edge, the pipeline ports on the
south and west edges, and the crypto quarter empty at the north-east.

## Status

The design is not signed off. Run 12 built both levels from an empty
build folder with the frozen RTL and judged them by one `make signoff`
(commit f4ec4bb: RTL of commit 84c6534, the flow of run 11 with the
shard's core height fixed). The figures below come from that run
(runs/12_frozen_rtl.rst) unless a row names another.

RTL freeze stands at commit 84c6534. The top's outline is fixed: an L in a
492.48 x 487.62 um bounding box (240,143 um2), with the north-east quarter
left for the crypto block. The shard's core is fixed with it at
106.92 x 114.21 um, so that three shards and their channels fit the
outline's height.

The shard is routed and meets setup (+33.1 ps at SS) and hold (+10.2 ps
at FF) on extracted wires. Its whole `signoff` run ends SIGNOFF FAIL: 25
checks pass, electrical fails on 33 slew pins at FF (worst 344 ps against
320, the loads of one placement buffer with 114 inputs), and rtl is open
as before.

The top is routed with one marker left by the router (an M2 spacing
between VDD and a clock delay net). On extracted wires it meets setup
(+4.2 ps at SS) and hold (+8.5 ps at FF) for the first time, and flat
timing across both levels passes (setup +4.2 ps, hold +2.2 ps on the reset
branch into shard 0, which missed by 10.6 ps in run 11). Its whole
`signoff` run ends SIGNOFF FAIL, and only because the pending row of slack
no longer covers a miss: 24 checks pass, and size, clocks, electrical, ir
and levels are open, each on its row in `signoff/pending` with its figure.
Of the own checks, scan shift through every chain of both levels, the
four-state check, flat timing, the design share, the power ratios and the
IR drop pass.

Five flow changes landed after run 12, each answering one of its misses
or run 11's, and have not been through a `make signoff` yet. Each was
tried alone against run 11's inputs, as its record says:

- The shard's synthesis maps the transaction table's and wait queues'
  arrays entry by entry and keeps every flop, so that each RTL register
  has its own flop. The shard's rtl check passed on the synthesized
  database (runs/13). The netlist grows to 29,953 cells and fills the
  fixed core to 56.6%, above the 54% that the partition was sized at.
- The shard's repairs keep 25% of slew in hand, where 15% left run 12's
  33 slew pins.
- The top's synthesis stores flops inverted, so that QN drives ports and
  shards without an inverter: 27,952 cells against the 30,000 ceiling
  (30,538 before), with placed setup +39.3 ps against +37.6 (runs/14).
- The top's clock tree moves each register to the nearest leaf buffer of
  its tree and each leaf buffer to its registers, in place of the
  long-wire repair after the tree: on estimated wires the port registers
  lie within 39.3 ps of the mean at SS and the worst clock-pin slew is
  40.4 ps at TT (runs/15).
- A repair stage on the routed, extracted top mends slew, setup and hold
  and reroutes only the nets that it touched, and gives a delay cell to
  each shard pin with under 25 ps of hold at FF. A trial on run 11's
  routed top was stopped a third of the way through its detailed route to
  free memory for run 12. On run 12's routed top its repair half changed
  59 cells and 119 nets; its detailed route has not yet run there.

The Murphi pipeline model now issues CLEAR_WAY and checks the way locks
across it. `make model` passes, and its three new variants, each
without part of the lock rules, fail as they must
(doc/protocol_model.rst).

The next work is a `make signoff` with these changes, which will take
about an hour longer than run 12's 5 h 35 min with the repair stage; then
sign-off's drop on the top (2.27% VDD against the top's 1.6%, with each
shard's power at one node), and whatever the new run leaves. A pending
row under which nothing fails is itself a failure of sign-off, as slack's
was in run 12, so each row goes as soon as a run shows its miss closed.

The table gives each target with its figure and the run that measured
it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 12 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 12 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 27 of 30, 19 of 20; 99.6% lines, 99.3% branches | top sign-off, run 12 | met |
| Shard mutants (the shard's own draw), coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 17 of 20; 99.7% lines, 99.5% branches | shard sign-off, run 12 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 28,148 synthesized, 26,938 final | run 12 | met |
| Shard utilization at the start | 54% | 54.3% in the fixed core; 56.6% with the kept registers (run 13, not through the layout) | floorplan, run 12 | met in run 12; over with the landed change |
| Shard setup slack at SS, extracted | 0 ps | +33.1 ps | run 12 | met |
| Shard hold slack at FF, extracted | 0 ps | +10.2 ps | run 12 | met |
| Shard slew and capacitance | Liberty and SDC limits | 33 slew pins at FF (worst 344 ps against 320), 25 at SS; no capacitance pin | shard sign-off, run 12 | open |
| Shard gate-level simulation | every run passes from four starts | passes | run 12 | met |
| Shard RTL against final netlist (rtl) | match | 990 of 2,344 registers differ; passes on the synthesized database with the landed change (run 13) | shard sign-off, run 12 | open |
| Top cells (planned 15,000) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 30,538 synthesized, 51,481 final; 27,952 with the landed change (run 14, not through the layout) | size check, run 12 | open |
| Top placed setup slack at SS | at least -62 ps at placement | +34.8 ps | run 12 | met |
| Top setup and hold after the clock tree | 0 ps | +15.6 ps SS, +13.6 ps FF (estimated wires) | run 12 | met at that stage |
| Top global route | no overflow | none | run 12 | met |
| Top detailed route | no violation | one marker left (M2 spacing, VDD to a clock delay net), 2 h 11 min on 12 threads | run 12 | open |
| Top setup slack at SS, extracted | 0 ps | +4.2 ps | top sign-off, run 12 | met |
| Top hold slack at FF, extracted | 0 ps | +8.5 ps | top sign-off, run 12 | met |
| Top slew and capacitance | Liberty and SDC limits | 37 slew pins at SS (worst 0.395 ns at a long-wire buffer's input), no capacitance pin | top sign-off, run 12 | open |
| Top clocks | port skew at most 62.5 ps, clock-pin slew at most 60 ps | port skew 83.1 ps at SS (5 port registers over), clock-pin slew 70.0 ps at TT on 18 pins | top sign-off, run 12 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on slack's stale pending row; 24 checks pass; size, clocks, electrical, ir and levels open | run 12 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 | fixed outline, runs 11 and on | frozen |
| Idle standard-cell power | at most 15% of full load | 5.2% of 62.7 mW | power ratio on both final netlists, run 12 | met |
| Quarter-load standard-cell power | at most 40% of full load | 34.3% | power ratio on both final netlists, run 12 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.25% VDD, 0.24% VSS; top 1.87% VDD, 1.90% VSS; sum 2.12% VDD, 2.14% VSS | IR drop own check, run 12 | met |
| Static IR drop in sign-off, full load | top's share 1.6% | 2.27% VDD, 1.87% VSS, each shard's power at one node | sign-off ir, run 12 | open |
| Flat timing across both levels | no setup or hold miss | setup +4.2 ps at SS, hold +2.2 ps at FF (the reset branch into shard 0) | flat timing, run 12 | met |
| SLVT share | at most 35% of cells | shard 0.5%, top 2.2% (both final) | design share, run 12 | met |
| Scan shift, both final netlists | every chain shifts | shard 4 chains, 806 bits; top 37 chains, 44,836 bits; none wrong | scan shift, run 12 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 12).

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
| `make handoff` | GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and both modes' SDC of both levels in `build/handoff` |
| `make four-state`, `make scan-shift-shard`, `make scan-shift-top` | the four-state reset simulation, and the scan shift through every chain of each level's final netlist |
| `make clock-gating`, `make clock-gating-fault` | the first-level clock gates against their enables on the RTL, and the same check on RTL copies with planted gate faults, each of which must fail it |
| `make flat-timing`, `make design-share`, `make power-ratio`, `make ir-drop` | flat timing of both levels, the Vt share, utilization and clock tree of each level, the idle and quarter-load power ratios, and the static IR drop at 1.25 times full load; each has a `-fault` target that must see it fail on damaged inputs |
| `bash .ci/run` | what CI runs |

Build results go to `build/`, which is not committed. Stages rerun when
the content of their inputs changes. Every flow stage runs on a fixed
thread count, since the placer and router give other results at another
count: eight, and twelve for the top's detailed route, which runs alone.
The top's route ends with a repair stage on the routed, extracted
database, which reroutes only the nets that it changes and takes about
20 GB of memory.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets
- `doc/interface.rst`: ports, messages, collisions, registers and resets
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the run table and records
