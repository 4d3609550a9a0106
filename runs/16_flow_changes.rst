======================================================
Run 16: the flow changes of runs 13 to 15 and the grid
======================================================

Run 16 was one ``make signoff`` with the five flow changes that landed
after run 12 (runs 13 to 15), the top's new bump rows and the top's M9
straps at a 3.95 um pitch. The build folder was empty at 06:19. The top
grid change landed at 07:14, while the top's floorplan stage ran, so the
run was stopped and started again at 07:16 (commit 2115de2). The shard's
stages were taken over unchanged, since their inputs were the same.

Shard
=====

The shard met both of its open items. Synthesis kept one flop per RTL
register (29,953 cells), and the rtl check passed on the final netlist.
Electrical passed with the 25% slew margin. The first sign-off run ended
SIGNOFF FAIL only because the pending rows of rtl and electrical no longer
covered a miss. With both rows removed, a second whole run of
``signoff run signoff/hubnerite_shard.toml`` ended as follows.

::

   SIGNOFF PASS hubnerite_shard: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

========================  ===========  ============
Figure                    Run 12       Run 16
========================  ===========  ============
synthesized cells         28,148       29,953
setup slack at SS         +33.1 ps     +19.5 ps
hold slack at FF          +10.2 ps     +7.7 ps
power                     22.27 mW     22.62 mW
rtl                       open         pass
electrical                33 pins      pass
verdict                   FAIL         PASS
========================  ===========  ============

Top
===

The top stopped in global routing after its repairs (GRT-0232, congestion
too high, after 1 h 38 min): 179 overflows, 115 on M4, 60 on M6 and 4 on
M2. Run 12's global route had none. The cause has not been found. The
changes that reach the top's routing are the stored-inverted flops, the
clock tree's leaf buffers and the denser M9 grid, whose extra stacks
land on M7 over the shards. The top's sign-off and every own check that
reads the top's final database then failed for want of it, so run 16
judges no top figure. Scan shift of the shard and the four-state check
passed.

Top grid, on run 12's floorplan
===============================

The top's sign-off drop (run 12, 2.27%) was read again on run 12's
floorplan with the signoff solver's own script and the shards' power.
Sign-off draws each shard's whole current at the middle of its M6 pins,
so the drop there follows the bumps and stacks nearest to those middles.

==========================================  =========  =========
Grid                                        VDD        VSS
==========================================  =========  =========
run 12 (bumps up to 425 um, M9 at 7.9 um)   15.9 mV    13.1 mV
bumps where a pad fits                      14.8 mV    12.5 mV
and M9 at 3.95 um (0.95 um straps)          9.1 mV     9.7 mV
==========================================  =========  =========

The top's share is 11.2 mV (1.6%). The last row has not yet been through
a layout.

Not done
========

- The top's global-route overflow, and with it every top check.
- The clock gating check (tests/clock_gating) landed after the run and
  did not run in it.
