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

The routed top (run 08): the eight shards in an L, the hub along the south
edge, the pipeline ports on the south and west edges, and the crypto
quarter empty at the north-east.

## Status

The design is not signed off, and RTL freeze has not been declared. The
shard is routed, meets setup and hold at extracted parasitics, and its
whole `signoff` run ends SIGNOFF OPEN: 26 checks pass and rtl is open
(run 06). The cause of that mismatch is known: synthesis maps the
transaction table's and wait queues' arrays as memories of eight entries a
word, so their flops carry other names than the RTL's registers (run 08);
the flow change that maps them entry by entry is not made yet, since it
rebuilds both levels. The top now
meets setup and hold after its clock tree on estimated wires, with the
scan chains reordered by clock leaf and hold repaired, its global route
has no overflow, and its detailed route converged to no violation in
eight passes (run 08). The first top GDS was written. On extracted wires
the top misses setup at SS on 95 endpoints (worst -232.0 ps, clock-gate
enables from the force_clocks register) and hold at FF on 2 (worst
-6.1 ps), with 684 slew violations, because no repair has run on routed
wire estimates yet. The top's first whole sign-off
run (run 08) ends SIGNOFF FAIL: lvs, rtl, equiv, routing, power, bench,
mutants, coverage and the timing constraints' checks pass, and size,
crossings, macros, electrical, slack, clocks, gatesim, ir, drc (the power
grid's via arrays) and record fail, each with its figure in
`signoff/pending`. Of the project's own checks, the scan shift through
every chain of the top's final netlist and the design share pass; power
ratios and IR drop did not run on the top (Verilator stops with an
internal error on the top's netlist), and flat timing fails, since its
session does not annotate the nets inside the top's kept hierarchy. The last RTL change (a pin gate and
a slice gate for each shard, commit 1df59ac) has been through the bench,
mutants, coverage and the four-state check, and through the top's flow to
detailed route. Open items stand in `signoff/pending`. Each figure names
the run or commit it comes from.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 06 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 06 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | 11 of 11; 27 of 30, 17 of 20; 99.6% lines, 99.3% branches | run 07 (RTL of commit 1df59ac) | met |
| Shard mutants (the shard's own draw) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | run 06 | met |
| Shard cells (planned 25,000) | locked size 50,000; synthesis may hold 1.5 times it | 27,804 synthesized, 26,788 final | run 06 | met |
| Top cells (planned 15,000) | locked size 30,000; synthesis may hold 1.5 times it | 45,253 placed, of which 18,096 buffers and inverters | run 07 | within the bar, above the plan |
| Shard setup slack at SS, extracted | 0 ps | +14.4 ps | run 06 | met |
| Shard hold slack at FF, extracted | 0 ps | +13.0 ps | run 06 | met |
| Shard slew and capacitance | Liberty and SDC limits | no violation | run 06 | met |
| Shard gate-level simulation | every run passes from four starts | passes | run 06 | met |
| Shard RTL against final netlist (rtl) | match | 967 of 2,221 registers differ; cause found, flow change pending | run 06, run 08 | open |
| Top placed setup slack at SS | at least -62 ps at placement | +66.5 ps | run 07 | met |
| Top setup slack after the clock tree, SS | 0 ps | +118.1 ps (estimated wires) | run 08 | met at that stage |
| Top hold slack after the clock tree, FF | 0 ps | +14.4 ps at FF, +24.1 ps at SS, 1,524 HB cells (estimated wires) | run 08 | met at that stage |
| Top global route | no overflow | none, after 20 rounds in 740 s | run 08 | met |
| Top detailed route | no violation | none after eight passes, 2 h 9 min | run 08 | met |
| Top setup slack at SS, extracted | 0 ps | -232.0 ps, 95 endpoints | run 08 | open |
| Top hold slack at FF, extracted | 0 ps | -6.1 ps, 2 endpoints | run 08 | open |
| Top slew and capacitance | Liberty and SDC limits | 684 slew and 1 capacitance violations | run 08 | open |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 checks pass, 10 fail, levels open | run 08 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.08 um, 239,877 um2 | run 07 | not frozen |
| Idle standard-cell power | at most 15% of full load | shard level 0.8% (top not measured) | own check, shard only | open |
| Quarter-load standard-cell power | at most 40% of full load | shard level 31.3% (top not measured) | own check, shard only | open |
| Static IR drop at 1.25 times full load | at most 3% per rail | shard 0.26% VDD, 0.32% VSS (own check); top at full load 3.81% VDD, 9.58% VSS (sign-off) | own check, shard only; run 08 | open |
| SLVT share | at most 35% of cells | shard 0.7%, top 1.5% (both final) | design share, run 08 | met |
| Scan shift, top final netlist | every chain shifts | 37 chains, 44,770 bits, none wrong | scan shift, run 08 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The shard-level power ratios and drop come from the
project's own scripts run with the shard's final netlist in all eight
places and the top as RTL; the top's own cells are not in them.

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
the content of their inputs changes. Every flow stage runs on eight
threads, since the placer and router give other results at another count.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets
- `doc/interface.rst`: ports, messages, collisions, registers and resets
- `doc/protocol_model.rst`: the protocol models and what they found
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the run table and records
