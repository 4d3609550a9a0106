==========================================
Run 22: The Mended RTL from an Empty Build
==========================================

Run 22 is the first layout of the RTL that carries the full load, runs a
register access again after a core reset, and queues a bad opcode behind
its line's waiters (commits c754fac and e3a3b11), with the routed top's
floorplan check added to make signoff. It was built by one make signoff
from an empty build folder, with --record, at commit ecc42b4.

Two starts stopped at a floorplan
=================================

The first start (commit ff0eeb8, 16 class 0 slots and 4 response
credits) stopped at the shard's floorplan::

   floorplan: the netlist needs a core 126.90 um tall, the fixed core is 114.21 um

The 16-slot queue filled the fixed core to 59.9%, past the script's 58%
stop. The queue was cut to 8 slots and the response buffer to 3 entries
(commit e3a3b11), which fill the core to 57.7%. The second start then
stopped at the top's floorplan::

   floorplan.py: the design needs a die 490.320 um high, the fixed outline is 487.62 um

The third response buffer entry of each shard adds about 540 flops at the
hub centre, and the centre tier, sized for 22% utilization, grew by 2.7
um. At 23% (commit ecc42b4) the tier is 88.29 um and the top needs 486.0
of its 487.62 um. The third start ran to the end; its shard stages are
those of the second start, which reran nothing that had changed.

Stages
======

The shard's stages took 48 minutes (detailed route 23.5) and its sign-off
30. The top's stages ran from 08:29 to 10:45: global route 19 minutes
(no overflow, 294 hold buffers, setup met at the 70 ps margin), detailed
route 53 minutes to 0 violations, and the repair stage 28 minutes (183
hold buffers, none on shard pins, 0 violations after its reroute). The
final stage read setup +21.8 ps at SS and hold +6.3 ps at FF.

Sign-off
========

::

   SIGNOFF PASS hubnerite_shard: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 20 pins over; worst clkbuf_leaf_41_core_clk_regs/A 0.3771 ns (at most 0.32), wire9276/A 0.3635 ns
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.13612 ns (at most 0.0625), u_reset_control.g_shard_pin[5].branch_n$_DFF_P_/CLK
              at 0.9562, mean 0.8201; 110 of 1080 port registers over
   FAIL  rtl          3 of 6 items passed
         fail outputs: 536 of 569 outputs differ from the RTL
         note: 754 registers of the RTL have no partner: u_response_crossbar.g_pipeline[6].request[0], ...
         note: 732 registers of the final netlist have no partner: g_pipeline[1].u_egress.credit_count[0], ...
   SIGNOFF FAIL hubnerite_dir (not signed off): 27 passed; failed: rtl; open: clocks, electrical

The shard is signed off: setup +19.5 ps, hold +8.3 ps, 30,597 synthesized
cells (run 21: 29,953). At the top, setup +21.8 ps and hold +6.3 ps are
met at every corner in both modes, and drc, lvs, ir, gatesim, equiv,
bench, coverage and mutants pass. The rtl check fails: most registers of
the RTL and the final netlist were not paired, so almost every output
differs. The final netlist passes the bench (gatesim) and is proved equal
to the synthesized one (equiv), so the failure lies in the pairing of
the RTL with the netlist. Its cause was not read; the first unpaired
registers are in the response crossbar's arbiters and the egress credit
counters, next to the message_queue and credit-width changes of this RTL.

The slew pins are now mostly the inputs of a clock leaf buffer and of
long-wire buffers (20 at SS, run 21: 21). Port skew at SS is 136.1 ps on
110 of 1,080 port registers (run 21: 153.4 ps on 65).

Own checks
==========

===================  =====================================================
Check                Result
===================  =====================================================
four-state           pass
clock gating         pass, and its fault target catches every fault
scan shift           shard 804 bits, top 44,770 bits, none wrong
flat timing          pass, setup +19.4 ps and hold +1.8 ps at the worst
                     corner (run 21: -2.3 ps setup)
design share         pass, top utilization 48.3%, cell area 8,498.1 um2
power ratio          idle 4.9%, quarter 34.8% of 76.97 mW
IR drop              sums VDD 1.52%, VSS 1.50% against 3%
floorplan, routed    fails 'hub units in their boxes': 913 of 1,534 cells
top                  of the register unit inside its box (placed: 909 of
                     1,483). Every other target passes, the quarter empty
                     of cells, wires, grid shapes and pins among them.
floorplan faults     nine of ten faults caught; queues_under_pins cannot
                     be judged while the clean top fails the same check
===================  =====================================================

The routed-top floorplan check first crashed on the routed database (the
net bounding box that it read is an optional value in the Python binding);
the script now reads each net's segments, and the figures above come from
running it again by hand on run 22's database after make signoff ended.
In make signoff, check-floorplan-top-final and its fault target failed
on that crash. Every other own check and fault target passed.

Mutants: top 26 of 30 and 19 of 20 in control logic; survivors include
u_shard0.u_output.active stuck at 1 and the response buffer's
buffer_not_empty inverted, both clock-enable faults that only the clock
gating check sees. Shard 28 of 30 and 17 of 20. No better test was
written for them in this run.

The routed pictures of both levels are runs/pictures/top_routed.png and
runs/pictures/shard_routed.png (run 22, the final report's routing view).

Not done
========

The rtl failure's cause, slew, port skew and the register unit's
placement are open, each in signoff/pending. No release was made. A queue
of 12 class 0 slots as a clock-gated ring fitted the shard core at 57.6%
in a synthesis trial and carried the load with smaller backlogs; it was
not built.
