orc_cache protocol models
=========================

1 Models
--------

The line protocol of ``orc_cache`` and the lookup pipeline's read-then-write of line state are checked by two
Murphi models before the line manager's RTL is written. The message model (``model/messages.m``) holds the posts,
the context link, the headers, the retires and the core reset of one set. The pipeline model
(``model/pipeline.m``) steps the lookup pipeline one clock edge per rule, with the tables that it reads and writes.
Both are checked by Rumur, whose generated C is compiled with ``cc -O2 -mcx16 -pthread`` and run with 3 threads.
``make model`` generates, compiles and runs both. It fails when a verifier reports an error, a deadlock or an
unreached cover, crashes, or runs past 300 s. It runs outside CI and writes its logs to ``build/model``.

Idle fields are undefined in both models (a free slot, an empty register, a stale SRAM word), so equal
situations are one state, and a read of a stale value is itself an error.

2 Message model
---------------

2.1 Contents
~~~~~~~~~~~~

The model holds one set of two ways with two slots per line, three queue pairs that all map to it, the send
engine, the context link and the context store. Its messages are listed below with what the model does on each.
A message that arrives in a state that does not expect it fails an error rule or an assertion.

====================  ============================================  ===============================================
Message               Accepted when                                 Error rule when
====================  ============================================  ===============================================
Post                  The allocator is idle. A hit takes the        A victim holds a live slot, or a slot is
                      lowest slot neither live nor held, writes     allocated while live or held.
                      it, sets live and only then hands the post
                      over. A miss takes the lowest invalid way,
                      else the LRU way with no live slot, sends a
                      writeback for a valid victim and then a
                      fetch.
Fetch, writeback      The store takes the link in order. A          A writeback older than the store's copy.
                      writeback replaces its copy, a fetch is
                      answered with it.
Refill                Its QPN is the outstanding fetch's. Any       The refill matches the fetch but was answered
                      other refill is dropped and counted.          before a writeback of its QPN that the block
                                                                    had already sent.
Header                Its read is handshaken and its slot is        A header of a handshaken read finds no live
                      live.                                         slot.
Count write, retire   The slot is still live for the same read.     The slot has been retired or given to another
                      The last packet retires the read and holds    read.
                      the slot until every header then in flight
                      has finished.
Response lost         The read has a packet still to come. The
                      packet never arrives, so the read stays
                      live (at most one loss in a run).
Release               A read of the queue pair has lost a           A header of a released read updates a slot
                      response. Every live slot of its line is      that is no longer held.
                      cleared and held until every header then in
                      flight has finished, and its reads are
                      abandoned.
Core reset            Clears valid bits, live masks, holds, LRU,
                      the outstanding fetch and the headers in
                      flight. The link and the store keep their
                      beats. The send engine holds its post
                      (section 6.1).
====================  ============================================  ===============================================

The expected PSN in a context word is kept as an offset from the store's copy of the same queue pair. Every
allocation advances it by one, because the checks need only the order of the values, and it saturates at plus or
minus two. A refill is fresh when it equals the value that the store will hold once every writeback already sent
has landed.

2.2 Sizes
~~~~~~~~~

The sizes are given in the table below.

=========================================  =====
Item                                       Size
=========================================  =====
Sets, ways, slots per line                 1, 2, 2
Queue pairs in the set                     3
Reads of the send engine at once           3
Packets per read                           1 or 2
Headers in flight                          2
Beats on the link toward the store         3
Beats on the link from the store           2
Core resets                                3
Lost responses                             1
=========================================  =====

With two ways and two queue pairs no line is ever evicted, so the writeback, the victim choice and the stall on a
full set are never reached. A run at two queue pairs confirms it (section 5), so the model uses three.

2.3 Properties
~~~~~~~~~~~~~~

The properties are listed below with the way each is checked.

=========================  =================================================================================
Property                   Check
=========================  =================================================================================
Ownership                  Invariants: a QPN is in at most one way, the fetched QPN is in no way, a live slot
                           belongs to one open read of its line's queue pair, an open read owns a live slot, a
                           held slot is not live. Assertion: a victim holds no live slot.
Data                       Error rules: a line is filled only with the store's latest value, and no writeback
                           is older than the store's copy, so the expected PSN never falls.
Order                      The store answers in link order, so a fetch follows every earlier writeback of its
                           QPN. The refill error rule catches an answer that predates a writeback.
Deadlock                   Rumur's deadlock check, and the liveness property that from every state all reads
                           can retire and the waiting post can be taken.
Reach                      Covers: a writeback on the link, a post stalled on a full set, a post waiting for a
                           slot, a stale refill after a reset, a refill dropped during a fetch.
=========================  =================================================================================

A reset in the first state changes nothing but the reset budget. Every state that is reachable with fewer than
three resets is therefore also checked with no reset left, where the liveness property cannot lean on a reset.

2.4 Left out
~~~~~~~~~~~~

The release is modelled as one step of the line state, started only for a queue pair that has lost a
response. Its APB side, its tag read in the lookup's free cycles and the 8-cycle timing of its hold are left out,
like the hold of a completed read. The constant ``RELEASE`` turns it off, and the progress check then fails.

The model leaves out the PSN range test, because the ranges of live reads of one queue pair never overlap, and a
header names its read instead. It leaves out byte counts (a read is a number of packets), descriptors and their
flags, MTU, error state, ``CONTROL.enable``, APB and the cycle timing of the 8-cycle hold. Reads lost at a core
reset are dropped from the send engine, because their late headers carry PSNs outside every later range and
change no state.

3 Pipeline model
----------------

3.1 Contents
~~~~~~~~~~~~

Each rule is one clock edge with the inputs of that cycle. Every table is sampled with its value before the edge,
every write of the edge follows, and the header registers shift. The tables are the live and held masks, the
range word, landing entry and count of each slot, the completion hold list with its 8-cycle timers and the count
forward register. The table below gives what a header on the port in cycle t does in the model.

=====  =====================================================================================================
Cycle  Model
=====  =====================================================================================================
t      Dropped when the header accepted before it was one cycle earlier, otherwise taken into R1.
t+3    Live and held masks and the range word taken at the closing edge, so a live bit cleared at that edge is
       still seen. Hit when live and in range, duplicate when held and in range.
t+4    Landing entry and count taken at the closing edge. A count written at the same edge gives the old value.
t+5    The forwarded count replaces it when the forward register is valid for the same line and slot.
t+6    Overrun when offset plus bytes or count plus bytes passes the length, with no write. Otherwise the count
       is written, the forward register is loaded for the next cycle only, and a count equal to the length
       clears the live bit and starts an 8-cycle hold.
=====  =====================================================================================================

The allocator reads the line, takes the lowest slot neither live nor held, writes the range word, the landing
entry and a zero count, and sets the live bit with ``post_ready`` in the cycle after, one step per cycle. Each
step waits for a cycle in which the lookup does not claim its port: the line banks when R3 holds a header, the
landing banks when R4 does and the count write port when R6 does. A count write of the allocator clears the
forward register.

3.2 Sizes
~~~~~~~~~

The sizes are given in the table below. The MTU is one byte, so a read of length L spans max(1, L) packets and a
correct packet carries one byte (none for a zero-length read).

=========================================  =====
Item                                       Size
=========================================  =====
Sets, ways, slots per line                 1, 2, 2
Queue pairs, one resident in each way      2
Read length                                0 to 2
Bytes in a header                          0 to 2
Live reads when a post is made             at most 1 (2 after it)
Headers with a wrong payload per run       1
Hold                                       8 cycles
=========================================  =====

Each PSN of a read is sent once with its correct payload. The one header with a wrong payload may repeat a PSN
at any time, which is what reaches a slot after its read completed. Lengths up to 3 take the model past
20 million states and five minutes, so lengths stop at 2.

3.3 Properties
~~~~~~~~~~~~~~

The properties are listed below with the way each is checked.

==============================  ===========================================================================
Property                        Check
==============================  ===========================================================================
Count seen by each header       At t+6 the count used equals the bytes landed so far for the read.
No update of a reused slot      At t+6 the slot still holds the header's read.
No forward to a reused slot     At t+5 a forwarded count belongs to the header's read.
Zero-length read retires        A header of a live read always hits, and a live read always has a packet
                                due or a header in flight. Cover: a zero-length read retires.
Tables written before live      The landing entry read at t+4 belongs to the header's read, and a live slot
                                holds its read's range, landing entry and count.
Allocator never starved         The allocator never waits for a claimed port in two cycles running.
Headers two cycles apart        Invariant on the header registers. No rule stalls the pipeline.
Deadlock                        Rumur's deadlock check.
==============================  ===========================================================================

Rumur's liveness proof managed about 1,500 states a second on a smaller configuration of this model, far too
slow for 11 million states, so progress is checked by the last four rows instead. Covers
show that the forward is taken, a forward for another line or slot is not, a second completion, an overrun, a
duplicate, a post waiting for a held slot, both slots of a line live and a late header over a reused slot.

3.4 Left out
~~~~~~~~~~~~

Both lines stay resident, so the tag banks and valid bits never change and the model takes the hit way from the
header's queue pair. Refill, eviction and the QPN re-check are in the message model. The model leaves out core
reset, the context word update, the allocator's tag read, the address add, error responses, the queue-pair
release and the descriptor registers R7 and R8. The allocator's count write does not clear the forward, as in the
RTL, since the forward lasts one edge and a completed slot is held for 8 cycles. It keeps a range word and a count per slot instead of merged line words and shared count
words. The merged range words are only written by the allocator, in cycles the lookup does not claim, and the
masked count write of one line leaves the other line's half unchanged.

4 Decisions
-----------

The decisions that the models take beyond the specification are listed below.

=====  ===================================================================================================
Item   Decision
=====  ===================================================================================================
M-1    The message model has three queue pairs in the set, because two never evict (section 2.2).
M-2    A header names its read instead of a PSN, because the live ranges of one queue pair never overlap.
M-3    The expected PSN is an offset from the store's copy that grows by one per allocation.
M-4    The store takes the link strictly in order and may take any time to answer. The link holds 3 beats
       toward the store and 2 back, and a full link holds the block's beat back.
M-5    A writeback and its fetch are two beats, so a core reset can fall between them.
M-6    At a core reset the send engine holds its post, as the interface document now requires (section 6.1).
       The constant ``WITHDRAW`` lets it withdraw the post instead, which gives the counterexample.
M-7    Reads lost at a core reset send no more headers (section 2.4).
M-8    LRU is updated when a read is posted to a way. A hit with no free slot waits.
M-9    A victim may hold held slots. The hold belongs to the slot and survives the refill.
M-10   Deadlock freedom is the liveness property with at most three resets (section 2.3).
P-1    The two lines never change and the MTU is one byte (section 3.2).
P-2    The send engine posts only while at most one read is live, which bounds the model and still lets a post
       wait for a held slot.
P-3    SRAM contents are undefined at power-up and become undefined again when a slot's hold ends.
P-4    A header is dropped when the accepted header before it was one cycle earlier, as the interface document
       states.
=====  ===================================================================================================

5 Results
---------

The runs are listed below. Rumur is version v2025.02.02-1 (Debian package 2025.02.02-1). Times are wall time
at 3 threads. The message model stops at its first error, so its state count at the error varies from run to run.
The variants in the table are the repository model of their time with the change named. The first seven
rows settle the finding of section 6.1 and were run before lost responses and the release were added.

==============================================  ==========  ==============  =============  ======
Model                                           Result      States          Rules fired    Time
==============================================  ==========  ==============  =============  ======
Message model, post withdrawn at a reset        error       188,076         806,114        5 s
Message model, before the release (post held)   pass        172,048         720,946        9 s
Same, four resets                               pass        217,172         1,096,203      14 s
Message model, latency bound after a reset      pass        166,716         818,204        12 s
Same, four resets                               pass        208,413         1,043,716      13 s
Message model, marker fetch, four resets        error       309,208         1,502,421      7 s
Message model, post held, two queue pairs       2 covers    63,920          315,677        1 s
                                                unreached
Message model, repository model (lost           pass        1,289,257       5,562,905      70 s
responses and the release)
Same, ``RELEASE`` false                         2 errors    481,517         2,138,641      10 s
Pipeline model, with the allocator's forward    pass        11,576,783      27,794,541     149 s
clear
Pipeline model, repository model                pass        11,576,783      27,794,541     140 s
==============================================  ==========  ==============  =============  ======

Each check was seen to fail on a model with a fault put in on purpose, as listed below. The message faults were
put into the model with the post held through a reset, which passes.

=============================================================  =================================================
Fault put in                                                   Failing check
=============================================================  =================================================
Refill taken whatever its QPN                                  A QPN is in at most one way
``post_ready`` when the slot is chosen, live set later         An open read owns a live slot
LRU victim taken with live reads                               A victim holds a live slot
Writeback sent for an invalid way                              Read of an undefined context word
Store answers a fetch ahead of an earlier writeback            Line filled with a stale context word
No count forward                                               Count used differs from the bytes landed
Forward kept until overwritten, not cleared by the allocator   Forward serves a reused slot
Span of ceil(length / MTU)                                     A live read has no packet due
Live set before the zero count is written                      Read of an undefined count
Hold of 3 cycles                                               Late header reaches a slot whose hold has ended
No hold                                                        Header updates a reused slot
=============================================================  =================================================

A forward kept until overwritten but still cleared by the allocator's count write passes (13,333,472 states). Each
of the two guards of the forward therefore prevents the reused-slot fault on its own, and the RTL keeps only the
first, the forward that lasts one edge.

6 Findings
----------

6.1 Stale refill after three core resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The QPN compare on a refill does not keep a stale context word out of the cache. After a core reset, a fetch can
be answered by the refill of an older fetch of the same QPN, and its own answer is then left on the link. When the
queue pair is later written back and fetched again after a further reset, that left-over answer matches the new
fetch, although the store computed it before the writeback landed. The line then holds an older expected PSN, and
its next writeback lowers the store's copy. The model reaches this with two ways, three queue pairs and three
resets in which the send engine withdraws its post. With the post held through every reset the model passes with
up to four resets, because the first fetch after a reset is then always for the queue pair whose fetch the reset
cancelled.

The fixes below were weighed, and the specification takes fix A. The interface document requires a post that
is offered and not yet taken to stay offered through a core reset, which a send engine that the reset does not
touch does anyway. The repository model holds the post, and ``make model`` passes.

=====  ===========================================================================  ==========================
Fix    Change                                                                       Model result
=====  ===========================================================================  ==========================
A      The interface requires ``post_valid`` to stay high with the same post        pass, up to 4 resets
       through a core reset until ``post_ready``.
B      After a core reset the line manager sends no fetch until the store's stated  pass, up to 4 resets
       latency bound has passed, so every answer to an older fetch has been
       dropped and counted in ``STALE``.
C      After a core reset the line manager sends a marker fetch and drops refills   error at 4 resets
       until the marker's answer returns.
=====  ===========================================================================  ==========================

Fix C fails because the answer to the marker of an earlier reset can end the wait of a later one.

6.2 Other observations
~~~~~~~~~~~~~~~~~~~~~~

The pipeline model finds no fault in the stage plan, the forward, the hold or the allocator's port use. The
decisions of the specification on the victim, the one outstanding fetch, the refill drop, the handshake at the
live bit and the retire at the length hold in the message model whenever the post is held through a reset.

7 Bench cases
-------------

Each counterexample is written below as a case for the testbench. Queue pairs A to F share one set. Cases 2 to 5
come from the faults of section 5 and keep the outcomes that the interface document states.

1. **Stale refill after core resets.** The context-store model answers fetches in link order and delivers each
   answer only when the case releases it. With four ways: for each of A, B, D and E in turn, post, wait until its
   fetch is taken, assert a core reset and withdraw the post. Post A, B, D and E again, releasing one answer
   after each post, and retire A's read. Post F, which evicts A with a writeback. Assert a core reset, withdraw
   F, post A, and then release the answer to A's second fetch. Expected: no line is filled from the answer to a
   fetch sent before the last reset, every such beat is counted in ``STALE``, A's line carries the written-back
   ``expected_psn``, and no writeback of A carries a lower one than the writeback before it. With the post
   withdrawn, A's line is filled from the answer to its second fetch. Under fix A, which the specification
   takes, the bench runs the same sequence with each post held through its reset.
2. **Zero-byte header two cycles after a completing header.** A one-packet read of length MTU. Its header in
   cycle t carries MTU bytes, and a zero-byte header for the same PSN follows in cycle t+2. Expected: both
   descriptors have ``hit`` and ``complete``, neither has ``overrun``, and the count stays at the length. Repeat
   with the second header in cycle t+3.
3. **First header on a reused slot.** Slots 1 to 7 of A hold live reads. A read of length MTU completes slot 0
   with its header in cycle t, and no other count is written afterwards. A further post on A waits, takes slot 0
   in the first cycle that slot is free, and gets the header of its one packet in the cycle after its
   handshake. Expected: that header sees count 0 and has ``hit`` and ``complete`` without ``overrun``.
4. **Zero-length read.** Post a zero-length read and send its zero-byte header in the cycle after the
   handshake. Expected: ``hit`` and ``complete``, and the slot is taken again by a post made 8 cycles after the
   header's count write.
5. **Post waiting for a held slot.** Fill every slot of A with live reads and present one more post on A.
   Complete the read in slot 0 with its header in cycle t, and send a one-byte header for the same PSN in cycle
   t+3. Expected: the second header has ``hit`` and ``overrun`` and writes nothing, ``post_ready`` does not rise
   before the slot is free again, and the new read's first header sees count 0.

8 Release 1.1
-------------

Release 1.1 gives ``duplicate`` only from a held read of the header's own queue pair (interface document,
section 3.3). The pipeline model states the duplicate rule, so ``eco/eco2/model.patch`` extends it, and ``make
eco2-model`` runs both models from the patched copy with the flags and limit of section 5. The message model is
unchanged.

The patch gives each line a ghost owner, which each read takes at its handshake and each header carries from R1.
A new rule refills a line without live slots for a new owner: the context word is written at one edge that the
lookup does not claim, and at that edge every held slot of the line is marked stale. At t+3 a header needs its
owner to equal the line's for a hit, and a held slot that is not stale for a duplicate. A new rule sends a header
of the line's present queue pair inside a range still held from the evicted one. A new assert fails on a
duplicate from a read of another owner, and two covers show a header meeting a stale held slot and a header of an
evicted queue pair. Once nothing of an evicted queue pair is left, the line's owner is numbered 0 again, which is
sound because owners are only compared.

Three restrictions keep the model within the limit, and each is stated in it. A line is refilled again only after
nothing of its previous queue pair is left. The word write waits until no header that hit the line is in R4 to
R6, which never delays the RTL, whose earliest word write comes 5 edges after the victim's last live bit clears
and whose last count write 3 edges after it. A refill is posted only while the allocator is idle.

The runs are listed below, at 3 threads. The last two rows are ``make eco2-model`` with the machine's load average
about 12 on 15 cores, the others were run with the load about 20. The release 1.1 pipeline model keeps less than
a fifth of the 300 s limit in hand.

==============================================  ==========  ==============  =============  ======
Model                                           Result      States          Rules fired    Time
==============================================  ==========  ==============  =============  ======
Pipeline model, frozen                          pass        11,576,783      27,794,541     131 s
Pipeline model, release 1.1                     pass        18,633,207      45,421,631     242 s
Release 1.1 without the stale marks             error       32,963          47,429         0 s
Message model (eco2-model)                      pass        1,289,257       5,562,905      84 s
Pipeline model, release 1.1 (eco2-model)        pass        18,633,207      45,421,631     263 s
==============================================  ==========  ==============  =============  ======

Without the stale marks, a duplicate is keyed by line alone as in release 1.0, and the new assert fails
(``duplicate from a read of another queue pair``): a zero-length read completes, its line is refilled, and a
header of the new queue pair inside the held range reads ``duplicate``. The variant is not kept in the
repository. With the marks every cover is reached, the stale held range about 242,000 times.
