=====================================
Hubnerite-DIR Interface Specification
=====================================

1. Overview
===========

Hubnerite-DIR records which of eight packet pipelines owns each 32-bit
connection-line index. A pipeline must acquire a line from the directory
before it caches the line's context, and a line is owned by at most one
pipeline at a time. When a second pipeline acquires an owned line, the
directory recalls it from the owner and then grants it to the requester.
No context data passes through the block.

The block has eight pipeline ports, each with a request channel and a
response channel, and one register port. The pipeline ports run on
core_clk (800 MHz). The register port runs on reg_clk (100 MHz), which is
asynchronous to core_clk.

2. Ports
========

2.1 Top-level ports
-------------------

The ports of hubnerite_dir are listed in the following table. Vectors
marked "per pipeline" hold pipeline p's bits at [p], [2p+1:2p] or
[64p+63:64p].

=================  =====  =======  ==========================================
Port               Dir    Width    Description
=================  =====  =======  ==========================================
core_clk           in     1        core clock, 800 MHz
core_rst_n         in     1        core reset, active low, asynchronous assert
reg_clk            in     1        register port clock, 100 MHz
reg_rst_n          in     1        register port reset, active low
pipe_req_valid     in     8        request valid, per pipeline
pipe_req_class     in     8        request class (0 or 1), per pipeline
pipe_req_data      in     512      request message, 64 bits per pipeline
pipe_req_credit    out    16       credit pulse, bit 2p class 0, 2p+1 class 1
pipe_rsp_valid     out    8        response valid, per pipeline
pipe_rsp_data      out    512      response message, 64 bits per pipeline
pipe_rsp_credit    in     8        response credit pulse, per pipeline
csr_req            in     1        register access request (level)
csr_write          in     1        1 for a write, 0 for a read
csr_addr           in     16       register address (word address)
csr_wdata          in     32       write data
csr_ack            out    1        access done, one reg_clk cycle
csr_rdata          out    32       read data, valid with csr_ack
scan_en            in     1        scan shift enable
test_mode          in     1        test mode, forces clock gates open
scan_in            in     37       scan chain inputs
scan_out           out    37       scan chain outputs
=================  =====  =======  ==========================================

Every input is sampled on the rising edge of its clock and every output is
driven from a register, except scan_out in shift mode. pipe_rsp_data is 0
after a core reset and holds the last response while pipe_rsp_valid is
low. csr_rdata is 0 after a register port reset and changes only in a
cycle in which csr_ack is high, or at the reg_clk edge at which a core
reset stops an access (section 9.1).

2.2 Partition ports
-------------------

The ports of the partition hubnerite_shard are listed in the following
table. The top instantiates it eight times (u_shard0 to u_shard7) and
drives each copy's core_clk from a separate clock gate.

=================  =====  =======  ==========================================
Port               Dir    Width    Description
=================  =====  =======  ==========================================
core_clk           in     1        gated core clock
rst_n              in     1        synchronous reset, active low, registered
req_valid          in     1        message valid
req_class          in     1        message class
req_source         in     3        sending pipeline
req_data           in     64       message as sent by the pipeline
req_credit         out    2        input slot freed, one bit per class
rsp_valid          out    1        response valid
rsp_target         out    3        receiving pipeline
rsp_data           out    64       response, line bits [2:0] partial
rsp_credit         in     1        response buffer slot freed at the top
csr_req            in     1        register access, one cycle
csr_write          in     1        1 for a write
csr_addr           in     4        register offset
csr_wdata          in     32       write data
csr_ack            out    1        access done, one cycle
csr_rdata          out    32       read data, valid with csr_ack
busy               out    1        the shard needs its clock
scan_en            in     1        scan shift enable
test_mode          in     1        test mode
scan_in            in     4        scan chain inputs
scan_out           out    4        scan chain outputs
=================  =====  =======  ==========================================

Every output is driven from a register. Because the shard does not know
its index, it sends each response with line bits [2:0] equal to the 3-bit
fold of the tag (section 4.2), and the top XORs the shard's index into
those bits.

The shard hands out its input credits (8 for class 0 and 4 for class 1)
by pulses on req_credit after rst_n is deasserted. The top's counters for
them reset to zero. The shard's counter of response credits resets to the
depth of the top's response buffer for that shard (three), and each
rsp_credit pulse returns one. Both ends of each credit loop are reset by the same core
reset, and no credit pulse is sent to logic that is in reset.

3. Channels and credits
=======================

3.1 Request channel
-------------------

A pipeline sends a message by driving pipe_req_valid high for one cycle,
with pipe_req_class and pipe_req_data. Each class has separate credits. A
pipeline may send a message of a class only while it holds a credit of
that class, and sending uses one credit. The block returns one credit by a
one-cycle pulse on the class's bit of pipe_req_credit when it frees the
slot.

Class 0 holds new requests (ACQUIRE, RELEASE, WRITEBACK). Class 1 holds
recall acknowledgements (ACK_CLEAN, ACK_DIRTY, ACK_ABSENT). Class 1 goes
ahead of class 0 in the block, except that a class 1 message waits while a
lookup of its set is in flight or is held for its ECC replay or retry
(design specification, sections 3.3 and 5). Later class 0 messages of
other sets can then be decided first. A class 1 message is always
accepted and processed.

3.2 Response channel
--------------------

The block sends a response by driving pipe_rsp_valid high for one cycle
with pipe_rsp_data. It does so only while it holds a response credit of
that pipeline, and uses one. The pipeline returns a credit by a one-cycle
pulse on pipe_rsp_credit when it frees a slot of its response buffer.
pipe_rsp_credit may be high in consecutive cycles, and each cycle in which
it is high returns one credit. The block's counter holds up to 15 credits.

3.3 Credits after reset
-----------------------

The credits and their values after a core reset are given in the following
table.

===========================  ===========  ===================================
Credit                       Count        Initial holder after reset
===========================  ===========  ===================================
request, class 0             4            block, handed out after reset
request, class 1             4            block, handed out after reset
response                     1 to 15      pipeline, handed out after reset
===========================  ===========  ===================================

After core_rst_n rises, the block hands out its request credits by pulses
on each class bit of each pipe_req_credit, one per cycle. The first pulses
are driven at the fifth core_clk edge after the rise, or the sixth when the
rise falls close to an edge. These pulses come besides the pulses that
return credits, and a pipeline holds no credits until then. Pulses of one
bit may come in consecutive cycles, and each cycle in which the bit is high
gives one credit. The block sends each credit pulse once, so a pipeline
that leaves reset after the first pulses holds fewer credits until the next
core reset. A pipeline hands out its response credits only after it has
received its first request credit after the reset, which shows that the
port is up.

4. Messages
===========

4.1 Message format
------------------

Requests and responses are 64-bit messages. Their fields are listed in the
following table. Bits not listed are sent as 0 and ignored on receipt. In
a response, a field that its opcode does not use (owner, evict, stale,
code) is 0.

==========  ========  =======================================================
Bits        Field     Use
==========  ========  =======================================================
[63:60]     opcode    section 4.3
[59:52]     id        chosen by the pipeline (request), echoed (response)
[51:49]     owner     the new owner (RECALL)
[48]        evict     1 when the line is evicted on a set conflict (RECALL)
[47]        stale     1 when the sender no longer owned the line
                      (RELEASE_ACK)
[46:44]     code      reason (ERROR, section 4.4)
[31:0]      line      connection-line index
==========  ========  =======================================================

4.2 Hashing
-----------

The line index L is split into a tag and two folded fields, so that
consecutive lines go to consecutive shards and the set index spreads
aligned blocks of lines. The fields are defined in the following table.

===========  ===================================================================
Field        Definition
===========  ===================================================================
tag          T = L[31:11], 21 bits
fold3        T[2:0] ^ T[5:3] ^ T[8:6] ^ T[11:9] ^ T[14:12] ^ T[17:15] ^ T[20:18]
fold8        T[7:0] ^ T[15:8] ^ {3'b000, T[20:16]}
shard        L[2:0] ^ fold3
set          L[10:3] ^ fold8
===========  ===================================================================

Tag, set and shard together give back the line, so only the tag is stored.

4.3 Opcodes
-----------

The opcodes are listed in the following table.

========  ============  =====  ==============================================
Opcode    Name          Class  Meaning
========  ============  =====  ==============================================
0x1       ACQUIRE       0      request ownership of the line
0x2       RELEASE       0      drop a clean line
0x3       WRITEBACK     0      drop a dirty line, data already in memory
0x8       ACK_CLEAN     1      recall answered, the line was clean
0x9       ACK_DIRTY     1      recall answered, data written to memory first
0xA       ACK_ABSENT    1      recall answered, the line was not held
0x1       GRANT         rsp    ownership granted to the receiver
0x2       RECALL        rsp    give up the line (owner names the new owner)
0x3       RELEASE_ACK   rsp    RELEASE or WRITEBACK done
0xF       ERROR         rsp    the request failed (section 4.4)
========  ============  =====  ==============================================

GRANT, RELEASE_ACK and ERROR echo the request's id and line. An ERROR that
answers a class 1 message echoes that message's id and line. An unknown
opcode in either class, or an opcode sent in the other class, gets ERROR
BAD_OPCODE. A GRANT that follows a recall echoes the id of the ACQUIRE that
caused it. RECALL has id 0.

4.4 Error codes
---------------

The error codes are listed in the following table.

====  ===================  ==================================================
Code  Name                 Cause
====  ===================  ==================================================
1     UNEXPECTED_ACK       a class 1 message matched no recall to its sender
2     LINE_LOST            a miss in a set that holds a failed way
3     BAD_OPCODE           an opcode unknown or sent in the wrong class
====  ===================  ==================================================

5. Directory behaviour
======================

5.1 Entries
-----------

Each shard holds 256 sets of eight ways. Each way is one 32-bit word, with
the fields listed in the following table. A way is free when its state is
INVALID.

==========  =======  ========================================================
Bits        Field    Values
==========  =======  ========================================================
[20:0]      tag      line bits [31:11]
[22:21]     state    0 INVALID, 1 OWNED, 2 never written, 3 FAILED
[25:23]     owner    owning pipeline
[31:26]     check    SEC-DED check bits (section 5.5)
==========  =======  ========================================================

5.2 Requests on a line with no recall in flight
-----------------------------------------------

A class 0 message that matches no recall in flight is decided from the
set's eight ways, as the following table shows. A hit is a way in state
OWNED with the message's tag.

===============  ===================  ==========================================
Request          Directory            Outcome
===============  ===================  ==========================================
ACQUIRE by P     hit, owner P         GRANT to P, no write
ACQUIRE by P     hit, owner Q         RECALL (owner P) to Q, then GRANT to P
                                      after Q's acknowledgement
ACQUIRE by P     miss, a free way     install in the lowest free way that no
                 that no entry locks  entry locks, then GRANT
ACQUIRE by P     miss, no such way    evict a victim with RECALL (owner P,
                                      evict 1) to its owner, then install and
                                      GRANT to P after the acknowledgement
RELEASE or       hit, owner P         way set INVALID, RELEASE_ACK with stale 0
WRITEBACK by P
RELEASE or       miss, or owner Q     RELEASE_ACK with stale 1, no change
WRITEBACK by P
ACQUIRE,         miss, set holds a    ERROR LINE_LOST, no change
RELEASE or       FAILED way
WRITEBACK
===============  ===================  ==========================================

A way is locked while a table entry (section 5.3) holds its line there,
from the decision of a recall or eviction until the entry is freed. A way
whose line a released message has set INVALID is no longer locked. A
CLEAR_WAY that rewrites a way as INVALID ends the lock of an entry whose
acknowledgement has already come, because the way has lost that line
(section 5.5). A recall or eviction still in flight keeps its lock on the
cleared way, since its acknowledgement writes the line there, and no
install may take that way before then.

The victim is the first way in state OWNED and not locked, counting upwards
from a per-shard pointer and round from way 7 to way 0. The pointer is 0
after a core reset and moves to the way after the victim. An ACQUIRE,
RELEASE or WRITEBACK that matches no entry, or a released message, is held
while entries other than its own lock all eight ways of its set. Class 1
messages pass it. The lock of a released message's entry covers only a way
that holds the message's line or has FAILED, and therefore does not stand
between a miss and a free way or a victim.

5.3 Recalls and wait queues
---------------------------

A recall takes one transaction-table entry from the decision until its
acknowledgement. The entry matches the recalled line and, for an eviction,
also the line being installed. Each arriving message is matched against
all entries.

A class 0 message that matches an entry waits, whatever its opcode. The
waiting messages of one line are decided one at a time, in arrival order,
after the entry's acknowledgement, each as in section 5.2, and one with a
bad opcode then gets ERROR BAD_OPCODE. A new message for the line always
waits behind them. The entry keeps matching a line while any message for
that line waits. A waiting message that needs a recall itself takes over
the same entry. A waiting message that would be held (section 5.2) stays
first in line and is tried again after the next completion. Waiting
messages pass a held class 0 message, as class 1 messages do.

A class 0 message for the victim line of an eviction in flight is held at
the head of its shard's class 0 queue until the eviction completes, and
all later class 0 messages to that shard wait behind it until the victim's
owner acknowledges. Each wait queue therefore holds messages for
one line.

A class 1 message from pipeline Q for line L completes the entry that
recalls L from Q. It writes the new owner into the way without a lookup,
and the requester gets its GRANT. A class 1 message that matches no such
entry gets ERROR UNEXPECTED_ACK and changes nothing.

Each shard has TRANSACTION_ENTRIES (16) table entries and as many
wait-queue slots. An ACQUIRE, RELEASE or WRITEBACK that matches no entry
is held while every entry is in use or may be taken by a lookup already in
flight. A class 0 message with a bad opcode that matches no entry needs no
entry and is answered with ERROR BAD_OPCODE at once, also while every
entry is in use or entries lock all eight ways of its set. It still waits
behind a held message ahead of it in its shard's class 0 queue. A message
that would join a queue is held while no slot is free. A held message
takes no wait-queue slot. Class 1 messages are never held.

5.4 Collisions and ordering
---------------------------

The outcome wherever messages meet on one line, set, entry or credit pool
is given in the following table.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
ACQUIREs of one free line by P and Q       the first decided is granted, and
                                           the second recalls it. Which is
                                           first is free.
ACQUIRE by Q while L is recalled from P    Q waits. After the GRANT to the
for R                                      requester R, Q's ACQUIRE recalls L
                                           from R.
WRITEBACK by P while L is recalled from P  P answers ACK_ABSENT (section 6).
                                           The WRITEBACK waits and then gets
                                           RELEASE_ACK with stale 1.
WRITEBACK then ACQUIRE of L by P           decided in that order
any class 0 message for a line being       waits, and is decided after the
evicted                                    eviction completes, when the line
                                           is absent
ACQUIRE by Q of the line being installed   waits, and is decided after the
by an eviction for P                       install, so it recalls L from P
completion and a class 0 message for L     the completion goes first, and the
in the same cycle                          message is then matched again
class 0 and class 1 at one shard           class 1 first, except while a
                                           lookup of the class 1 message's
                                           set is in flight or held
                                           (section 3.1)
messages of one class from several         round robin per shard
pipelines
responses of one shard to one pipeline     in the order they were decided
responses of different shards              order free
=========================================  ===================================

5.5 Error correction
--------------------

The 26 data bits d[25:0] (word bits [25:0]) are protected by an extended
Hamming code. Data bit i takes the i-th integer in 3, 5, 6, 7, 9, ..., 31
that is not a power of two as its position pos(i). Check bit c[k], for k
from 0 to 4, is the XOR of every d[i] whose pos(i) has bit k set. Check bit
c[5] is the XOR of all 26 data bits and c[4:0]. Word bits [31:26] hold
c[5:0]. The all-zero word is a valid INVALID entry.

A read with a single-bit error in a way is corrected. The corrected word is
written back, and the message is decided from it. A single-bit error at the
set and way of the last correction (the lowest corrected way when one read
corrects several), with no good read of that way in between, is logged as a
hard error. A read with a double-bit error rewrites that way as FAILED with
good check bits, and the message is decided from the other seven ways. A
FAILED way holds no line until the register port clears it. CLEAR_WAY makes
it a free way, and it takes a new line only once no entry locks it (section
5.2).

6. Pipeline obligations
=======================

The block's behaviour holds only while every pipeline keeps the rules in
the following table.

==  =========================================================================
No  Rule
==  =========================================================================
1   Send a message of a class only while holding a credit of that class.
2   Accept every response, and return response credits without waiting on
    any request of its own.
3   Answer a RECALL at once from the current cache state: ACK_DIRTY after
    writing a dirty line to memory, ACK_CLEAN for a clean line, and
    ACK_ABSENT when the line is not held, also while its own RELEASE or
    WRITEBACK of the line is outstanding.
4   Send WRITEBACK or ACK_DIRTY only after the context data has reached
    memory.
5   Send RELEASE or WRITEBACK only for a line it was granted and has not
    given up since.
6   Cache a line only between its GRANT and its RECALL or its RELEASE or
    WRITEBACK.
7   Reset its channel state and drop every cached line with core_rst_n.
8   Leave reset, and count request credits, in time for the first credit
    pulses after core_rst_n rises (section 3.3).
==  =========================================================================

A pipeline may send any number of messages for one line, and several for
one line in a row, such as a WRITEBACK followed by an ACQUIRE.

7. Latency and throughput
=========================

The latency of a lookup that needs no recall is 8 core_clk cycles when no
other traffic is present, counted from the edge that samples
pipe_req_valid to the edge that drives pipe_rsp_valid. The specification's
limit is 12 cycles.

Each shard takes one lookup every two cycles, so the block serves four
requests per cycle when the requests need no recall and are spread evenly
over the shards, as in a stream in which pipeline p sends its k-th request
to shard (p + k) mod 8.

8. Register port
================

8.1 Access protocol
-------------------

An initiator raises csr_req with csr_write, csr_addr and csr_wdata and
holds them until csr_ack is high for one reg_clk cycle. csr_rdata is valid
in that cycle. csr_req may stay high for a new access from the next cycle.
An access to an address with no register reads 0 and ignores writes.

8.2 Register map
----------------

Top registers are at 0x0000 to 0x00FF, and shard s's registers at
0x1000 + 0x100 s. The registers are listed in the following table.

========  =================  ====  ===========================================
Offset    Name               Type  Content
========  =================  ====  ===========================================
0x0000    IDENTITY           RO    0x48554244
0x0001    CONTROL            RW    [0] force the shard and port gates open
0x0002    STATUS             RO    [7:0] shard s initialized, bit s
0x0003    SCRATCH            RW    32 bits, no effect
s + 0x0   LOOKUP_COUNT       RO    class 0 lookups decided, wraps
s + 0x1   RECALL_COUNT       RO    recalls sent, evictions included
s + 0x2   EVICTION_COUNT     RO    evictions
s + 0x3   CORRECTED_COUNT    RO    single-bit errors corrected
s + 0x4   DOUBLE_COUNT       RO    double-bit errors
s + 0x5   HARD_COUNT         RO    hard errors
s + 0x6   ERROR_LOG          RO    last error: [31] valid, [30:29] kind (1
                                   corrected, 2 double, 3 hard), [10:8] way,
                                   [7:0] set
s + 0x7   INJECT             RW    [31] armed, [30] persistent, [21] double,
                                   [20:16] second bit, [15:11] first bit,
                                   [10:8] way, [7:0] set
s + 0x8   CLEAR_WAY          WO    [10:8] way, [7:0] set, reads 0
s + 0x9   SHARD_STATUS       RO    [0] initialized, [13:8] table entries in
                                   use, [21:16] wait slots in use
========  =================  ====  ===========================================

Counters reset to 0. LOOKUP_COUNT counts each class 0 message once, when
it is decided from the directory. A message whose read found an error
therefore counts at its replay, and ERROR BAD_OPCODE and CLEAR_WAY are not
counted.
A hard error also counts in CORRECTED_COUNT. ERROR_LOG holds the lowest
way of the last read that found an error. When that read holds a hard
error, ERROR_LOG holds the hard error's way with kind 3, whatever a lower
way holds. Reading ERROR_LOG clears its valid bit. ERROR_LOG, INJECT,
SCRATCH and CONTROL reset to 0, and unused register bits read 0.

8.3 Error injection and clearing
--------------------------------

While INJECT is armed, the next SRAM write to its set and way has the first
bit, and with double set also the second bit, inverted. A second bit equal
to the first is inverted once. A one-shot injection then disarms. A
persistent one stays armed and inverts the same bits on every later write
there, correction write-backs included, which acts as a stuck bit. Writing
0 disarms it.

Only the following write a way, and so fire an armed injection: an
install, a RELEASE or WRITEBACK that hits its sender, a completion, the
write-back of a corrected way, the FAILED rewrite after a double-bit
error, a CLEAR_WAY of a FAILED way and the initialization sweep. An
ACQUIRE hit of the owner, a recall or eviction decision, a stale
RELEASE_ACK and an ERROR write nothing.

A write to CLEAR_WAY rewrites that way as INVALID if it is FAILED, and
does nothing otherwise. It is ordered with the messages to its set.

The owner of the line lost with a FAILED way is unknown and still caches
the line. Once CLEAR_WAY frees the way, the next ACQUIRE of that line is
granted, and two pipelines would then hold it. Before a CLEAR_WAY,
software must therefore have every pipeline write back and drop its lines
of that shard and set (section 4.2). A RELEASE or WRITEBACK of the lost
line gets ERROR LINE_LOST, and the line is dropped all the same.

9. Resets
=========

9.1 Core reset
--------------

core_rst_n is asserted asynchronously and must stay low for at least 16
core_clk cycles. While the core logic is in reset, pipe_req_valid is
ignored, pipe_req_credit and pipe_rsp_valid are 0, and no response is
sent. The reset loses all entries, recalls in flight and queued
messages. After the release each shard clears its 256 sets, which takes
about 260 cycles, while messages already wait in its queues. The request
credits are handed out as section 3.3 says, and a request sent with the
first credit is processed normally.

A register access in flight during a core reset is not lost. An access
that has no csr_ack when core_rst_n falls is performed again after the
release and acknowledged then. A read returns the value after the reset
(the reset value, or what the initialization leaves at that time), and a
write acts on the reset registers. An access whose csr_ack rises within
about 1.5 ns after core_rst_n falls may instead have been performed before the
reset, with the value before it, and its write is then cleared by the
reset. A core reset does not reset the reg_clk logic.

9.2 Register port reset
-----------------------

reg_rst_n resets only the reg_clk logic. An access in flight when it is
asserted is abandoned without csr_ack, and a write may or may not take
effect.
The initiator must drop csr_req while reg_rst_n is low. An access raised in
the first reg_clk cycle after the release is accepted, and acknowledged
once the core side has finished any abandoned access. The core logic, the
pipeline ports and the directory contents are unaffected.
