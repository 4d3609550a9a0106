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

The routed top (run 19, the final report's routing picture): the eight
shards in an L, the hub along the south edge with the pipeline ports under
it, the register port and test pins on the west edge beside the hub, and
the crypto quarter empty at the north-east. The routed shard is
runs/pictures/shard_routed.png.

## Status

The design is not signed off, and no release has been made. Run 19
(runs/19_make_signoff.rst) is one `make signoff` from an empty build
folder in a clean clone, on commit e81ce96, restarted once at the top's
global route (see the record). The shard ends `signoff` with SIGNOFF PASS.
The top's global route ends with no overflow and detailed route with no
violation.

The top's sign-off of run 19 ends SIGNOFF FAIL: 25 checks pass, ir fails
only because its pending row no longer has a miss under it, slack fails
on a new setup miss and on hold beyond run 18's figure, and clocks and
electrical are open on their pending rows. The pending rows now carry run
19's figures and the IR rows are removed. `signoff run --only
slack,ir,clocks,electrical` on run 19's build with them gives ir PASS and
slack, clocks and electrical OPEN, so the remaining checks fail only on
pending rows. The whole sign-off has not been run again with these rows.

Run 19 closes the static IR drop. The sign-off drop is 1.24% on VDD and
1.42% on VSS against the top's 1.6% share, and the own check at 1.25
times full load gives sums of 1.24% and 1.49% against 3.0%. The M5 strap
pairs now stand on both sides of the channel where run 18's VSS drop
peaked. Port skew is over on one register only (run 18: 65).

The top misses, each in `signoff/pending` with its figure:

- hold at FF, -39.1 ps on 598 endpoints (run 18: -3.4 ps on 9), pipeline
  1's port registers into its class queues, whose capture clock runs
  through a 205 um clock net that extraction reads 111.8 ps long at FF;
- setup at SS, -2.9 ps on one endpoint;
- slew, 51 pins at SS (worst 0.423 ns against 0.32);
- port skew, 156.1 ps at SS on the reset branch register of shard 5, and
  clock-pin slew at TT, 68.1 ps on 9 pins;
- flat timing, the same hold and setup misses (-39.9 ps at FF on 626
  endpoints).

The four-state, clock gating, scan shift, design share, power ratio and
IR drop checks pass.

Three attempts on hold have now been made (a 35 ps margin at the tree in
run 18, which stalled, the repair stage on run 17's routed top, which met
hold but added slew pins, and a 22 ps margin at global route in run 19,
which stalled on scan inputs), and hold is worse in run 19 for a cause
that none of them addressed: the tree's long clock nets. Slew and port
skew have had two attempts each. The repair stage on the routed top stays
off and was not run.

RTL freeze stands at commit 84c6534. The top's outline is fixed: an L in a
492.48 x 487.62 um bounding box (240,143 um2), with the north-east quarter
left for the crypto block. The shard's core is fixed with it at
106.92 x 114.21 um.

The next work is the tree's long nets (a non-default rule on upper layers,
or repeaters at a spacing that the routed layers can drive, before the
tree is balanced), then the slew pins at the long-wire buffers' inputs,
the reset branch register of shard 5, and the repair stage on the routed
top for the last hold and slew misses.

The table gives each target with its figure and the run that measured
it.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 19 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 19 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 27 of 30, 19 of 20; 99.6% lines, 99.3% branches | top sign-off, run 19 | met |
| Shard mutants (the shard's own draw), coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 17 of 20; 99.7% lines, 99.5% branches | shard sign-off, runs 16 to 19 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 29,953 synthesized, 28,676 placed | shard sign-off and design share, runs 16 to 19 | met |
| Shard utilization at the start | 54% | 56.6% in the fixed core, with one flop per RTL register (56.7% final) | floorplan, and design share of run 19 | over, a stated deviation forced by the fixed outline |
| Shard setup slack at SS, extracted | 0 ps | +19.5 ps | shard sign-off, runs 16 to 19 | met |
| Shard hold slack at FF, extracted | 0 ps | +7.7 ps | shard sign-off, runs 16 to 19 | met |
| Shard slew and capacitance | Liberty and SDC limits | no pin over | shard sign-off, runs 16 to 19 | met |
| Shard gate-level simulation | every run passes from four starts | passes | shard sign-off, runs 16 to 19 | met |
| Shard RTL against final netlist (rtl) | match | passes | shard sign-off, runs 16 to 19 | met |
| Top cells (planned 28,000; 15,000 before the count by unit) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 27,952 counted (31,339 synthesized with buffers), 46,689 final | top sign-off and design share, run 19 | met |
| Top placed setup slack at SS | at least -62 ps at placement | +35.2 ps | run 19 | met |
| Top setup and hold after the clock tree | 0 ps | +22.5 ps SS, +14.6 ps FF (estimated wires) | run 19 | met at that stage |
| Top global route | no overflow | none after the first route and after every repair | run 19 | met |
| Top detailed route | no violation | none left, 74 minutes on 12 threads | run 19 | met |
| Top repair on the routed database | runs to its end | on run 17's routed top, 0 violations after seven rounds, 1 h 48 min on 6 threads; hold +5.2 ps at FF, slew pins at SS 37 to 82; off, not run in runs 18 and 19 | run 17 | open |
| Top setup slack at SS, extracted | 0 ps | -2.9 ps on 1 endpoint | top sign-off, run 19 | open |
| Top hold slack at FF, extracted | 0 ps | -39.1 ps on 598 endpoints (pipeline 1's port registers into its class queues, behind a long clock net), both modes; -3.8 ps on 15 at TT | top sign-off, run 19 | open |
| Top slew and capacitance | Liberty and SDC limits | 51 slew pins at SS (worst 0.423 ns), no capacitance pin | top sign-off, run 19 | open |
| Top clocks | port skew at most 62.5 ps, clock-pin slew at most 60 ps | port skew 156.1 ps at SS on 1 of 1,079 port registers (the reset branch register of shard 5); clock-pin slew 68.1 ps at TT on 9 pins | top sign-off, run 19 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 pass; ir (pending row with nothing under it, since removed), slack (setup, hold), clocks and electrical | top sign-off, run 19 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 | fixed outline, runs 11 and on | frozen |
| Block cells, placed (planned 215,000) | none | 276,097: the top's 46,689 final cells and 8 x 28,676 of the shard | design share, run 19 | over the plan, within both levels' size limits |
| Idle standard-cell power | at most 15% of full load, no SRAM enabled | 5.7% of 65.7 mW; no SRAM enabled | power ratio on both final netlists, run 19 | met |
| Quarter-load standard-cell power | at most 40% of full load | 34.6% | power ratio on both final netlists, run 19 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.26% VDD, 0.32% VSS; top 0.99% VDD, 1.17% VSS; sum 1.24% VDD, 1.49% VSS | IR drop own check, run 19 | met |
| Static IR drop in sign-off, full load | top's share 1.6% | VDD 1.24% (8.69 mV at u_shard2); VSS 1.42% (9.97 mV at u_shard6) | sign-off ir, run 19 | met |
| Flat timing across both levels | no setup or hold miss | setup -2.9 ps at SS; hold -39.9 ps at FF on 626 endpoints (the reset branch into u_shard0, then pipeline 1's class queues) | flat timing, run 19 | open |
| SLVT share | at most 35% of cells | shard 0.7%, top 1.5% (both final) | design share, run 19 | met |
| Scan shift, both final netlists | every chain shifts | shard 4 chains, 806 bits; top 37 chains, 41,540 bits; none wrong | scan shift, run 19 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 19).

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
