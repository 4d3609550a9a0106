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

The routed top (run 10): the eight shards in an L, the hub along the south
edge, the pipeline ports on the south and west edges, and the crypto
quarter empty at the north-east.

## Status

Run 11 is in progress: both levels rebuilt from an empty build folder by
one `make signoff` (RTL of commit 698a560, flow of commit df2c482, bench
of commit 4b9fee7), with the outline fixed at 492.48 x 487.62 um and the
top's grid on an 8 um M8 and M9 mesh. The shard came out as in run 06
and its sign-off run ended SIGNOFF OPEN on rtl alone. The top is routed
with no violation; its sign-off and the own checks had not finished when
this was written, so the figures below are still those of run 10
(runs/11_clean_rebuild.rst).

The design is not signed off, and RTL freeze has not been declared. The
shard is routed, meets setup and hold at extracted parasitics, and its
whole `signoff` run ends SIGNOFF OPEN: 26 checks pass and rtl is open
(run 06, and again in run 10 on its GDS as rewritten in run 09). The
cause of that mismatch is known: synthesis maps the transaction table's
and wait queues' arrays as memories of eight entries a word, so their
flops carry other names than the RTL's registers (run 08).
The flow change that maps them entry by entry is not made yet, since it
rebuilds both levels.

The top was rebuilt from synthesis to GDS in run 10 (RTL of commit
698a560, flow of commit f7ab6b6). Each shard's clock gates now take
force_clocks and the release window from a register beside them, and the
slice gates no longer wait for the shard's late rsp_valid, which the
shard's busy already covers (asserted as rsp_covered). The repairs after
the tree see the test_mode net, the pin gates are clustered within 50 um,
and the grid's halo is the corrected one. On extracted wires setup misses
by 44.3 ps at SS on 16 logic paths through the request crossbar, and hold
by 3.9 ps at FF on 5 endpoints (run 09: -124.2 ps and -38.4 ps).

In the top's whole sign-off run (run 10) 24 checks pass, and size,
slack, clocks, electrical, ir and levels stay open. Slack, clocks and
electrical are open on smaller figures than in run 09, and size rose to
30,538 cells with the request crossbar's mapping. That run counted no
power in the shards, because the shard's own sign-off run was older than
its GDS. After the shard's whole run on its current GDS, the top's power
and drop checks were run again: 192.6 mW, and a drop of 4.13% on VDD at
shard 6 and 4.42% on VSS at shard 3 against the top's 1.6% share. The
channel rows' VDD drop of run 09 is gone. Each miss stands in
`signoff/pending` with its figure, and runs/10_top_third_pass.rst gives
the run. RTL freeze waits for the setup and size misses, which may still
call for RTL changes, and for the grid, which may widen the strips
between the shards and the core's edge and so move the outline.

Of the project's own checks on the top's final netlist, the scan shift
through every chain, the design share and the power ratios pass (idle
5.2%, quarter 34.1%), and flat timing and IR drop fail (run 10). The RTL
of run 10 passes the bench, coverage and the mutants check (26 of 30 and
16 of 20), and the four-state check in CI (commit 8c07f93). Each figure names the run or commit it comes from.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Hit latency, port to port | at most 12 cycles | 8 cycles | bench test=latency, run 10 | met |
| Throughput, requests spread over shards | at least 3.99 per cycle | 4.00 per cycle | bench test=throughput, run 10 | met |
| Testbench, top mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | every run passes; 26 of 30, 16 of 20; 99.6% lines, 99.3% branches | run 10 (RTL of commit 698a560) | met |
| Shard mutants (the shard's own draw) | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | run 06 | met |
| Shard cells (planned 25,000) | at most 50,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 27,804 synthesized, 26,788 final | run 06 | met |
| Top cells (planned 15,000) | at most 30,000 synthesized, buffers and ties aside (locked size, ratio 1.0) | 30,538 synthesized; 50,704 final | size check, run 10 | open |
| Shard setup slack at SS, extracted | 0 ps | +14.4 ps | run 06 | met |
| Shard hold slack at FF, extracted | 0 ps | +13.0 ps | run 06 | met |
| Shard slew and capacitance | Liberty and SDC limits | no violation | run 06 | met |
| Shard gate-level simulation | every run passes from four starts | passes | run 06 | met |
| Shard RTL against final netlist (rtl) | match | 967 of 2,221 registers differ; cause found, flow change pending | run 06, run 08, again in run 10 | open |
| Top placed setup slack at SS | at least -62 ps at placement | +66.5 ps | run 07 | met |
| Top setup slack after the clock tree, SS | 0 ps | +17.5 ps (estimated wires) | run 10 | met at that stage |
| Top hold slack after the clock tree, FF | 0 ps | +5.0 ps at FF, +32.1 ps at SS (estimated wires) | run 10 | met at that stage |
| Top global route | no overflow | none, then repair on its parasitics (19 minutes in all) | run 10 | met |
| Top detailed route | no violation | none, 1 h 34 min on 12 threads | run 10 | met |
| Top setup slack at SS, extracted | 0 ps | -44.3 ps, 16 paths through the request crossbar | run 10 | open |
| Top hold slack at FF, extracted | 0 ps | -3.9 ps, 5 endpoints | run 10 | open |
| Top slew and capacitance | Liberty and SDC limits | 87 slew pins at SS (worst 0.426 ns at a long-wire buffer), 1 capacitance pin | sign-off, run 10 | open |
| Top sign-off | SIGNOFF PASS | 24 checks pass; size, slack, clocks, electrical, ir and levels open | run 10 | open |
| Top die (bounding box of the L) | fixed at RTL freeze | 492.48 x 487.62 um, 240,143 um2 (the floorplan derives the height from the synthesized area) | run 10 | not frozen |
| Idle standard-cell power | at most 15% of full load | 5.2% of 62.7 mW | power ratio on both final netlists, run 10 | met |
| Quarter-load standard-cell power | at most 40% of full load | 34.1% | power ratio on both final netlists, run 10 | met |
| Static IR drop at 1.25 times full load | at most 3% per rail (shard 1.0%, top 2.0%) | shard 0.26% VDD, 0.32% VSS; top 3.37% VDD, 3.86% VSS; sum 3.63% VDD, 4.18% VSS | IR drop own check, run 10 | open |
| SLVT share | at most 35% of cells | shard 0.7%, top 1.9% (both final) | design share, run 10 | met |
| Scan shift, top final netlist | every chain shifts | 37 chains, 44,836 bits, none wrong | scan shift, run 10 | met |

Slack through an SRAM rests on the typical-only SRAM view with a 10%
derate, and power and IR drop on the stated 1.2 mW per SRAM, so those
figures are estimates. The power ratios and the own IR drop come from the
project's scripts run on the top's final netlist with the shard's final
netlist in all eight places (run 10).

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
