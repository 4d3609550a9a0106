===========================
Hubnerite-DIR Design Review
===========================

1. Findings
===========

The architecture was reviewed against the requirements before design
work. Each fault was shown with a concrete failing case, and the
architecture was then fixed. Findings R1 to R10 come from that review.
Findings S1 to S4 are faults of the same kind found later, by reading the
microarchitecture, and S5 to S7 by cases run against the RTL. The fixes of
S5 and S7 changed the architecture, so they were reviewed in the same way,
against the requirements and the plan alone. Findings V1 to V8 come from
that review. The fixes are part of the design specification and of
the RTL.

The findings are listed in the following table. The status column gives
the result of the covering test or run as it stands, from the runs of
section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 19 10

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
     - Status
   * - R1
     - A write-back for line X reaches Issue in the cycle in which the
       completion of X's recall frees the entry. It links into a queue
       that is never released and waits forever. The completion could
       also link into its own entry's queue.
     - high
     - One message issues per cycle, with class 1 ahead of class 0, so
       the write-back is matched again after the completion. A message
       stalls while one in Read, Decide, the held replay or the retry
       register has its set. Only class 0 messages join wait queues.
     - model/pipeline.m, variant 1. test=collisions, with write-backs
       and third-party ACQUIREs arriving in each cycle around the
       completion.
     - passed
   * - R2
     - A stuck bit gives a single-bit error on every read. The message is
       corrected, replays, reads the same bit and loops for ever, holding
       its table entry.
     - high
     - The held replay is decided from the repaired words without a new
       read. A second cancelled lookup goes to the retry register and
       reads again after the held replay. A repeated error at the same set
       and way is logged as a hard error.
     - test=ecc, with a persistent injected single-bit error.
     - passed
   * - R3
     - A double-bit error in one way cancels every message to its set.
       The completion of a recall in another way of that set is cancelled
       too, so its entry is never freed and its waiters never replay.
     - high
     - A completion writes from its table entry without a read. The bad
       way is rewritten as FAILED with good check bits in the cancelled
       lookup's own write slot, and the message is decided from the other
       ways. A miss in that set gets LINE_LOST until CLEAR_WAY.
     - test=ecc, with a double error on a hit, on a victim and beside a
       pending completion.
     - passed
   * - R4
     - At power-up or a core reset an idle shard's clock gate is closed,
       so its synchronously reset flops are never reset.
     - high
     - Every clock gate at both levels is open while its reset is
       asserted, and every gate is open while test_mode is 1. The shard's
       gate stays open for 3 edges after the release, and busy, which
       resets to 1, holds it through the initialization sweep.
     - test=reset_core with idle, gated shards. Four-state reset
       simulation.
     - passed
   * - R5
     - A message for an idle far shard passes through a channel register
       while the shard's gate, enabled from the crossbar stage and busy,
       is closed. The message and its credit are lost. A credit returned
       to an idle shard is lost the same way.
     - high
     - The shard's gate is enabled by every hub register that can act on
       its next edge: an ingress queue head aimed at it with a credit,
       the crossbar output register, the register bus and the response
       buffer. busy stays high while a response credit is owed to the
       shard. No channel registers are planned, since the farthest hop of
       about 0.47 ns fits the 0.75 ns outside share.
     - test=latency, with isolated requests to every idle shard. Credit
       counters checked at the end of every run.
     - passed
   * - R6
     - At one request every two cycles per pipeline, with half of the
       acquires needing a recall, a shard would need about 0.75 lookup
       slots per cycle against 0.5. The block saturates at about 2.7
       requests per cycle, and quarter load carries 37.5% of full load's
       traffic instead of 25%.
     - high
     - Full load is one request every three cycles per pipeline. A
       completion takes one write edge, not a lookup. Four requests per
       cycle applies to requests that need no recall. A shard then uses
       0.83 of its SRAM edges at full load.
     - test=workload, which prints workload_requests_per_cycle and fails
       on sustained back-pressure. test=quarter. test=throughput.
     - passed (2.55, 0.64 and 4.0 requests per cycle)
   * - R7
     - With the shard taken from line bits [10:8], lines 0 to 255 fall in
       one shard, so pipelines working on one aligned block of lines load
       a single shard at 0.5 requests per cycle.
     - medium
     - The shard comes from L[2:0] and the set from L[10:3], each XORed
       with a fold of the tag.
     - test=throughput, with 64 consecutive lines checked for their
       spread over the shards.
     - passed
   * - R8
     - With each read on the edge after the previous read and each write
       two edges after its read, the third lookup's read falls on the
       first lookup's write.
     - low
     - Reads and writes go in pairs. A read or completion is issued only
       while Decide is empty, so a read never takes a write's edge.
     - Assertions in lookup_pipeline (pair_schedule, one_write_source),
       active in every testbench run. The testbench's SRAM model has no
       such check. The pipeline model's SRAM edge property.
     - passed
   * - R9
     - The cell ceiling of 50,000 for a shard would need about
       22,000 um2 at 54% by the specification's area estimate, which the
       110 x 125 um outline cannot hold.
     - medium
     - No change to the ceiling. TRANSACTION_ENTRIES was set to 16 at the
       first synthesis (27,804 cells, nearest 25,000), and the shard's
       outline is derived from its netlist (111.24 x 118.53 um).
     - The first-synthesis run record, with the cell counts and the
       chosen TRANSACTION_ENTRIES.
     - done
   * - R10
     - With the four SRAM pairs back to back, two SRAMs have their pins
       against the shard's boundary, where there is no channel.
     - low
     - The pairs stand face to face, ways 0, 2, 4, 6 in MY and 1, 3, 5, 7
       in R0, with a 10 um channel inside each pair.
     - scripts/check_floorplan.py (macro orientation and pin-side
       channels).
     - passed
   * - S1
     - A ninth line in a set whose eight ways all have recalls in flight
       misses with no victim. It stalls the set, including the
       completions that would free a way.
     - high
     - Issue holds a class 0 message while entries lock all eight ways of
       its set, and a staged replay while other entries do. Class 1
       passes it.
     - test=collisions, every way of a set in recall. model/pipeline.m,
       variant 3. model/messages.m, variant 2.
     - passed
   * - S2
     - P0 sends WRITEBACK and then ACQUIRE of line A while P1's recall of
       A from P0 is in flight. If the entry is freed at the completion,
       the ACQUIRE can be decided before the queued WRITEBACK, which
       leaves two owners.
     - high
     - An entry with waiters becomes DRAINING and keeps matching its line
       until its queue is empty. A replay that needs a recall takes over
       the same entry.
     - test=collisions, WRITEBACK then ACQUIRE during the recall.
       model/messages.m, variant 1.
     - passed
   * - S3
     - While a corrected message waits for its replay, a completion in the
       same set writes a newer owner. The replay's write from the held
       words then overwrites it.
     - high
     - While the held replay or retry register holds a message, every
       message to its set, completions included, stalls until the
       replay's write is done.
     - test=ecc, correction against a completion. model/pipeline.m,
       variant 2.
     - passed
   * - S4
     - An eviction's entry queues messages for both its victim line X and
       its installed line Y. After completion a replay for X misses in a
       full set and takes the entry over to evict a third line Z. The
       entry stops matching Y while an ACQUIRE of Y still waits in its
       queue. A newer ACQUIRE of Y is then decided first and recalls Y,
       and the waiting one recalls Y again, so two entries match Y and Y
       gets two owners.
     - high
     - A class 0 message for an eviction's victim line is held at the head
       of its class queue until the eviction completes, so every wait
       queue holds one line. An entry locks the way of its line while the
       line is present, and a replay whose line is present hits, so it
       never needs its own entry's way as a victim.
     - test=collisions, ACQUIREs of the victim and of the installed line
       during an eviction in a full set, after which the victim's ACQUIRE
       evicts a third line. The message model has two lines and does not
       reach this case.
     - passed
   * - S5
     - A core reset is asserted after the core side of register_sync has
       acknowledged a register access but before csr_ack. The reset
       clears the acknowledge, the read data and the registers, while the
       level already in the reg_clk synchronizer gives csr_ack with read
       data 0, and a write is undone.
     - high
     - The register port sees the core reset through a reset
       synchronizer of its own, which falls with core_rst_n. While it is
       low the port drops the request of an access without csr_ack and
       loads no data, and the acknowledge synchronizer is cleared. The
       access runs again after the release.
     - test=reset_core, a reset at each core_clk cycle of an IDENTITY
       read and a SCRATCH write up to their csr_ack.
     - passed
   * - S6
     - A class 0 message with an unknown opcode for a line under recall is
       answered with ERROR BAD_OPCODE at once, ahead of the ACQUIRE that
       waits for the same line.
     - medium
     - A class 0 head that matches an entry is linked whatever its
       opcode, and one with a bad opcode is answered at its replay. Only
       one that matches no entry is answered at once.
     - test=queues, bad opcodes 0x4 to 0x7 behind a recall on every
       shard. test=collisions, directed case 9.
     - passed
   * - S7
     - All eight pipelines at full load (section 14.4). A shard at 0.83
       of its SRAM edges fills its four class 0 slots in a burst, and the
       heads of the ingress class queues then hold the traffic to the
       other shards. 2.41 of 2.66 requests per cycle are carried and the
       backlogs grow without bound.
     - high
     - 8 class 0 slots in each shard's input queue, as many as the fixed
       shard core takes, and a 3-entry response buffer with three
       response credits.
     - test=workload, with the mix of section 14.4.
     - passed
   * - V1
     - With 16 class 0 slots the shard's netlist fills the fixed core to
       59.9%, past the 58% at which its floorplan stops.
     - high
     - 8 class 0 slots (57.7% at floorplan).
     - make signoff, run 22, shard floorplan
     - see section 2
   * - V2
     - Two more response buffer entries for each of the eight shards add
       about 2,300 cells to the top, past its 30,000 counted cells.
     - medium
     - 3 response credits and a 3-entry buffer.
     - top sign-off, size check, run 22
     - see section 2
   * - V3
     - The shift-register class 0 queue decodes every slot's load select
       from the late pop; at 16 slots the queue's own path grew by 113 ps
       in synthesis.
     - medium
     - 8 slots; the placed and routed shard's slack is the check.
     - shard sign-off, run 22
     - see section 2
   * - V4
     - core_rst_n reaches the register port's flops asynchronously, so at
       one edge csr_ack may rise while part of csr_rdata keeps the old
       value, or state and csr_ack disagree.
     - medium
     - csr_rdata loads on the acknowledge alone, IDLE drives the request
       low unless it starts an access, and every mix of state and csr_ack
       ends in a completed or a restarted access.
     - reasoning over each mix, written in register_port. No simulation
       reaches a metastable edge.
     - not testable by simulation
   * - V5
     - The reset reaches the port up to about 1.5 ns after core_rst_n
       falls. Had the core side's read data been cleared before that,
       the port could load a cleared value with csr_ack.
     - medium
     - The core side's read data register has no reset. An access
       acknowledged within that window may have been done before the
       reset (interface specification, section 9.1).
     - test=reset_core, the reset at each core_clk cycle of a read and a
       write
     - passed
   * - V6
     - A clear on the acknowledge synchronizer gives a flop with no scan
       twin, which stops the top's scan step.
     - medium
     - No clear there; the core side's acknowledge is low long before the
       port restarts.
     - make signoff, run 22, top scan step
     - see section 2
   * - V7
     - test=workload runs one seed, and the sizing's margin over the
       backlog bar was shown on that seed alone.
     - low
     - Seeds 1 to 12 were run once against the chosen sizing (99.1% to
       99.8% carried, backlogs of 39 to 96 against the bar of 128). The
       bench still runs seed 1 only.
     - test=workload
     - passed at seed 1
   * - V8
     - The plan still named register_sync as the only crossing and one
       reset synchronizer for each domain, and gave no cut-off for an
       access acknowledged as the reset falls.
     - low
     - Design specification sections 8.1 and 9, interface specification
       section 9.1.
     - reading of the documents
     - done

2. Runs
=======

The runs behind the status column are listed in the following table.

=============================  =============================================
Run                            Result
=============================  =============================================
signoff bench check            all twelve testbench runs pass on the RTL
make model                     both Murphi models pass in their design
                               configuration, and every variant that
                               removes a rule fails
first synthesis of the shard   16, 24 and 32 entries synthesized, 16 chosen
four-state reset simulation    no control or data output unknown for 400
                               cycles after reset (tests/four_state)
floorplan check script         both placed levels pass; each of eleven
                               planted faults is caught
make signoff, runs 22 to 24    testbench, mutants and coverage pass at
                               both levels; the shard is signed off
                               (in run 24 when run alone) and the top is
                               not (slew, port skew); the top's rtl
                               check passes in runs 23 and 24; four-state,
                               clock gating, scan shift, flat timing
                               and design share pass in run 24
=============================  =============================================

The variants and the rule that each removes are listed in Hubnerite-DIR
Protocol Model Results, section 4.
