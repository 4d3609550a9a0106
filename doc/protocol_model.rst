=====================================
Hubnerite-DIR Protocol Model Results
=====================================

1. Models
=========

The directory protocol of one shard is checked by two Murphi models. Both
are explicit-state models run with rumur, and both are reduced to the
smallest size at which requests collide in one set. They follow the shard
RTL (rtl/shard), so the rules they check are the rules the RTL implements.

The message model (model/messages.m) decides each message atomically, as
sections 5 and 6 of the interface specification state them, with the
transaction table, the wait queues and the way locks of the RTL. The
pipeline model (model/pipeline.m) steps the shard's Issue, Read and Decide
stages one core_clk cycle at a time, with the SRAM edge rules, the
completion path, the held ECC replay, the retry register, CLEAR_WAY, the
staged wait-queue replay and the transaction table, while the pipelines act
between any two cycles. The sizes of the two models are given in the
following table.

=========================  ===================  =======================================
Parameter                  messages.m           pipeline.m
=========================  ===================  =======================================
pipelines                  2                    2
lines, all in one set      2                    3
ways                       1                    2
transaction entries        2                    2
wait-queue slots           2                    2
request credits per class  2                    1
class 0 requests in total  unbounded            3
other-set lookups          none                 1
SRAM upsets                none                 1, single or double
other-set upsets           none                 1
CLEAR_WAY writes           none                 1, for a FAILED way that an entry locks
start state                set empty            set full (way w owned by pipeline w)
=========================  ===================  =======================================

Each model carries a VARIANT constant. Value 0 is the design. Any other
value changes one rule, and ``make model`` checks that the design passes and
that each variant fails on one of the properties that the rule protects.
One value in each model is an alternative rule that must pass as well. The
verifier runs four threads, so the first failure found can differ between
runs. Section 5 gives the trace of one run for each.

1.1 Channels
------------

Requests travel in one first-in first-out channel per pipeline and class,
so the crossbar's per-source, per-class order is kept and class 0 and
class 1 are independent. In the pipeline model one class 0 message at a
time becomes the head of the shard's class 0 queue and stays there until
Issue takes it, as in shard_input. Responses of the shard to one pipeline
travel in one channel in decision order. Arrival order between pipelines is
free.

1.2 Pipelines
-------------

A pipeline sends ACQUIRE for a line that it neither holds nor is acquiring,
and WRITEBACK for a line that it holds. It may send ACQUIRE while its own
WRITEBACK of the line is outstanding. It answers RECALL at once, with
ACK_DIRTY when it holds the line and ACK_ABSENT otherwise. RELEASE and
ACK_CLEAN are decided in the same way as WRITEBACK and ACK_DIRTY and are
not modelled separately.

1.3 Properties
--------------

The properties checked by both models are listed in the following table.

=====================================  =========================================
Property                               Check
=====================================  =========================================
one owner                              no two pipelines hold a line
agreement                              with every channel, stage and entry
                                       empty, the SRAM owner of each line is
                                       the pipeline that holds it, and no
                                       request is outstanding
one entry per line                     no two entries match one line, counting
                                       the victim line of an eviction in flight
one line per queue                     every waiting message has its entry's
                                       line
stale bit                              RELEASE_ACK has stale 1 exactly when the
                                       sender answered ACK_ABSENT for that line
                                       while its WRITEBACK was outstanding
order                                  no class 0 message is decided while an
                                       older message of its line waits in a
                                       queue
victim found                           a miss in a full set that passed the
                                       hold check at Issue finds a victim
unexpected message                     GRANT, RELEASE_ACK, RECALL or ERROR that
                                       the receiving pipeline's state does not
                                       expect
liveness                               from every reachable state, a state
                                       with no outstanding request is reachable
data (pipeline model)                  Decide uses the current SRAM word, and
                                       an ECC repair overwrites the same word
                                       that it read
free entries (pipeline model)          a free entry holds no waiting message
SRAM edges (pipeline model)            at most one access per edge
=====================================  =========================================

In the pipeline model, a line whose way takes a double error is lost. Its
holder keeps it, and after the clear another pipeline may be granted it.
The one-owner, agreement and stale-bit checks therefore leave a lost line
out.

2. Rules Checked by the Models
==============================

The interface specification leaves the following points to the design,
and the models use the RTL's rules for them.

2.1 Transaction table and wait queues
-------------------------------------

1. An entry links class 0 messages of one line only, the requester's line
   (for an eviction, the line being installed). A class 0 message for the
   victim line of an eviction in flight is not linked. It stays at the head
   of the class 0 queue until the eviction completes, and class 1 messages
   and wait-queue replays pass it. Each wait queue therefore holds
   messages of one line, and a replayed message that needs a recall takes
   over its entry for the same line.
2. After its completion an entry keeps matching its line while messages
   wait in its queue (DRAINING), and is freed when the last one has been
   decided.
3. A way is locked from the decision of a recall or eviction until its
   entry is freed. The lock stays on through the completion, moves to the
   installed way when a replayed ACQUIRE installs the line, and is dropped
   when a replayed WRITEBACK invalidates it. A CLEAR_WAY that writes a
   FAILED way INVALID drops the lock of every entry on that way that is no
   longer recalling. A recalling entry keeps its lock, because its
   completion writes the way (pipeline model).
4. An ACQUIRE, RELEASE or WRITEBACK that matches no entry is held at
   Issue while the entries in use plus the lookups in flight that may
   allocate one reach the table size, and while locks hold every way of
   its set. A class 0 message with a bad opcode needs no entry. When it
   matches no entry it is answered with ERROR BAD_OPCODE at once, also
   while either condition holds, and when it matches one it waits in that
   line's queue. The models send no bad opcode.
5. A replay is held at the head of its queue while other entries lock all
   ways of its set. Another entry's replay is staged in its place so that
   the locking entries can drain. The victim choice counts all locks,
   including that of the replay's entry.
6. An install takes the lowest free way that no entry locks, and a miss
   with no such way evicts. The victim is the first OWNED, unlocked way
   from the victim pointer, and the pointer moves to the way after it.

2.2 Lookup pipeline
-------------------

1. Issue takes one message per cycle in this priority: the held ECC replay,
   class 1, the retry register, CLEAR_WAY, a wait-queue replay, class 0.
   Only one of a completion and a class 0 link can happen in a cycle.
2. There is no completion register. A class 1 message leaves its queue only
   when it can write at the next edge, that is, when Decide is empty and no
   message of its set is in Read, Decide, the held register or the retry
   register. The entry is freed, or turned DRAINING when its queue is not
   empty, at that edge, and the GRANT is sent.
3. Because a read is issued only while Decide is empty, each lookup writes
   two edges after its read and not on an edge that carries a read.
4. On a nonzero syndrome the decision is cancelled and the repair (the
   corrected word, or FAILED for a double error) is written in the write
   slot of the cancelled lookup. The message and the repaired set word
   go to the held register, and the replay enters Read without an SRAM
   read and decides from the held word. All messages of the set,
   completions included, stall at Issue until the replay has left Decide.
5. A lookup cancelled while the held register is full (by another set)
   still writes its repair, goes to the retry register and reads its set
   again once the held register is empty.
6. A CLEAR_WAY is issued as a lookup of its set under the set stall and can
   be cancelled and held like one. It writes its way INVALID in its
   write slot only if Decide finds the way FAILED. It sends no response and
   allocates no entry.

3. Findings
===========

The models found the following faults in the interface specification and
the plan. Each is fixed by a rule of section 2, which the design
configuration of the models uses.

==  ===================================================  ===========  ==========
No  Fault                                                Rule         Variant
==  ===================================================  ===========  ==========
F1  A released message can miss in a set whose ways      2.1 item 5   messages 6
    are all locked by other entries. Section 5.3 gives
    it no outcome.
F2  A class 0 message held at Issue blocks wait-queue    2.1 items    messages 4
    releases, while the held message waits for a way     1 and 5
    that only a release can unlock. Nothing moves.
F3  A message for an eviction's victim line linked       2.1 item 1   messages 5
    into the eviction's queue is not matched once the
    eviction completes. Its replay also finds the lock
    of its entry on the installed way and no victim.
==  ===================================================  ===========  ==========

The first version of the models fixed F3 by linking victim-line messages
and letting an entry match the line of every message in its queue, so a
takeover could be for another line. The RTL instead holds a victim-line
message at the head of the class 0 queue (2.1 item 1), which keeps one line
per queue and one line per entry. The models now use the RTL's rule. The
earlier rule is kept as messages variant 7, with locks taken from the
matched lines as before, and it still passes.

Note that the RTL's hold is seen at the ports. While a victim-line message
is held, all later class 0 messages to that shard wait behind it until
the eviction's acknowledgement arrives. Only class 1 messages and
wait-queue replays pass it.

In a one-way set the DRAINING rule (2.1 item 2) is not needed, because the
kept lock holds every new message until the entry is freed. Variant 1 of
the message model therefore runs with two ways and three lines.

Two pipeline-model rules were found not to be needed by the protocol. A run
in which the retry register does not stall its set (pipeline variant 6)
passes, because the retry is taken before any class 0 message or replay of
its set can issue, and a completion that passes it is read again by the
retry. The stall of the held ECC replay is likewise covered by the replay's
first place at Issue. Pipeline variant 2 removes both, and fails. Both
stalls are kept in the RTL.

4. Review Cases and R1
======================

The review cases and review finding R1 are each covered as the following
table shows. Every variant fails in the model, and the design
configuration passes.

===========================================  ===================  =======================================
Case                                         Variant              Failure without the rule
===========================================  ===================  =======================================
(1) miss in a set with every way in recall   messages 2,          a second recall of a line in recall
                                             pipeline 3           ("one entry per line")
(1) class 1 passes the held message          pipeline 4           no progress (liveness)
(1) class 1 passes the held message          messages 3           no progress (liveness)
(2) WRITEBACK then ACQUIRE during a recall   messages 1           the ACQUIRE is decided ahead of the
                                                                  waiting WRITEBACK ("order")
(3) ECC correction against a completion      pipeline 2           the completion writes while the
                                                                  corrected message is held, and the
                                                                  replay decides from the old word
completion against a lookup in Read          pipeline 5           the lookup decides from the word read
                                                                  before the completion wrote
R1  link into an entry freed that cycle      pipeline 1           the linked message sits in a free
                                                                  entry and is never answered
R8  read never on a write edge               pipeline assertion   no failure, the edge rule held
===========================================  ===================  =======================================

In the RTL a completion and a class 0 link never share a cycle, because
Issue takes one candidate per cycle. Pipeline variant 1 lets the link be
taken alongside the completion, which is the form of R1.

Note that the INJECT register cannot place an error in a way while its
recall is in flight. Injection acts on the next write of the way, the
recall decision writes nothing, and the lookup that starts a recall reads
and corrects the set. The directed case therefore injects into another way
of the set (tests/cases/model_ecc_completion.txt).

4.1 Way locks across CLEAR_WAY
------------------------------

The lock rules of CLEAR_WAY (interface specification, section 5.2) fix a
fault that test=cleared_ways found in the RTL, and they were then added to
the pipeline model. Each is covered as the following table shows.

================================================  ==========  ===================================
Rule                                              Variant     Failure without the rule
================================================  ==========  ===================================
an install skips a locked free way, and a clear   pipeline 7  a recall's completion writes over a
ends a draining entry's lock (both removed)                   line installed in the cleared way
                                                              ("agreement", section 5.8)
a recall keeps its lock through a clear           pipeline 8  the same (section 5.9)
a clear ends a draining entry's lock              pipeline 9  the entry's waiter misses with no
                                                              victim ("victim found",
                                                              section 5.10)
================================================  ==========  ===================================

With three class 0 requests, variants 7 and 8 stop at the lost directory
word. The next ACQUIRE of the overwritten line would be granted as a miss
and give the line a second owner, which takes a fourth request.

5. Counterexamples
==================

Each counterexample is written as the message sequence that the shard sees
or sends. Lines A, B and C are in one set, and Pn is pipeline n. The
directed cases in tests/cases/ replay those of sections 5.1 to 5.4 at full
size (section 7.1).

5.1 Case (1), no hold (messages variant 2)
------------------------------------------

1. P1 ACQUIRE B: miss, free way. GRANT B to P1.
2. P0 ACQUIRE B: hit, owner P1. RECALL B (owner P0) to P1, entry 1.
3. P1 ACQUIRE A: miss, set full, the only way is in recall. Without the
   hold, B's way is chosen as victim: RECALL B (owner P1, evict 1) to P1,
   entry 2. Two entries now match B.

With the rule, step 3 is held until P1's acknowledgement of step 2
completes, and the class 1 acknowledgement passes the held ACQUIRE.

5.2 Case (2), no DRAINING (messages variant 1)
----------------------------------------------

1. P0 owns A and sends WRITEBACK A, then ACQUIRE A, while P1's recall of A
   is in flight.
2. The WRITEBACK waits in the entry's queue, P0 answers ACK_ABSENT and the
   completion grants A to P1.
3. If the entry stops matching at the completion, P0's ACQUIRE is decided
   ahead of the waiting WRITEBACK. It recalls A from P1 and is granted.
4. The WRITEBACK is then released, finds owner P0, clears the way and
   returns stale 0, while P0 holds A. The next ACQUIRE of A misses and is
   granted, which leaves two owners.

5.3 Case (3), no ECC stall (pipeline variant 2)
-----------------------------------------------

1. The set holds A (owner P0, way 0) and B (owner P1, way 1).
2. P0 ACQUIRE B: hit, owner P1. RECALL B (owner P0) to P1. P0 then sends
   WRITEBACK A.
3. P1 answers ACK_DIRTY B, and a double-bit upset hits way 0.
4. P0 WRITEBACK A reads the set, finds the syndrome and is cancelled. Way 0
   is rewritten as FAILED in its write slot, and the WRITEBACK is held with
   the repaired word.
5. Without the stall and the replay's first place at Issue, the completion
   passes Issue and writes B (owner P0) into way 1 while the WRITEBACK is
   held.
6. The replay of the WRITEBACK decides from the held word, which still
   shows B owned by P1.

5.4 R1 (pipeline variant 1)
---------------------------

1. The set holds A (owner P0) and B (owner P1).
2. P1 ACQUIRE C: RECALL A (owner P1, evict 1) to P0. The entry's line is C.
3. P0 answers ACK_DIRTY A, and the acknowledgement reaches Issue.
4. P0 ACQUIRE C is the class 0 head in the same cycle. It matches the
   entry and is linked, and the entry, whose queue was empty at the start
   of the cycle, is freed at the same edge with GRANT C to P1.
5. P0's ACQUIRE waits in a free entry and is never released or answered.

5.5 F1 (messages variant 6)
---------------------------

This trace was found by the message model with three pipelines, before the
rule was added. With two pipelines variant 6 fails in the same way.

1. P2 holds B. P0 ACQUIRE B: RECALL B (owner P0) to P2, entry 1.
2. P2 WRITEBACK B joins the queue, and P2 answers ACK_ABSENT B. The
   completion grants B to P0 and entry 1 turns DRAINING.
3. P0 WRITEBACK B and P1 ACQUIRE B join the queue. The two WRITEBACKs are
   released (stale 1, then stale 0), and B's way becomes free.
4. P1 ACQUIRE A installs A in the free way. P2 ACQUIRE A recalls A from
   P1 with entry 2.
5. P1 ACQUIRE B is released from entry 1. It misses, and the only way is
   locked by entry 2, so it has no victim and no outcome.

5.6 F2 (messages variant 4)
---------------------------

1. Entry 1 recalls A and holds a waiter for A.
2. A class 0 ACQUIRE of B misses while A's way is locked and is held at
   Issue.
3. The acknowledgement completes entry 1, which turns DRAINING with its
   waiter. A's way stays locked while the entry is in use.
4. The held ACQUIRE waits for the way, and the waiter waits behind the
   held ACQUIRE, so neither is decided.

5.7 F3 (messages variant 5)
---------------------------

1. P0 ACQUIRE B: miss, free way. GRANT B to P0.
2. P1 ACQUIRE B: RECALL B (owner P1) to P0. P1 ACQUIRE A is held, since
   the only way is locked.
3. P0 answers ACK_DIRTY B and sends ACQUIRE B again. The completion grants
   B to P1 and frees the entry.
4. P1 ACQUIRE A: miss, set full. RECALL B (owner P1, evict 1) to P1, with
   an entry whose line is A.
5. P0 ACQUIRE B, for the victim line, is linked into that entry's queue.
   P1 answers ACK_DIRTY B, and the completion installs A for P1. The entry
   stays DRAINING with the lock on A's way.
6. P0 ACQUIRE B is released. It misses in a full set whose only way is
   locked by its own entry, so it finds no victim. The RTL would answer
   it with ERROR LINE_LOST. A new message for B would also be decided
   ahead of it, since the entry matches only A.

5.8 Install in a cleared way under a recall (pipeline variant 7)
----------------------------------------------------------------

1. The set holds A (owner P0, way 0) and B (owner P1, way 1).
2. P1 ACQUIRE A: hit, owner P0. RECALL A (owner P1) to P0, and the entry
   locks way 0. P1 then sends WRITEBACK B.
3. A double-bit upset hits way 0. P1 WRITEBACK B reads the set and is
   cancelled, way 0 is rewritten as FAILED, and the held replay releases B
   (way 1 INVALID).
4. CLEAR_WAY of way 0 writes it INVALID, and the recall keeps its lock. P0
   answers ACK_DIRTY A.
5. P1 ACQUIRE C misses. Without the rule it takes way 0, the lowest free
   way, although the recall locks it. GRANT C to P1.
6. The ACK_DIRTY completes the recall, which writes A (owner P1) into way 0
   over C. GRANT A to P1.
7. P1 holds C, and the directory has no word for C.

With the rule, C installs in way 1 and stays in the directory.

5.9 Recall lock ended by a clear (pipeline variant 8)
-----------------------------------------------------

1. The set holds A (owner P0, way 0) and B (owner P1, way 1).
2. P1 ACQUIRE A: hit, owner P0. RECALL A (owner P1) to P0, and the entry
   locks way 0. P0 answers ACK_DIRTY A, which is not yet taken.
3. A double-bit upset hits way 0. P1 ACQUIRE C reads the set and is
   cancelled, and way 0 is rewritten as FAILED. The held replay misses in
   a set with a FAILED way, and P1 gets ERROR LINE_LOST.
4. CLEAR_WAY of way 0 writes it INVALID and, without the rule, ends the
   recall's lock.
5. P0 ACQUIRE C misses and installs C in way 0. GRANT C to P0.
6. The ACK_DIRTY completes the recall, which writes A (owner P1) into way 0
   over C. P0 holds C, and the directory has no word for C.

5.10 Draining lock kept through a clear (pipeline variant 9)
------------------------------------------------------------

1. The set holds A (owner P0, way 0) and B (owner P1, way 1).
2. P0 ACQUIRE B: hit, owner P1. RECALL B (owner P0) to P1, and entry 0
   locks way 1. P1 answers ACK_DIRTY B and sends ACQUIRE B, which joins
   entry 0's queue, and ACQUIRE A.
3. The completion writes B (owner P0) into way 1 and grants it to P0.
   Entry 0 turns DRAINING with its lock on way 1.
4. A double-bit upset hits way 1. P1 ACQUIRE A reads the set and is
   cancelled, and way 1 is rewritten as FAILED, which loses B. The held
   replay recalls A from P0 with entry 1, which locks way 0.
5. CLEAR_WAY of way 1 writes it INVALID. Without the rule, entry 0 keeps
   its lock on way 1.
6. The replay of P1 ACQUIRE B misses. Its only free way is locked by its
   own entry and the other way by entry 1, so it finds no victim. Issue
   lets the replay pass, because the other entry locks only way 0.

With the rule, the replay installs B in way 1 for P1, which is granted the
lost line while P0 still holds it.

6. Not Covered
==============

The models leave out the following, which the testbench must cover:

* more than one set and more than one shard, so the same-set stall is
  always active between lookups of the modelled set (other sets appear
  only as SRAM traffic, one lookup and one upset in the pipeline model)
* table entries of other sets, so the count of possible allocations in
  flight never holds a message that the modelled set alone would issue
* eight ways, full tables of 16 entries, and the TRANSACTION_ENTRIES range
* RELEASE and ACK_CLEAN (decided as WRITEBACK and ACK_DIRTY)
* hard errors (a second single-bit error at one address), persistent
  injection, the register port's handshake, counters and the error log
* in the pipeline model, CLEAR_WAY of a way that is not FAILED or that no
  entry locks, and more than one CLEAR_WAY in a run (a clear that waits at
  Issue is modelled as one written later)
* response credits, the output room check at Issue and the shard's
  response queue (responses never stall)
* the order among pipelines in the request crossbar (any pipeline may
  supply the next class 0 head, and any class 1 input may be taken)
* the round-robin order of staged replays (the first ready entry is
  staged, and any draining entry may release in the message model)
* reset, the initialization sweep, clock gating and the busy handshake
* ERROR BAD_OPCODE and messages with wrong classes
* in the pipeline model, more than three class 0 requests, more than one
  request credit per class, more than one upset in the set and more than
  one other-set lookup in one run

7. Running and Results
======================

``make model`` generates each model with rumur (4 threads, deadlock
detection off, since liveness covers progress), compiles it with
gcc -O2 -mcx16, and runs it under a limit of 300 seconds into build/model/.
It fails when the design configuration or an alternative reports an error
or does not finish, and when a variant does not fail on its property. The
results of the passing runs are given in the following table. States are
counted after symmetry reduction over pipelines, lines and entries, and
times are wall clock on a busy build machine.

===========================  ==========  ============  =========  =========
Model                        States      Rules fired   Time (s)   Result
===========================  ==========  ============  =========  =========
messages.m                   34,862      139,917       1          no error
messages.m, variant 7        147,963     615,358       4          no error
pipeline.m                   608,465     6,033,098     89         no error
pipeline.m, variant 6        608,913     6,038,219     87         no error
===========================  ==========  ============  =========  =========

The variants failed as the following table shows, in the same run. The
state count is where the first error was found.

==========  =================================================  =========
Variant     First failure                                      States
==========  =================================================  =========
messages 1  a new message overtook an older waiter             3,337
messages 2  one entry per line                                 171
messages 3  liveness, every request is answered                33,163
messages 4  liveness, every request is answered                31,567
messages 5  a miss found no victim after the issue check       277
messages 6  a released message could not be decided            21,387
pipeline 1  a free entry holds no waiters                      6,103
pipeline 2  lookup decides from a stale word                   65,015
pipeline 3  one entry per line                                 21,031
pipeline 4  liveness, every request is answered                599,976
pipeline 5  lookup decides from a stale word                   6,701
pipeline 7  agreement of directory and pipelines               382,555
pipeline 8  agreement of directory and pipelines               329,253
pipeline 9  a miss found no victim after the issue check       407,418
==========  =================================================  =========

The whole of ``make model`` took 496 s, with the passing pipeline runs at
87 s and 89 s. Before CLEAR_WAY was added it took 450 s on the same
machine, with 542,363 pipeline states in 83 s. Offering the clear for every
FAILED way, locked or not, gave 795,006 states in 116 s, and an earlier
form that also held a written clear in a pending register gave 987,610
states in 158 s. The design configuration therefore offers it only for a
FAILED way that an entry locks.

A message model with two ways, three lines and one credit per class
explored about 1.2 million states in 142 s and did not finish within the
limit, so the design configuration keeps one way and two lines, and only
variant 1 runs at the larger size. A pipeline model with two other-set
lookups passed with 1,191,018 states in 274 s, too close to the limit, so
it was cut to one. Larger pipeline models (two credits per class with the
set full at the start, or four class 0 requests) also ran past the limit in
the first version of the model.

7.1 Directed cases
------------------

Each counterexample of sections 5.1 to 5.4 is kept as a directed case for
the testbench in tests/cases/model_*.txt, at the design's full size (eight
ways). None of them involves a victim-line message, so none changed with
the RTL's rule. Lines 0x00000809, 0x00001012, 0x0000181B, 0x00002024,
0x0000282D, 0x00003036, 0x0000383F, 0x00004041 and 0x00004848 all hash to
shard 0, set 0. Each line of a case is one message:

.. code-block:: text

   cycle  pipeline  direction  opcode  line  [field=value ...]

The fields are as follows:

* cycle: for a request, the cycle after the case start at which the
  pipeline drives pipe_req_valid, or +N for N cycles after the previous
  line's message was sent or received. For an expected response, a dash
* direction: req for a message sent by the pipeline, rsp for an expected
  response, csr for a register write (pipeline is then a dash, opcode is
  WRITE or READ, line is the register address, and data= gives the value)
* fields: id, owner, evict and stale as in section 4.1 of the interface
  specification

Responses to one pipeline must arrive in the listed order, and none may
arrive before every request listed above it has been sent. A RECALL is
answered only by the acknowledgement listed in the case. Text after # is a
comment.
