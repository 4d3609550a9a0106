==================================
Hubnerite-DIR Design Specification
==================================

1. Design
=========

Hubnerite-DIR is the connection-line ownership directory of an
eight-pipeline DPU. It records which packet pipeline owns each 32-bit
connection-line index, so that a line's context is held in one pipeline's
cache at a time. The ports, messages, credits, registers, collision
outcomes and resets are specified in the Hubnerite-DIR Interface
Specification, called the interface specification below. This document
describes the RTL as it stands and the implementation built from it.

The block is designed in SystemVerilog for the ASAP7 PDK at a core clock of
800 MHz (1.25 ns). It is built at two levels. The top, hubnerite_dir, holds
the eight pipeline ports, line-to-shard hashing, the request and response
crossbars, the register port, and clock and reset control. The partition,
hubnerite_shard, holds one eighth of the directory. It is hardened once and
placed eight times as u_shard0 to u_shard7.

Each shard is one bank of an 8-way set-associative directory of 256 sets,
held in eight single-port SRAMs. A transaction table tracks the recalls in
flight, and each arriving message is matched against it. Messages that
collide with a line in flight wait in per-line queues and are decided one
at a time. This follows the directory cache of "A High-End Server Design
Based on the Tightly-Coupled Single-Hop Multi-Plane Architecture", section
1.3.2. That directory cache is split into banks, each 8-way
set-associative with a bounded number of outstanding requests. A central
engine generates the invalidation messages, and conflicting requests are
detected and serialized. The directory state carries a SEC-DED code. As in
the RAS section of "Tukwila – a Quad-Core Intel Itanium Processor", a
correctable error is repaired by writing good data and check bits back.
Only a way with a double-bit error is taken out of use, as FAILED until a
CLEAR_WAY. A single-bit error that recurs is logged as a hard error, and
its way stays in use and is corrected on every read.

The main figures of the block are listed in the following table.

========================================  =================================
Item                                      Value
========================================  =================================
Pipelines, shards                         8, 8
Sets and ways per shard                   256 sets of 8 ways
SRAM                                      fakeram7_256x32, one per way,
                                          64 in the block
Entry                                     21-bit tag, 2-bit state, 3-bit
                                          owner, 6 check bits
TRANSACTION_ENTRIES                       16 (range 16 to 48)
Wait-queue slots per shard                16
Lookup latency, no recall                 8 cycles (limit 12)
Throughput, no recall, even spread        4 requests per cycle
Shard cells                               29,953 synthesized, 28,676
                                          final
Top cells                                 27,952 counted, 47,111 final
========================================  =================================

The names in the following table are fixed, because the sign-off limits
and the other documents use them.

========================================  =================================
Item                                      Name
========================================  =================================
Top module                                hubnerite_dir
Partition module and instances            hubnerite_shard, u_shard0 to
                                          u_shard7
Clocks                                    core_clk, reg_clk
Modes                                     func, shift
Top resets                                core_rst_n, reg_rst_n
Shard reset                               rst_n
Sizing parameter                          TRANSACTION_ENTRIES
Wrappers                                  directory_sram, clock_gate,
                                          sync_cell
========================================  =================================

2. Block Diagram
================

2.1 Data flow
-------------

A request is sampled by its pipeline's input port register and waits in
the pipe_ingress queue of its class. The request crossbar of the shard that
hashing selects (interface specification, section 4.2) takes it to that
shard's input queue. The shard decides it and puts the response into its
output queue. The shard's response buffer in the response crossbar holds
the response until the pipeline's arbiter passes it to pipe_egress, which
sends it from the output port register. Register accesses cross from
reg_clk to core_clk in register_sync and reach the shards over a registered
bus.

2.2 Top units
-------------

The top's units are listed in the following table. message_queue and
round_robin_arbiter are library modules used inside them.

===================  =====  ===============================================
Unit                 Count  Function
===================  =====  ===============================================
pipe_ingress         8      input port register, hashing, two 4-entry
                            class queues, request credit return
request_crossbar     8      per shard, request credit counters, class 1
                            ahead of class 0 with round robin within a
                            class, 16:1 selection, output register
response_crossbar    8      per shard, a 3-entry response buffer and its
                            credit return. Per pipeline, a round-robin
                            arbiter over the eight buffers
pipe_egress          8      credit input register, response credit counter
                            (up to 15), output port register
register_port        1      reg_clk side of the register port
register_sync        1      four-phase handshake between reg_clk and
                            core_clk, data held stable while it crosses
control_registers    1      IDENTITY, CONTROL, STATUS and SCRATCH,
                            registered bus to the shards
clock_control        1      the 24 first-level clock gates and their
                            enables
reset_control        1      reset synchronizers and the core reset tree
===================  =====  ===============================================

2.3 Shard units
---------------

The shard's units are listed in the following table.

===================  ======================================================
Unit                 Function
===================  ======================================================
shard_input          an 8-entry class 0 queue and a 4-entry class 1
                     queue, whose heads are the input registers,
                     credit hand-out and return
transaction_table    TRANSACTION_ENTRIES entries of recalls in flight,
                     matched against the queue heads
wait_queue           TRANSACTION_ENTRIES slots of linked lists in flops
lookup_pipeline      Issue, SRAM read, raw data register, Decide, SRAM
                     write, held ECC replay and retry registers,
                     initialization sweep, error events
recall_engine        victim pointer, choice of the next wait-queue replay
secded_encoder,      extended Hamming (32,26) code of the interface
secded_decoder       specification, section 5.5
directory_array      eight directory_sram wrappers with one clock gate per
                     way, error injection
shard_output         4-entry response queue, response credit counter
shard_registers      registers 0x0 to 0x9 of the interface specification,
                     section 8.2
===================  ======================================================

3. Lookup Pipeline
==================

3.1 Register timing
-------------------

A request is captured at the shard's input register at edge 4 of the
block's latency count (section 14.2). Because the input register is the
head of its class queue, a message that finds the shard idle issues in the
cycle that follows. The stages of a lookup are listed in the following table.

====  ===============  ====================================================
Edge  Stage            Action
====  ===============  ====================================================
4     input register   message captured, matched and issued in the cycle
                       that follows
5     Read             the eight ways are read together, the message
                       enters Read
6     Decide           the 8 x 32 read bits are registered without
                       correction
7     write            tag compare and syndromes, decision, SRAM write,
                       table update, response queue loaded
====  ===============  ====================================================

The head of the output queue drives rsp_* directly, and rsp_valid rises at
the same edge 7. All output ports of the shard are driven by flops.

Decide needs no encoder on its path. The install word (the message's tag,
state OWNED and the requester as owner) is encoded while the lookup is in
Read. A recall or eviction stores that same word in its table entry for its
completion. An INVALID word is all zeros, the FAILED word is the constant
0x9C600000 (state 3, tag 0, owner 0, good check bits), and a corrected word
is the decoder's output.

3.2 SRAM schedule
-----------------

Each directory_sram is a single-port 256 x 32 macro that takes one access
per edge. A lookup reads all eight ways at edge e and reserves edge e+2 for
its write, whether or not its decision writes. The schedule follows from
two rules in Issue:

* A read, or a held replay that stands in for one, is issued only while
  Decide is empty, that is only if no lookup read the SRAMs two edges
  earlier.
* A completion writes at the edge that ends its issue cycle, under the
  same condition. Because at most one candidate is issued per cycle, a
  completion does not share an edge with a read.

The following table shows two lookups A and B, a completion C and two
further lookups D and E.

=====  ===========  =======================================================
Edge   Access       Reason
=====  ===========  =======================================================
e      A read
e+1    B read       Decide empty (A in Read)
e+2    A write      A's write edge
e+3    B write      B's write edge
e+4    C write      Decide empty, no read at e+2
e+5    D read       Decide empty, no read at e+3
e+6    E read       Decide empty, no read at e+4
e+7    D write      D's write edge
e+8    E write      E's write edge
=====  ===========  =======================================================

Reads and writes therefore go in pairs (read, read, write, write). At most
two lookups are in flight, the SRAMs serve one lookup every two cycles, and
a completion costs one edge. The RTL asserts that no read or completion is
issued while Decide holds a lookup (lookup_pipeline, pair_schedule and
one_write_source).

3.3 Issue
---------

At most one message leaves the queues or registers in a cycle. It is issued
to the SRAMs, linked into a wait queue, or answered without an SRAM access.
The candidates are taken in the order of the following table, and the first
that is ready is chosen.

========  ========================  =======================================
Priority  Candidate                 SRAM use
========  ========================  =======================================
1         held ECC replay           no read, Decide's write edge
2         class 1 queue head        completion: one write at the next
                                    edge. Unexpected acknowledgement or bad
                                    opcode: none
3         retry register            a lookup
4         pending CLEAR_WAY         a lookup, writing INVALID if the way
                                    is FAILED
5         staged wait-queue replay  a lookup
6         class 0 queue head        a lookup, a link into a wait queue, or
                                    none for a bad opcode that matches no
                                    entry
========  ========================  =======================================

All candidates wait for the end of the initialization sweep, and all
except a class 0 link need Decide to be empty (section 3.2). Class 1
heads, CLEAR_WAY, replays and class 0 heads stall while Read, Decide, the
held replay or the retry register holds a message of the same set, which
keeps a decision's write and table update ahead of the next message to its
set. The held replay and the retry register stall only on a message of
their set in Read, and the retry register also waits while a held replay
exists. A class 1 message, a replay and a class 0 lookup or error need room
in the 4-entry output queue for their response, counting the responses owed
by the lookups in Read, Decide, the held replay and the retry register.

A class 0 head takes one of the following paths:

* It is held while its line is the victim line of an eviction in flight,
  until that eviction completes. A wait queue therefore holds messages for
  one line only.
* If it matches a table entry's line, it is linked into that entry's wait
  queue in the same cycle and takes no SRAM edge, whatever its opcode. It is held while no wait
  slot is free.
* If its opcode is bad and it matches no entry, it is answered with ERROR
  BAD_OPCODE without an SRAM access, also while every entry is in use or
  entries lock all eight ways of its set.
* Otherwise it is issued as a lookup. It is held while the entries in use
  plus the lookups in flight that may allocate one (new class 0 lookups in
  Read, Decide, the held replay and the retry register) reach
  TRANSACTION_ENTRIES. It is also held while the table's entries lock all
  eight ways of its set, because it could miss and find no victim.

A held class 0 head does not block the candidates above it, but the class 0
messages behind it in the shard's class 0 queue wait. A held victim-line
message waits only for the acknowledgement of one recall, which the
pipelines must send at once (interface specification, section 6).

Because one message is issued per cycle and class 1 goes ahead of class 0,
a class 0 message that meets a completion for its line is matched again in
the next cycle against the updated table.

3.4 Decide
----------

Decide compares the 21-bit tag against the eight raw words and computes the
eight syndromes alongside. A nonzero syndrome in any way cancels the
decision (section 5). Otherwise the outcome is that of the interface
specification, section 5.2. A replay with a bad opcode is answered with
ERROR BAD_OPCODE whatever its set holds, and writes nothing. A miss in a set that holds a FAILED way is
answered with LINE_LOST before any other miss outcome. An install takes the
lowest free way that no table entry locks, and a miss with no such way
evicts. A RELEASE or WRITEBACK that hits its sender writes the way
INVALID. A recall or eviction writes nothing and loads a table entry, which
for a new message is the lowest free entry and for a replay is the replay's
entry.

The victim of an eviction is chosen among the OWNED ways that no table
entry locks, with the locks sampled while the lookup is in Read. A shard
keeps one round-robin pointer, reset to 0. The victim is the first eligible
way at or above the pointer, counting modulo 8, and the pointer moves to
the way above the victim when the eviction is decided. An ACQUIRE that
misses with neither an unlocked free way nor an eligible victim cannot
reach Decide after the check at Issue. The RTL asserts this (victim_found)
and would answer LINE_LOST to leave the set unchanged.

Each response carries its line with bits [2:0] equal to fold3 of the tag,
and the top XORs the shard's index into them. Bits [10:3] are rebuilt from
the set and fold8 of the tag.

3.5 Initialization
------------------

After rst_n is released the shard writes the all-zero word into all eight
ways of each set, one set per edge, which takes 256 edges. Messages may
queue during the sweep, but nothing is issued until it is done.
SHARD_STATUS[0] is set when it ends, and busy is held high until then.

4. Transaction Table and Wait Queues
====================================

4.1 Entries
-----------

The transaction table holds TRANSACTION_ENTRIES entries in flops. The
fields of an entry are listed in the following table.

================  =====  ==================================================
Field             Bits   Content
================  =====  ==================================================
valid             1      entry in use
recalling         1      waiting for an acknowledgement
evict             1      the recall is an eviction
replaying         1      a replay from the entry's queue is in flight
locked            1      the entry locks its way
line tag, set     29     the line, for an eviction the line being
                         installed
victim tag        21     eviction only, the evicted line (same set)
way               3      the way written at completion and locked
responder         3      pipeline expected to acknowledge
requester         3      pipeline granted at completion
request id        8      id echoed in the GRANT
word              32     encoded word written at completion
================  =====  ==================================================

An entry is a RECALL or an EVICT while recalling is set, and DRAINING when
it is valid with neither recalling nor replaying set. The wait queue keeps
for each entry a waiting flag and the head and tail slot indices.

An entry locks the way that holds its line. For a RECALL this is the hit
way, and for an EVICT the victim's way, which holds the installed line
after the completion. The lock stays while the entry drains. A replay that
releases the line (a RELEASE or WRITEBACK that hits its sender) drops the
lock, and a replay that installs the line again locks the new way. A
CLEAR_WAY that writes a way INVALID drops the lock of every entry of that
set and way that is not recalling, because the line was lost with the way.
A RECALL or EVICT keeps its lock through the clear, since its completion
writes the way. Because a locked way is not chosen as a victim and takes no
install, each line matches at most one entry, which the RTL asserts
(one_match, one_completion). The lock of a staged replay's entry is
therefore on a way that holds its line or has FAILED, and Issue leaves it
out of the replay's check (section 4.2).

4.2 Matching
------------

The queue heads are compared in the cycle in which they reach Issue, as the
following table shows. Each compare is an equality of tag and set, with
no arithmetic in the path, and gives a one-hot vector over the entries.

=================  ========================================================
Head               Compared with
=================  ========================================================
class 0            the line of each valid entry (link), the victim line
                   of each EVICT in recall (hold), and the locks of all
                   entries of its set
class 1            the recalled line (victim line for an EVICT) of every
                   entry in recall whose responder is the sender
staged replay      the locks of the other entries of its set
Read stage         the locks of all entries of its set, for the victim
                   choice
=================  ========================================================

4.3 Completion and draining
---------------------------

A class 1 message from pipeline Q completes the entry that recalls its line
from Q. It is issued only when it can write at the next edge (section 3.3),
and no completion is parked. That edge writes the entry's word into its
way, and the GRANT, with the stored request id and line, is pushed to the
requester's response. The entry stops recalling, and an EVICT stops
matching its victim line. If the entry's wait queue is empty the entry is
freed at that edge. Otherwise it becomes DRAINING and keeps matching its
line, and new class 0 messages for the line join the tail.

A class 1 message that matches no entry in recall from its sender is
answered with ERROR UNEXPECTED_ACK, and one with an opcode that is not an
acknowledgement with ERROR BAD_OPCODE.

4.4 Wait queue and replay
-------------------------

The wait queue has TRANSACTION_ENTRIES slots in flops, a free vector and
one singly linked list per table entry. Each slot holds 16 bits of the
message (bad-opcode flag, opcode, id and source) and the index of the next
slot. The line is the entry's, because a queue holds messages for one line
only. A link takes the lowest free slot.

recall_engine picks, round robin, a DRAINING entry with a waiting message
and stages the head of its queue with the entry's line. Issue takes the
staged replay as candidate 5, which frees the slot and marks the entry
replaying. The replay is decided as a lookup. A replay that needs a recall
or an eviction takes over its entry as RECALL or EVICT and keeps the
rest of the queue. Any other replay returns the entry to DRAINING, or frees
it at the replay's write edge when no message waits. A staged replay that
is held because other entries lock all eight ways of its set gives its
place to the next DRAINING entry with a waiting message.

4.5 Output, credits and busy
----------------------------

shard_input hands out a credit for each slot of its queues (8 for class 0
and 4 for class 1) after rst_n is released, by one pulse per class per
cycle on req_credit, and then returns one pulse for each message that
leaves a queue. shard_output sends a response only while it holds a
response credit. Its counter resets to 3, the depth of the shard's response
buffer at the top, and each rsp_credit pulse returns one.

busy is a flop that resets to 1. It is high during initialization, while
any class queue, pipeline stage, held replay, retry, staged replay or
DRAINING entry with waiters, pending CLEAR_WAY, pending credit pulse or
output entry holds something, while a register access is in progress, and
while the response credit counter is below 3. It also rises with req_valid,
rsp_credit and csr_req, so that it is high in the first cycle in which the
shard holds their work. Table entries that only wait for an acknowledgement
do not hold busy, because the top opens the shard's clock when the
acknowledgement arrives. Messages linked into the wait queue of an entry in
recall do not hold busy either, because none of them is replayed before the
acknowledgement.

5. Error Correction
===================

The SRAM words carry the extended Hamming (32,26) code of the interface
specification, section 5.5. The decoder computes each way's syndrome from
the raw word in Decide. A nonzero syndrome in any way cancels the decision,
and the write edge of the cancelled lookup then repairs the set. Each way
with a single-bit error is written back corrected, and each way with a
double-bit error is rewritten with the FAILED word.

The message moves to the held-replay register with the repaired words of
all eight ways. It goes first at Issue, reads nothing, and is decided from
the held words in the next lookup slot. A stuck bit therefore cannot make
it loop.
If the held-replay register is already in use, the message moves to the
retry register instead. Its repair is written all the same, and it reads
its set again as a lookup once the held replay has issued.

While the held-replay or retry register holds a message, all messages to
its set stall at Issue, completions included, and the set stall of section
3.3 then covers the replay in Read and Decide. A decision made from the
held words would otherwise overwrite a newer owner written by a
completion.

The error events are counted as the following table shows. Reads of the
held replay are not checked again.

==================  =======================================================
Register            Event
==================  =======================================================
LOOKUP_COUNT        a class 0 lookup decided, except a replay with a bad
                    opcode (a cancelled message counts at its replay)
CORRECTED_COUNT     each way with a single-bit error on a checked read
DOUBLE_COUNT        each way with a double-bit error on a checked read
HARD_COUNT          a single-bit error at the set and way of the last
                    correction, with no clean read of that way in between
ERROR_LOG           the lowest way of the last cancelled read, or the
                    hard-error way
==================  =======================================================

A FAILED way holds no line until a CLEAR_WAY request rewrites it as INVALID.
The clear also ends a draining entry's lock on the way (section 4.1).
CLEAR_WAY is issued as a lookup and is ordered with the messages to its set
by the set stall. INJECT inverts bits of the SRAM write data at its set and
way in directory_array, on the next write there (one-shot) or on every
write (persistent), as the interface specification, section 8.3, states.

6. Hashing and Entry Format
===========================

The line index is split into a 21-bit tag, a shard index and a set index by
the folds of the interface specification, section 4.2. pipe_ingress
computes the shard index and shard_input computes the set. Only the tag is
stored. The word format is that of the interface specification, section
5.1, with the check bits in word bits [31:26].

The tag compare runs on the raw words to keep correction off the critical
path. A compare made on a word with an error is always discarded,
because a nonzero syndrome cancels the decision.

7. Register Access
==================

An access from the register port is passed by register_sync to
control_registers, which answers the top registers itself and sends shard
accesses over a registered bus. Addresses 0x1000 to 0x17FF with an offset
of 0x0 to 0x9 go to shard (address >> 8) & 7, and all other addresses are
top registers. The bus carries one csr_req per shard, and csr_write,
csr_addr[3:0] and csr_wdata common to all shards, all from flops, with
csr_req high for one cycle.

A shard answers with a one-cycle csr_ack, and csr_rdata with it. csr_ack
rises at the second edge after the edge at which csr_req rises. A CLEAR_WAY
write is acknowledged in the cycle after the clear issues into the
pipeline. control_registers ORs the read data of the answering shards and
completes the access when all addressed shards have answered. A STATUS read
addresses SHARD_STATUS in all eight shards at once and collects bit 0 of
each. The shard's clock gate is enabled while an access for it is on the
bus or awaited (section 8.2).

8. Clocking and Clock Gating
============================

8.1 Clocks
----------

The clocks in each mode are listed in the following table.

=========  =======  =============  =================  ======================
Clock      Mode     Period         Uncertainty        Domain
=========  =======  =============  =================  ======================
core_clk   func     1.25 ns        setup 35 ps,       pipeline ports, hub,
                                   hold 8 ps          shards, core registers
reg_clk    func     10 ns          setup 35 ps,       register port
                                   hold 8 ps
core_clk   shift    10 ns          as func            scan
reg_clk    shift    10 ns          as func            scan
=========  =======  =============  =================  ======================

reg_clk is asynchronous to core_clk. The only data crossing is
register_sync, which passes a request level and an acknowledge level
through two-stage sync_cell synchronizers while the address and data are
held stable. The core reset also reaches register_port, through a reset
synchronizer of its own on reg_clk (section 9).

8.2 First level at the top
--------------------------

clock_control holds two clock gates per shard and one per pipeline port.
A shard's pin gate drives its core_clk pin, and its slice gate drives the
hub's registers of that shard (the request crossbar's output register and
credit counters, and the response buffer). The pin gate is clocked ahead
of the top's registers by the shard's insertion delay. Its enable therefore
takes no shard output, which would have to cross the hub and come back
within that earlier edge. The enables are listed in the following table,
and each term comes from a flop.

=================  ========================================================
Gate               Enabled while
=================  ========================================================
shard s pin        shard s's reset branch is low, and for 3 edges after
                   its release. The shard drives busy. The crossbar output
                   register holds a message for the shard, a response
                   credit is returned to it, or a register access for it
                   is on the bus or awaited. CONTROL[0] was set in the
                   cycle before.
shard s slice      the pin gate is enabled, or an ingress queue head
                   targets the shard and a credit of its class is held,
                   or the shard pulses req_credit, or the response buffer
                   holds a response.
port p             port p's reset branch is low. The input port register
                   holds a message, a class queue holds one, a credit
                   pulse is pending or being sent, the credit input
                   register holds a credit, pipe_rsp_valid is high, or a
                   response buffer head targets pipeline p. CONTROL[0] is
                   set.
=================  ========================================================

The release window and CONTROL[0] reach each shard's gates through one
register of that shard (hold_open), which is placed beside the gates. A
single CONTROL[0] flop could not reach the early gates of the far shards
within the cycle. The slice gate takes no term for a response arriving
from the shard. The shard's busy is high in each cycle in which its
rsp_valid is high, and the pin gate's enable therefore already opens the
slice for the edge that takes the response. An assertion at the top
(rsp_covered) checks this in every testbench run.

Because busy resets to 1 and stays high through the initialization sweep,
the shard's gate stays open from the reset through the release. busy also
stays high while a response credit is owed to the shard, which keeps the
shard's clock running when the credit returns.

The logic on each clock is listed in the following table.

==================  =======================================================
Clock               Logic
==================  =======================================================
core_clk            reset_control, clock_control's release counters and
                    hold_open registers, register_sync's core side,
                    control_registers, the input port registers and the
                    credit input registers
port clock p        pipe_ingress class queues and credit return,
                    pipe_egress credit counter and output port registers,
                    the response arbiter of pipeline p
shard pin clock s   shard s
slice clock s       the request crossbar slice of shard s, and the
                    response buffer of shard s with its credit return
==================  =======================================================

The input port register and the credit input register run on the ungated
core_clk. A message or credit arriving at an idle port is therefore
captured, and its valid bit opens the port's gate for the next edge.

8.3 Second level
----------------

Below the first level, registers that hold data between transfers have
clock gates instead of load enables. The shard has one clock_gate per
unit (shard_input, transaction_table, wait_queue, lookup_pipeline,
recall_engine, shard_output and shard_registers) and one per SRAM way. A
unit's enable is high whenever that unit's state can change, and a way's
enable is its chip enable for the edge. An SRAM is therefore clocked only
when it is read or written. Each gate is open while its reset is asserted. The
gates are counted in the following table.

==========================================  =====  =====  =================
Gate                                        Per    Count  Clock above it
==========================================  =====  =====  =================
shard pin clock                             shard  8      core_clk
shard slice clock                           shard  8      core_clk
port clock                                  port   8      core_clk
ingress queue entry                         entry  64     port clock
output port data register                   port   8      port clock
crossbar output register fields             shard  8      slice clock
response buffer entry                       entry  24     slice clock
Top in total                                       128
shard unit                                  unit   7      shard clock
SRAM way                                    way    8      shard clock
Each shard in total                                15
==========================================  =====  =====  =================

8.4 Test mode and CONTROL[0]
----------------------------

The test_mode port drives the test enable of every clock gate at both
levels, and each shard's test_mode pin is wired to it. While test_mode is
1, all gates are open. test_mode has no other use, and the func-mode
constraints of both levels hold it at 0.

CONTROL[0] joins the enables of the 24 first-level gates and nothing else.
It keeps all shard and port clocks running, while the second-level gates
still follow their enables. It does not drive test_mode.

8.5 Insertion delay
-------------------

A clock gate adds its delay to every branch below it. The gates are placed
near the root of each tree, so that the tree is balanced with the gate
delay inside each branch. At the top, the shard's clock passes through its
first-level gate and then through the shard's tree and second-level gate.
The shard's insertion delay from its core_clk pin to its flops is 274 ps at
SS and 163 ps at FF (run 06), and the routed shard's Liberty carries it.
The top's tree builder reads it from there and reaches each shard's
core_clk pin that much earlier than the top's registers, so that the hub
registers that exchange data with a shard are clocked at the same time as
the shard's port registers. Each shard's pin gate is placed beside the
shard's clock pin for that reason.

9. Resets
=========

core_rst_n and reg_rst_n are asserted asynchronously and released through
sync_cell reset synchronizers, one in each clock domain, and core_rst_n
through a second one on reg_clk for register_port. Only the
synchronizers have an asynchronous clear. All other flops reset
synchronously, because the ASAP7 scan flops have no reset.

The core reset tree in reset_control is listed in the following table.
All stages are on the ungated core_clk, and the branches have equal depth,
so the top's logic and all shards leave reset on the same edge.

===================  =====  ===============================================
Stage                Flops  Drives
===================  =====  ===============================================
synchronizer         2      root, shard pin branches
root                 1      hub, port and shard branches
hub branch           1      register_sync's core side, control_registers
port branches        8      pipe_ingress, pipe_egress, the response
                            arbiter and the gate enable of each port
shard branches       8      each shard's request crossbar slice, response
                            buffer, gate enable and release counter
shard pin branches   8      rst_n of each shard, one register placed
                            beside each shard
shard reset          1      in each shard, on the shard's clock, all
                            synchronous resets of the shard
===================  =====  ===============================================

The shard pin branch takes the synchronizer's output directly, because the
shard registers its rst_n once more inside. The wire from the top then ends
on one flop, and the shard's reset tree starts at a register. Synthesis
keeps the eight pin branches apart. A branch falls two edges after the
synchronizer is cleared, and all gates open on it. The release reaches the
branches at the fourth core_clk edge after core_rst_n rises, or the fifth
when the rise falls close to an edge. core_rst_n is held low for at least
16 core_clk cycles, which covers the tree and the first synchronous edges
of all flops. The reg_clk synchronizer of reg_rst_n resets register_port.

The core reset's synchronizer on reg_clk falls with core_rst_n itself,
whose wire is bounded to 1,250 ps, while the hub branch clears the core
registers at the third core_clk edge. While it is low, register_port drops
the request of an access that has no csr_ack yet. The initiator still
holds csr_req, so the access starts again once the synchronizer is
released, two reg_clk edges after core_rst_n rises, when the core side is
already out of reset, and a write then acts on the reset registers. The
core side's read data register has no reset, so the port never loads a
cleared value. Because core_rst_n falls at any time relative to reg_clk,
the port's flops may decide differently at one edge, and each mix ends in
a completed or a restarted access.

The reset of each domain alone behaves as the interface specification,
section 9, states. The effect of each reset is summarized in the following
table.

===============  ===================================  =====================
Reset            Logic reset                          Left running
===============  ===================================  =====================
core_rst_n       ports, hub, shards, core registers,  reg_clk logic, an
                 all entries, queues and credits      access without
                                                      csr_ack runs again
                                                      after the release
reg_rst_n        register_port                        core logic, pipeline
                                                      ports, directory
===============  ===================================  =====================

An access abandoned by a register port reset is finished by register_sync's
core side without an acknowledge. A new request is therefore not answered
with the old access's data. While a domain is in reset, no port of that
domain accepts a transfer. The input port registers and credit counters
are reset, so pipe_req_valid is ignored and no credit or response is sent.
Because both ends of each credit loop inside the block are reset by the
same core reset branch, no credit pulse reaches logic that is in reset.

10. Scan
========

The design uses full scan with multiplexed scan flops. After synthesis the
flow replaces each flop with its scan equivalent, with SE on scan_en and SI
looped to the flop's output until the chains are stitched. The reset
synchronizers and the first stages of the data synchronizers stay plain. In
the RTL scan_out is tied to 0. The flow stitches the chains on the
detailed placement, in placement order, and each chain stays within one
clock domain. In shift mode scan_en and test_mode are 1, both clocks run
at 100 MHz, core_rst_n and reg_rst_n are held high, and all clock gates
are open.

The chains are listed in the following table.

=========================  =====  ========  ===============================
Bits of scan_in, scan_out  Count  Clock     Content
=========================  =====  ========  ===============================
[4s+3:4s]                  4 x 8  core_clk  shard s (s = 0 to 7) on the
                                            shard's scan_in[3:0] and
                                            scan_out[3:0]
[35:32]                    4      core_clk  top core logic
[36]                       1      reg_clk   register_port and the reg_clk
                                            side of register_sync
=========================  =====  ========  ===============================

With 3,485 flops in a shard, each of its chains is about 870 flops long
and one load takes about 8.7 us at 100 MHz. The top holds about 8,000
flops, of which about 90 are on reg_clk, so its four core_clk chains are
about 2,000 flops long and one load takes about 20 us (estimate).

11. Floorplan
=============

11.1 Top
--------

The top's die is the bounding box of an L. Its north-east quarter belongs
to the chip's crypto engine and is closed to cells, routing and the power
grid on every layer. The outline was derived by the top's floorplan script
from the netlist and is fixed at RTL freeze. The script now holds it fixed
and stops when the shard or the synthesized area no longer fits it.

With the placed shard's outline of 111.24 x 118.53 um and channels of
10.8 um, the west arm is 2 x 111.24 + 10.8 = 233 um wide and
3 x 118.53 + 2 x 10.8 = 377 um tall. The hub strip along the south edge
holds a port tier of 10.8 um under the pins and a centre tier of 88.29 um.
The centre tier is sized for 23% utilization, because the crossbars' buses
meet there. Sized for its cells alone (45%, 43.74 um), the tier left 21,207
gcells of overflow in the top's global route (run 07). The die is
492.48 x 487.62 um, a bounding box of 240,143 um2 and an L of 180,107 um2,
with the crypto engine's quarter from (246.24, 243.81) to
(492.48, 487.62) um. The shard columns start on multiples of 0.432 um, the
least common multiple of the site width and the M5 pitch, so that the
shards' M5 pins fall on the top's tracks. The south-east arm holds two
shards side by side.

The units are placed as the following table shows.

===========================  ==============================================
Region                       Content
===========================  ==============================================
hub strip, port tier         the port registers of pipe_ingress and
                             pipe_egress under their pipeline's pins, in
                             pipeline order west to east
hub strip, centre tier       both crossbars, the class queues, the
                             request credit hand-out and the response
                             credit counters
west arm                     six shards in two columns of three
south-east arm               two shards side by side above the hub strip
hub strip, west end          register_port, register_sync and
                             control_registers, beside their pins
===========================  ==============================================

All shards are placed unrotated with their pins facing south. Channels
between shards are at most 12 um wide.

Only the port registers are placed under the pins (the input register,
pipe_req_credit, pipe_rsp_valid, pipe_rsp_data and the captured response
credit). The class queues and the credit counters are placed at the hub
centre, because the crossbars' arbiters decide on them in the cycle in
which they change. Placed under the pins, they made the credit and
queue-pop loops cross the hub twice in one cycle, and the first placement
missed timing by 85 ps on them. At the centre each loop stays inside the
hub, and every path between the hub and the pins crosses it once.

11.2 Shard
----------

The shard's floorplan is written by the shard's floorplan script. The core
width follows from the SRAM pairs, and the core height is fixed at its RTL
freeze value of 114.21 um, because the top's fixed outline is built around
three shards in a column. The script stops when a netlist would fill the
core beyond 58%. The figures of the placed shard, from the flow's
placement run, are listed in the following table.

================================  =========================================
Item                              Value
================================  =========================================
Die                               111.24 x 118.53 um
Core                              106.92 x 114.21 um, 2.16 um margin
Utilization (cells and SRAMs)     53.9% at floorplan, 52.5% placed
SRAMs                             eight along the north edge in four
                                  pairs, ways 0, 2, 4, 6 MY and 1, 3, 5, 7
                                  R0, 10 um pin channel inside each pair
SRAM halo                         2 um, no rows
Worst setup slack                 +17.3 ps at SS, ideal clocks
================================  =========================================

Because the SRAM's pins are on its west edge, the mirrored west SRAM of
each pair faces its partner across the channel, and the pairs are placed
back to back. The rest of the core below the SRAMs holds the standard
cells, which the timing-driven placer arranges.

11.3 Pins
---------

All shard signal pins are on the south edge on M5. From west to east they
are the ``csr_`` and ``req_`` groups, rst_n, core_clk and busy at the
centre, then the ``rsp_`` group and the scan ports with test_mode. The
top's pipeline pins are placed on the south edge on M5 in pipeline order.
The clock, reset and scan pins and the register port are placed on the west
edge on M4, level with the hub strip (y 2.16 to 100.71 um), the test pins
low and the register port above them. Placed on the north half of the west
edge, the register port drew control_registers into the west end of the
channel between the first two shard rows, and the top's first global route
overflowed there (run 17).

12. Power Grid
==============

The shard's grid has M1 and M2 rails under the cell rows, M5 straps at a
2.7 um pitch and M6 straps at a 5.4 um pitch, with its power pins on the M6
straps. The SRAMs' M4 supply bars are joined to the M5 straps that cross
them. The M5 pitch is half the platform's, because the rails between the
straps set the drop.

The top's grid is a mesh on M8 and M9, fed from bumps on a 50 um grid over
the L, with VDD and VSS alternating. A bump is placed wherever its 16 um
pad lies inside the L. The grid therefore starts 25 um from the south and
west edges, and its last row and column lie 12.6 and 17.5 um from the north
and east edges. The M8 straps are 1.6 um wide with VDD and VSS 0.42 um
apart. Their pitch of 4.0415 um is a thirty-second of the shard rows'
129.33 um pitch, so that straps of each net run in every channel between
the shard rows. M8 carries the east-west current of the mesh. At twice the
pitch, the M5 straps in the channel between the second and third columns
showed a drop of 9.3 mV (run 17). The M9 straps are 0.95 um wide at a 3.95
um pitch. The mesh reaches each shard's M6 pins through stacked vias at
every crossing with an M9 strap of the same net, which use M7 landing pads
over the shards. The M9 pitch is set by the drop at the shards, because
sign-off draws a shard's whole current at the middle of its M6 pins. At the
earlier 7.9 um pitch the drop there was 14.7 mV against the top's 11.2 mV
share.

In the hub strip and along the west edge the top's cells use M1 and M2
rails, as in the shard, and M5 straps 5.4 um apart. Stacked vias tie these
straps up to M8, so that M6 and M7 stay free for signals. With the straps
10.8 um apart, the rails between them cost 3.7 mV at a clock buffer on the
far side of a channel (run 17). The pairs stand at x = 5.9 + 5.4 k um. This
puts two pairs in the 11.0 um channel between the second and third columns,
clear of the shards' 1.08 um halos, one pair in each of the strips beside
the shards, and one near the middle of each 10.6 um channel. With the
pairs at 4.16 + 5.4 k um that channel kept one pair, and run 18's worst VSS
drop stood 4.7 um from it.

13. Layers
==========

The use of the routing layers is listed in the following table.

======  ==========================  =======================================
Layer   Shard                       Top
======  ==========================  =======================================
M1      cell pins, supply rails     cell pins, supply rails
M2      signals, supply rails       signals, supply rails
M3, M4  signals                     signals
M5      signals, straps, pins       signals, straps, south pins
M6      signals, straps, supply     signals, straps
        pins
M7      none                        signals, the only layer over shards
M8, M9  none                        power mesh
======  ==========================  =======================================

14. Budgets
===========

14.1 Shard area
---------------

The synthesized shard holds 27,986 cells with 3,774.9 um2 of cell area. The
eight SRAMs take 8 x 8.36 x 42 um = 2,809 um2. The four SRAM pairs and
their channels set the core width at 4 x (2 x 8.36 + 10) = 106.9 um,
106.92 um on the site grid. At 54% utilization the core needs
(3,775 + 2,809) / 0.54 = 12,192 um2, which is 114.0 um tall at that width
and 114.21 um on the row grid, so the utilization at floorplan is 53.9%.
That height is now fixed. The lock fix of section 4.1 brought the netlist
to 28,148 cells and 3,822.3 um2, which fill the same core to 54.3%. The
synthesis that keeps one flop for each RTL register, for the sign-off
comparison with the RTL, gives 29,953 cells and 4,106.6 um2, which fill
it to 56.6%, above the 54% that the partition was sized at.

14.2 Latency
------------

A lookup that needs no recall passes the registers in the following table.
Latency is counted from the edge that samples the request at the input
port to the edge that launches the response at the output port.

====  ==========================  =========================================
Edge  Register                    Place
====  ==========================  =========================================
1     input port register         under the pipeline's pins
2     ingress queue entry         hub centre
3     request crossbar output     hub centre
4     shard input register        shard, south edge
5     SRAM read                   shard
6     raw read data               shard
7     SRAM write and response     shard
8     response buffer             hub centre
9     output port register        under the pipeline's pins
====  ==========================  =========================================

The latency is 9 - 1 = 8 cycles against the specification's limit of 12,
which leaves room for two channel registers in each direction. The latency
run measured 8 cycles.

14.3 Throughput
---------------

Each shard takes one lookup every two cycles (section 3.2), so eight shards
serve 8 x 0.5 = 4 requests per cycle when the requests need no recall and
are spread evenly over the shards. The throughput run measured 4.0
requests per cycle.

14.4 SRAM edge use at full load
-------------------------------

Full load is all eight pipelines issuing one request every three cycles on
average, in a mix in which half of the acquires need a recall. Taking every
request as an ACQUIRE, a shard receives 8 / 3 / 8 = 0.33 requests per
cycle. Each takes a lookup of two edges and half of them a completion of
one edge, so a shard uses 0.33 x 2 + 0.33 x 0.5 x 1 = 0.83 of its edges
and carries the load without sustained back-pressure. A message that waits
in a queue still takes one lookup, as its replay, so the count holds with
collisions. Quarter load is pipelines 0 and 1 issuing at the same rate and
mix, which is a quarter of full load's traffic.

At 0.83 of its edges a shard falls behind during bursts, and its input
queue must take them up. Once a shard's class 0 queue is full, its messages
wait at the heads of the pipelines' ingress class queues and hold those
pipelines' traffic to every other shard. With four class 0 slots and two
response credits the block carried 2.41 of 2.66 offered requests per cycle,
and the backlogs grew without bound. The class 0 queue therefore holds
eight messages and the response buffer three. Deeper queues shorten the
bursts further, but each class 0 slot adds about 0.3% to the shard's
utilization, and eight slots bring the fixed core to the 58% at which the
floorplan stops (section 11.2). The workload run carried 2.64 of 2.65
offered requests per cycle, with no pipeline's backlog over 41 requests,
and the quarter run 0.66.

14.5 Port budgets and hub wires
-------------------------------

Every shard port is registered at the shard's edge. The period is split
60% outside and 40% inside, 750 ps and 500 ps of 1,250 ps, because the
top's wires are long. The farthest shard pin belongs to the top shard of
the west arm's west column. With the outline estimate of section 11.1 its
pins lie about 185 um west and 270 um north of the hub centre, 455 um
apart, and 550 um is taken to allow for detours around the shards. A
repeated wire crosses that in about 0.47 ns (estimate), which leaves
about 0.28 ns of the outside share for the hub register's clock-to-output
and the clock uncertainty. No channel registers are therefore planned.
Any that are added later join the shard's gate enable with their valid
bits.

rst_n takes the same budget as the data and reaches nearly every flop of
the shard. It sets the placed shard's worst slack (+17.3 ps). One more
register stage at the shard's edge is therefore an option when the clock
tree is built.

14.6 Static IR drop
-------------------

The static drop of the two levels adds. The shard is allowed 0.8% and the
top 1.6% of VDD at full-load power, and the drop scales with the current,
so at 1.25 times full load the block drops at most
(0.8 + 1.6) x 1.25 = 3.0%. On the placed shard, before the clock tree, an
estimate at the typical corner (38 mW at an activity of 0.2) put 99.9% of
the nodes under 2.1 mV against the shard's 5.6 mV.

14.7 SRAM power for IR
----------------------

Each SRAM is counted at 1.2 mW when enabled and 0.05 mW when disabled.
These are estimates, because the SRAM's Liberty view is an abstract,
typical-only model. A read enables all eight ways and a write only the
way it writes, so at full load each way is enabled on about
0.33 + (0.33 + 0.17) / 8 = 0.40 of the edges, an average of
0.40 x 1.2 + 0.60 x 0.05 = 0.51 mW. The IR count takes every macro as
enabled, which bounds that. This is 8 x 1.2 = 9.6 mW per shard and
76.8 mW for the block, 12 mW and 96 mW at 1.25 times full load. At idle no
SRAM is enabled, which is 64 x 0.05 = 3.2 mW.

14.8 Vt mix
-----------

LVT is the default library, and SLVT is used only on the paths that need
it. Synthesis maps to LVT alone, and SLVT may enter only in placement
repair. The placed shard met setup with LVT cells only (0% SLVT). The hard
paths are the rst_n fan-out, Decide from the raw data register to the SRAM
write data, and the match and issue loop from the queue heads to the SRAM
address and enables.

14.9 Cells and TRANSACTION_ENTRIES
----------------------------------

TRANSACTION_ENTRIES was set at the first synthesis of the shard, which
tried three values with LVT cells only. The results are listed in the
following table.

=======  =======  =====
Entries  Cells    Flops
=======  =======  =====
16       27,804   3,509
24       35,839   4,493
32       43,197   5,429
=======  =======  =====

Each entry costs about 960 cells and 120 flops (its fields, its wait slot
and list pointers, and the compare of every queue head against its line
and victim line). The rest of the shard costs about 12,400 cells. The
planned 25,000 cells would need about 13 entries, below the range, so 16
is the value nearest the plan and is the RTL default. The flow's netlist
database at 16 entries holds 27,986 cells with 3,485 flops, and placement
removes fan-out buffers to 25,320 cells.

The top was planned at 15,000 cells. Its flow synthesizes it with the
shards as black boxes, and the frozen RTL maps to 31,339 cells, of which
27,952 count against the size limit once buffers and tie cells are set
aside (run 17). The planned size of the top is therefore 28,000 cells. The
count by unit is listed in the following table.

====================  ======  =======  =====  ==========================
Unit                  Cells   Counted  Flops  Main content
====================  ======  =======  =====  ==========================
pipe_ingress (x 8)    10,496  9,808    5,184  port register, line
                                              hashing, class queues
request_crossbar      10,360  8,728    712    request paths, arbiters,
                                              request credits
response_crossbar     6,403   5,702    1,248  response paths, buffers,
                                              arbiters
top-level logic       2,477   2,190    0      logic outside the units
control_registers     819     740      120    CONTROL, STATUS, SCRATCH,
                                              shard access
pipe_egress (x 8)     576     576      568    response port registers
register_port         87      87       87     reg_clk side
register_sync         57      57       57     crossings
clock_control         48      48       24     shard clock gates
reset_control         16      16       16     reset branches
Total                 31,339  27,952   8,016
====================  ======  =======  =====  ==========================

The plan's estimate left out most of the storage and the 64-bit paths
of both crossbars. The class queues alone hold 8 x 2 x 4 x 67 = 4,288
flops, and the two crossbars take 14,430 counted cells between them. The
count stays within the locked limit of 30,000 counted cells.

14.10 Summary
-------------

The budgets that the sign-off limits and the project's scripts hold
are listed in the following table, with the figures reached so far.

================================  ====================  ===================
Item                              Budget                Figure, run 21
================================  ====================  ===================
Shard ports                       750 ps outside,       shard setup +19.5
                                  500 ps inside         ps at SS, signed
                                                        off
Pipeline ports                    500 ps input, 560 ps  top setup +15.1
                                  output delay          at SS, routed
Register port                     5 ns in and out       met in sign-off
                                  against reg_clk
Static IR drop at full load       shard 0.8%, top 1.6%  top VDD 1.24%, VSS
                                                        1.42% (sign-off)
Cells, shard                      25,000 (ceiling       29,953 synthesized,
                                  50,000)               28,676 final
Cells, top                        28,000 (ceiling       27,952 counted,
                                  30,000 counted)       47,111 final
Idle standard-cell power          at most 15% of full   5.7% of 65.8 mW, no
                                  load, no SRAM         SRAM enabled
                                  enabled
Quarter-load standard-cell power  at most 40% of full   34.6%
                                  load
SLVT share                        at most 35% of cells  shard 0.7%, top
                                  at each level         1.5% (final)
Shard utilization                 54% at the start      56.7% final
================================  ====================  ===================

Idle means the ports are up and the credits exchanged, with no requests.
Power is taken at the typical corner.

15. Verification
================

The testbench is written from this specification and the interface
specification. It runs on the RTL through the sign-off command's bench
check, and all twelve runs in the following table pass.

===================  ===========================================  =========
Run                  Content                                      Figure
===================  ===========================================  =========
test=latency         isolated lookups to every idle shard,        8
                     prints FIGURE hit_latency_cycles
test=throughput      all pipelines back to back with streams      4.0
                     that rotate over the shards, and the spread
                     of consecutive lines, prints FIGURE
                     requests_per_cycle
test=workload        full load as in section 14.4, prints FIGURE  2.64
                     workload_requests_per_cycle, and fails
                     when less than 99% of the offered load is
                     carried or a backlog exceeds 128 requests
test=quarter         pipelines 0 and 1 at full-load rate          0.66
test=idle            ports up, no requests
test=collisions      write-backs against recalls in each cycle
                     around the completion, queue order,
                     evictions with waiters, a full table, a
                     full wait pool, every way of a set in
                     recall, stray acknowledgements and bad
                     opcodes
test=ecc             single, persistent and double errors by
                     injection, against hits, victims and
                     completions, CLEAR_WAY
test=reset_core      core reset in mid-traffic with a register
                     write in flight, requests sent with the
                     first credits after the release, a reset
                     of idle, gated shards, and a reset at
                     each core_clk cycle of a register read and
                     write up to their csr_ack
test=reset_reg       register port reset with an access in
                     flight, and a read in the first cycle after
                     the release
test=queues          bad opcodes behind the recall of their line
                     on every shard, every wait slot and table
                     entry of each shard, each entry drained
                     alone, waiters
                     in rising and falling line order, the
                     request crossbar's round robin, an install
                     after a double error and CLEAR_WAY
test=locks           on shards 0 and 5: responses that echo tags
                     with each bit set or cleared, replays over
                     six draining entries in round-robin order,
                     a waiter decided while seven ways of its
                     set are locked, an ACQUIRE behind a
                     RELEASE when new messages take the freed
                     way, an eviction in each of the 16 table
                     entries, and the victim from every pointer
                     position with 0 to 7 ways locked. The
                     eviction in each entry also runs on
                     every shard
test=cleared_ways    on shard 0, a way that fails and is
                     cleared under a recall in flight, after
                     which a new line installs elsewhere and
                     keeps its owner, and a way that fails and
                     is cleared under a draining entry while
                     the responses are held back, after which
                     the entry's waiter is granted the lost
                     line by evicting the line that took the
                     way
===================  ===========================================  =========

Each run also checks pipe_rsp_data in every cycle. On every shard,
test=ecc also sends two corrected hits back to back, so that the second
passes through the retry register. It does so once with both lines owned
elsewhere, so that the retried message must recall its owner, and once
with a stray acknowledgement to the retried set 2 to 5 cycles behind,
which must be answered after the retried hit (section 5).

The sign-off command's mutants check catches 26 of 30 mutants in its full
draw and 19 of 20 in control logic, and the runs cover 99.8% of the RTL's
lines and 99.7% of its branches (run record 22). The shard's
configuration draws its mutants from the shard's modules alone and
catches 28 of 30 and 17 of 20, and covers all of the shard's lines and
branches. The survivors fall in three groups, and no
test of the sign-off testbench can catch them without failing on the
design itself:

- four change only a clock gate (top 12, 20, 24 and 100), which holds a
  shard's or a slice's clock open or closes it where another enable term
  keeps it running, and no port or register shows;
- five change one entry of a field (a reset or a completion that misses
  it) where the entry is written again before it is read. Formal proofs,
  not kept in the repository, show this for shard 17, 99 and 103. For the two wait
  queue mutants (top 27, shard 27) it rests on simulation with random
  starts, in which no read of an entry unwritten since reset occurred;
  no full proof converged;
- one makes a victim search fail that Issue does not allow (shard 100),
  which the testbench's assertions reject on the design first.

The one-access-per-edge rule of the SRAMs is asserted in lookup_pipeline
(section 3.2), and the assertions are active in every run. The SRAM model
of the testbench has no such check. The four-state reset simulation
(tests/four_state) and the floorplan check (scripts/check_floorplan.py)
pass. The scan shift simulation (scripts/scan_shift.py) passes through
every chain of the shard's final netlist, and through all 37 chains of
the placed top's netlist with the shard's final netlist in each shard
(run record 06).

The first-level clock gates have a separate testbench
(tests/clock_gating, make clock-gating), because the sign-off testbench
must not reach inside the design and already holds the twelve runs that the
sign-off command allows. It counts the rising edges at each shard's
core_clk pin and on the top's slice and port clocks (shard_clock,
port_clock), and checks them under the conditions in the following table.
Idle is as defined in section 14.10. Because each enable term is a
register, a gate is taken as closed 8 cycles after the last transfer at
the ports.

=====================  ===================  ===============================
Condition              Clocks               Expected
=====================  ===================  ===============================
core reset asserted    all 24               a pulse at every edge from the
                                            reset's ninth cycle
reset released         shard pin and slice  a pulse at every edge for 256
                       clocks               edges
idle                   all 24               no pulse for 128 cycles, 256
                                            after power-up
ACQUIRE to shard s     shard s pin clock    a pulse at every edge from edge
                                            4 of the latency count to the
                                            edge before the response leaves
ACQUIRE to shard s     shard s slice clock  the same from edge 3
ACQUIRE from port p    port p clock         pulses at edges 2 and 9
ACQUIRE                every other clock    no pulse
CONTROL[0] set         all 24               a pulse at every edge, idle and
                                            with one ACQUIRE
test_mode set          all 24               a pulse at every edge
later core reset       all 24               CONTROL[0] set before it, then
                                            no pulse once idle, and CONTROL
                                            reads 0
=====================  ===================  ===============================

One ACQUIRE goes to each shard in turn, from pipeline (s + 3) mod 8. The
check passes on the RTL in 2,918 core cycles. make clock-gating-fault
plants the faults of tests/cases/clock_gating_faults.tsv in copies of the
RTL and needs each one to fail. They cover the mutants of the sign-off
draws that only change a clock gate (top 12, 20, 24 and 100 of run record
22), with shard 0's busy held high alone as top 12 acts, and a renamed
u_shard3, which stops the build at its probe. The sign-off command's
mutants check does not run this testbench, and those mutants stay
survivors in its draws. The pin clocks are probed at the shards' core_clk
pins, whose names a netlist keeps. The slice and port clocks are nets of
the top's RTL, which a flattened netlist need not keep, so the check runs
on the RTL only.

16. Protocol Model
==================

The Murphi models of the messages and of the shard pipeline, and what they
check and leave out, are described in Hubnerite-DIR Protocol Model
Results. Both pass in their design configuration, and every variant that
removes a rule fails (make model). The pipeline model issues CLEAR_WAY and
checks the way locks across it (section 4.1), with one clear per run,
offered only for a FAILED way that a table entry locks. A line lost with a
FAILED way is left out of its ownership checks.

17. Implementation Status
=========================

The stages of the implementation are listed in the following table.

=====================  =========================  =========================
Stage                  Shard                      Top
=====================  =========================  =========================
Synthesis              30,597 cells, one flop     31,978 cells, flops
                       per RTL register           stored inverted but for
                                                  the register read data
Floorplan, power grid  built, 57.7% of the fixed  built, register port
                       core                       beside the hub, centre
                                                  tier at 23%
Placement              built, setup met at SS     built, +78.7 ps at SS
                                                  (estimated)
Scan stitching         built, four chains         built, five chains
Clock tree             built                      built, +26.6 ps SS and
                                                  +2.7 ps FF (estimated)
Global route           no overflow                no overflow, 661 hold
                                                  buffers
Detailed route, GDS    no violation, +19.5 ps SS  no violation, -0.8 ps
                       and +8.3 ps FF extracted   SS and -17.6 ps FF
                                                  extracted
Repair after routing   not used                   clock buffers on early
                                                  port leaves, hold and
                                                  sizing, slew buffers, no
                                                  violation
Trim on a new          not used                   Vt swaps for setup, slew
extraction                                        buffers, no violation,
                                                  +15.5 ps SS and +9.2 ps
                                                  FF extracted
Views                  one corner a session       one corner a session
Sign-off               SIGNOFF PASS               not passed (slew, port
                                                  skew)
=====================  =========================  =========================

The shard's figures are those of runs 22 and 24 and the top's those of
runs 23 and 24.
