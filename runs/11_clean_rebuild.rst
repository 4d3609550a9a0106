=====================================================
Run 11: Both Levels from a Clean Checkout, make signoff
=====================================================

Both levels were built from an empty build folder on a new machine and
judged by one make signoff, with the RTL of commit 698a560 (unchanged
since run 10), the flow of commit df2c482 and the bench of commit 4b9fee7.
The shard's stages were started by make views-shard in the same checkout
six minutes before make signoff took them over; make signoff found them
up to date. make signoff then ran the shard's sign-off beside the top's
build, and the top's sign-off beside the project's own checks (commit
eee9db5).

Changes
=======

Each change answers a miss or a hazard of run 10.

::

   Change                                         Run 10 miss or hazard
   Repair at global route to 70 ps setup, 30 ps   setup -44.3 ps at SS, hold -3.9 ps
   hold, 35% slew and 25% capacitance margins     at FF, 87 slew pins at SS
   Outline fixed at 492.48 x 487.62 um            die moved with the synthesized area
   8 um M8 and M9 mesh                            PDN-0179 in this run's floorplan;
                                                  drop 4.13% VDD, 4.42% VSS
   Pin-gate clustering in CTS_ARGS                set in a hook, out of the stage keys
   Bench: four tests for surviving mutants        survivors 29, 93, 105, 109

The shard was rebuilt from the same inputs as in run 06 and came out
with the same figures (setup +14.4 ps at SS, hold +13.0 ps at FF, 27,804
synthesized cells). The top's synthesis again gave 34,298 cells, so the
floorplan needed exactly the fixed height.

The floorplan first stopped in pdngen with PDN-0179: it could not repair
the M5 channel between the shard rows from y = 349.3 to 360.3 um, which it
had repaired in run 10's flow. The failure repeated in three standalone
sessions on the same tap-cell database. The 8 um mesh of run 10's grid
study places a VDD and a VSS strap in each channel between the shard rows
(its M8 pitch is a sixteenth of the rows' 129.33 um pitch), so pdngen
repairs nothing, and it built at once. The bump feed points follow the new
M9 straps: 198 VDD and 219 VSS points under the 16 um pads, against 99 and
96.

The false paths from scan_en and test_mode stay in post_cts.tcl. Written
into flow.sdc, they would leave the flops' SE pins without a timed path,
and OpenSTA's check_setup then lists them as unconstrained endpoints (seen
on a two-flop netlist), which fails the stage checks that read flow.sdc.
Placement does not chase the scan_en paths either, since both of its
repair hooks hold scan_en and test_mode at 0 by case analysis.

Repair at global route
======================

The first attempt at the wider margins (70 ps setup, 30 ps hold, 35% slew,
25% capacitance) spent 32 minutes in design repair and then reached
+69.0 ps of setup on the global route's estimate in 7 minutes, but hold
repair found 7,689 endpoints under its 30 ps margin, mostly scan paths
whose hold slack at FF lies between 15 and 30 ps. It had inserted over
2,000 hold buffers after 40 minutes, about 40 a minute, and was stopped.
The stage ran again with 70 ps setup, the stages' 15 ps hold, 25% slew
and 20% capacitance margins.

::

   Repair at global route      Run 10          Run 11
   setup margin, reached       20 ps, +20.2    70 ps, +46.2 (42 endpoints under)
   hold margin, reached        15 ps, +15.0    15 ps, +15.0
   slew and capacitance        15%, 15%        25%, 20%
   design repair               661 buffers     1,439 buffers in 846 nets, 164 resized
   timing repair               17 buffers,     18 buffers, 214 resized,
                               75 resized,     116 hold buffers
                               92 hold buffers
   stage time                  19.2 min        36.6 min

Function checks
===============

The bench gained four tests for survivors of run 10's top draw. test=ecc
now sends two corrected hits back to back on every shard, once with both
lines owned elsewhere, so that the retried message must recall its owner,
and once with a stray acknowledgement to the retried set 2 to 5 cycles
behind, which must be answered after the retried hit. test=queues lets the
second waiter take its lines in falling order, so that each queue's two
slots lie apart, and test=locks evicts in every table entry of every
shard, where it had covered shards 0 and 5. A mutants run on the RTL of
698a560 with that bench (signoff --only, 4 jobs) caught 27 of 30 and 19
of 20, from 26 and 16, with coverage unchanged at 99.6% of lines and 99.3%
of branches.

::

   Mutant   Draw      Change                                      Now
   29       all       retry_set[1] stuck at 1                     caught, test=ecc
   93       control   !class1_ready stuck at 0 in take_retry      caught, test=ecc
   105      control   waiting[11] stuck at 0 in link_waiting      caught, test=queues
   109      control   the victim term of class0_victim stuck at 0 caught, test=locks
   20       all       buffer_not_empty inverted in a slice        survives, clock gate only
                      request
   24       all       a shard's busy stuck at 1 in its pin enable survives, clock gate only
   28       all       a wait slot's next pointer left unreset     survives, written before read
   99       control   force_clocks stuck at 0 in hold_open        survives, clock gate only

The shard's own draw is unchanged by the new tests (26 of 30 and 16 of 20,
the same mutants caught by the same runs). Its survivors hold the shard's
clock gate open (4, 110), leave a table field or a next pointer unreset
that the load which sets the entry valid writes first (15, 16, 27, 100,
106), or make a victim search fail (102). Survivor 102 changes
miss_lost only where an ACQUIRE misses in a full set with every way
locked, where the assertion victim_found fires in the unmutated RTL, so
no passing test can catch it. That state was reached in a scratch bench
(victim_found fired at 1187 ns) through an entry that keeps its lock on a
way after a double error and CLEAR_WAY, but only with RELEASE messages
from pipelines that were never granted the line, which the interface's
rules forbid. No sequence within the rules was found, and none was shown
impossible. It stands as an open question on the replay path's lock
check.

Flow
====

The shard took 52 minutes on 8 threads. The top's stages and their main
figures follow (8 threads, detailed route on 12).

::

   Stage            Minutes   Figures
   synthesis           1.5    34,298 cells, 8,016 flops (as run 10)
   placement          11.4    45,880 cells; setup +37.6 ps at SS (estimated)
   clock tree          8.5    setup +20.2 ps SS, hold +13.5 ps FF (estimated)
   global route       36.6    no overflow; setup +46.2 ps, hold +15.0 ps
   detailed route    112.3    28,380 > 6,437 > 4,950 > 195 > 1 > 0 violations

Shard pins arrive between 526.5 and 677.1 ps at SS after the tree
(estimated), against 537 to 695 ps in run 10.

Status
======

At the time of writing the top's final stage and sign-off are still
running. The shard's whole sign-off run (make signoff's first lane) ended
SIGNOFF OPEN as in run 06: 26 checks pass and rtl is open on the same
registers and macro inputs, with rsp_data[62] among the outputs. A
clean-clone .ci/run with an empty HOME passed at commit 41e10e0 (2
passed, 0 failed).
