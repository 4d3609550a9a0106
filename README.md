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

The routed shard (run 06), as a placement picture: the eight 256x32 SRAMs
along the north edge, the logic below them, and the pins on the south edge.

![Routed top](runs/pictures/top_routed.png)

The routed top (run 09): the eight shards in an L, the hub along the south
edge, the pipeline ports on the south and west edges, and the crypto
quarter empty at the north-east.

## Status

The design is not signed off, and RTL freeze has not been declared. The
shard is routed, meets setup and hold at extracted parasitics, and its
whole `signoff` run ends SIGNOFF OPEN: 26 checks pass and rtl is open
(run 06). The cause of that mismatch is known: synthesis maps the
transaction table's and wait queues' arrays as memories of eight entries a
word, so their flops carry other names than the RTL's registers (run 08).
The flow change that maps them entry by entry is not made yet, since it
rebuilds both levels.

The top was rebuilt to GDS in run 09 (flow of commit cc145bb, RTL of
commit 1df59ac) with new via pitches in its grid, the routed shard's LEF
from its netlist database on, repair at global route and corrected shift
constraints. Its detailed route converged to no violation. On extracted
wires it misses setup at SS on 13 clock-gate enables (worst -124.2 ps, at
shard 4's slice gate) and hold at FF on 47 inputs of shard 0, whose clock
pin arrives late behind a long clock wire (worst -38.4 ps). In the top's
whole sign-off run (run 09) crossings, gatesim, macros and drc now pass
with the 20 checks that passed before, and size, slack, clocks,
electrical, ir and levels are open. The run itself ended SIGNOFF FAIL, on
four pending rows that nothing failed under any more (since removed) and
on exceptions, which read the shift SDC while it was corrected; the timing
constraint checks passed when run again on the corrected SDC
(runs/09_top_second_pass.rst). Each miss stands in `signoff/pending` with
its figure. The grid's halo was corrected after the run (commit
21e11b2) and has not been rebuilt. The shard's report script changed in
run 09 (its clock-tree stage reads it), so the shard's stages from the
clock tree were run again after the top's sign-off run. Its views and
final netlist came out byte for byte the same and its timing report
unchanged (+14.4 ps setup, +13.0 ps hold). Its GDS has the same size and a
new timestamp in its header, which the top's final stage reads, so that
stage runs again at the next `make`.

Of the project's own checks on the top's final netlist, the scan shift
through every chain, the design share and the power ratios pass (idle
4.8%, quarter 33.9%), and flat timing and IR drop fail (run 09). The last
RTL change (a pin gate and a slice gate for each shard, commit 1df59ac) has
been through the bench, mutants, coverage and the four-state check. Each
figure names the run or commit it comes from.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 09 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 09 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | 11 of 11; 27 of 30, 17 of 20; 99.6% lines, 99.3% branches | run 09 (RTL of commit 1df59ac, bench of commit 191bcd4) | met |
| Shard mutants (the shard's own draw) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | run 06 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 27,804 synthesized, 26,788 final | run 06 | met |
| Top cells (planned 15,000) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 30,040 synthesized; 50,332 final | size check, run 09 (netlist of run 07) | open |
| Shard setup slack at SS, extracted | 0 ps | +14.4 ps | run 06 | met |
| Shard hold slack at FF, extracted | 0 ps | +13.0 ps | run 06 | met |
| Shard slew and capacitance | Liberty and SDC limits | no violation | run 06 | met |
| Shard gate-level simulation | every run passes from four starts | passes | run 06 | met |
| Shard RTL against final netlist (rtl) | match | 967 of 2,221 registers differ; cause found, flow change pending | run 06, run 08 | open |
| Top placed setup slack at SS | at least -62 ps at placement | +66.5 ps | run 07 | met |
| Top setup slack after the clock tree, SS | 0 ps | -20.9 ps, 2 slice-gate enables (estimated wires) | run 09 | open |
| Top hold slack after the clock tree, FF | 0 ps | +9.6 ps at FF, +34.1 ps at SS, 1,725 HB cells (estimated wires) | run 09 | met at that stage |
| Top global route | no overflow | none, in 398 s, then repair on its parasitics | run 09 | met |
| Top detailed route | no violation | none, 1 h 36 min on 12 threads | run 09 | met |
| Top setup slack at SS, extracted | 0 ps | -124.2 ps, 13 clock-gate enables | run 09 | open |
| Top hold slack at FF, extracted | 0 ps | -38.4 ps, 47 inputs of shard 0 | run 09 | open |
| Top slew and capacitance | Liberty and SDC limits | 117 slew pins at SS (worst at the clock gates' SE pins), no capacitance violation | sign-off, run 09 | open |
| Top sign-off | SIGNOFF PASS | 24 checks pass; size, slack, clocks, electrical, ir and levels open (with the recheck of the timing constraint checks) | run 09 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.08 um, 239,877 um2 | run 07 | not frozen |
| Idle standard-cell power | at most 15% of full load | 4.8% of 62.7 mW | power ratio on both final netlists, run 09 | met |
| Quarter-load standard-cell power | at most 40% of full load | 33.9% | power ratio on both final netlists, run 09 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.26% VDD, 0.32% VSS; top 9.54% VDD, 3.84% VSS; sum 9.81% VDD, 4.16% VSS | IR drop own check, run 09 | open |
| SLVT share | at most 35% of cells | shard 0.7%, top 1.8% (both final) | design share, run 09 | met |
| Scan shift, top final netlist | every chain shifts | 37 chains, 44,770 bits, none wrong | scan shift, run 09 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 09). Sign-off's own drop at full load is
6.74% on VDD, in the channel rows between shards 1 and 2, and 4.43% on
VSS (run 09).

## Tools

The project needs the installed tools of the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest,
Debian's `rumur` for the protocol models, and the `signoff` command, which
is the project's sign-off.

## Running

| Command | What it does |
|---|---|
| `make test` | reference-model tests, four-state reset simulation, and `signoff run --only lock,design,bench` on the top |
| `make ci-function`, `make ci-flow` | the two halves of CI |
| `make model` | both Murphi protocol models and their rule-removing variants (about 18 minutes) |
| `make place-shard`, `make final-shard`, `make views-shard` | the shard through placement; through clock tree, routing and GDS; its views from the routed database |
| `make place-top`, `make cts-top`, `make final-top`, `make views-top` | the same stages of the top, which reads the shard's views |
| `make signoff-shard`, `make signoff-top` | the whole `signoff` run of one level |
| `make signoff` | both levels from RTL to GDS, `signoff` on the shard and then the top, and the project's own checks, each run even when an earlier one fails |
| `make handoff` | GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and both modes' SDC of both levels in `build/handoff` |
| `make four-state`, `make scan-shift-shard`, `make scan-shift-top` | the four-state reset simulation, and the scan shift through every chain of each level's final netlist |
| `make flat-timing`, `make design-share`, `make power-ratio`, `make ir-drop` | flat timing of both levels, the Vt share, utilization and clock tree of each level, the idle and quarter-load power ratios, and the static IR drop at 1.25 times full load; each has a `-fault` target that must see it fail on damaged inputs |
| `bash .ci/run` | what CI runs |

Build results go to `build/`, which is not committed. Stages rerun when
the content of their inputs changes. Every flow stage runs on a fixed
thread count, since the placer and router give other results at another
count: eight, and twelve for the top's detailed route, which runs alone.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets
- `doc/interface.rst`: ports, messages, collisions, registers and resets
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the run table and records
