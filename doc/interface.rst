orc_cache interface
===================

1 Overview
----------

``orc_cache`` keeps the outstanding RDMA reads of one port of the requester. The send engine posts each read on
the read-post port. The block gives the read a slot in its queue pair's line and raises ``post_ready`` in the
cycle the slot becomes live. Each response header that returns on the header port leaves exactly 9 ``clk``
cycles later on the descriptor port, with the landing address of its payload and its status. Queue-pair contexts
that do not fit in the cache are written back and fetched over the context link. The APB4 port gives control,
status and event counters.

Everything in this document is seen at the ports and registers. The internal organization is in the
specification (orc_cache plan).

2 Ports
-------

The ports are listed in the table below. Every port except the clocks, the resets and the APB4 group is timed on
``clk``.

=================  =====  =====  ============  ======================================================
Port               Dir    Width  Clock         Function
=================  =====  =====  ============  ======================================================
``clk``            in     1                    Core clock, 850 MHz
``rst_n``          in     1      async         Core reset, active low
``hdr_valid``      in     1      ``clk``       Response header valid (no ready)
``hdr_data``       in     96     ``clk``       Response header, section 3.2
``desc_valid``     out    1      ``clk``       Descriptor valid (no ready)
``desc_data``      out    128    ``clk``       Descriptor, section 3.3
``post_valid``     in     1      ``clk``       Read post valid
``post_data``      in     160    ``clk``       Read post, section 3.1
``post_ready``     out    1      ``clk``       Read post taken; the slot is live
``ctx_out_valid``  out    1      ``clk``       Context beat to the store valid
``ctx_out_ready``  in     1      ``clk``       Context store takes the beat
``ctx_out_data``   out    128    ``clk``       Fetch or writeback beat, section 3.4
``ctx_in_valid``   in     1      ``clk``       Refill beat valid
``ctx_in_ready``   out    1      ``clk``       Block takes the refill beat
``ctx_in_data``    in     128    ``clk``       Refill beat, section 3.4
``apb_clk``        in     1                    APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``      in     1      async         APB reset, active low
``apb_psel``       in     1      ``apb_clk``   APB4 select
``apb_penable``    in     1      ``apb_clk``   APB4 enable
``apb_pwrite``     in     1      ``apb_clk``   APB4 write
``apb_paddr``      in     12     ``apb_clk``   APB4 byte address
``apb_pwdata``     in     32     ``apb_clk``   APB4 write data
``apb_pstrb``      in     4      ``apb_clk``   APB4 write strobes
``apb_pprot``      in     3      ``apb_clk``   APB4 protection, ignored
``apb_prdata``     out    32     ``apb_clk``   APB4 read data
``apb_pready``     out    1      ``apb_clk``   APB4 ready
``apb_pslverr``    out    1      ``apb_clk``   APB4 error
``scan_en``        in     1                    Scan shift enable, 0 in functional mode
``scan_in``        in     9                    Scan chain inputs, chains 0 to 7 on ``clk``, 8 on ``apb_clk``
``scan_out``       out    9                    Scan chain outputs
=================  =====  =====  ============  ======================================================

A valid/ready transfer takes place at a rising ``clk`` edge where both are high. A valid-only transfer takes
place at every rising edge where valid is high. Data is sampled only at transfer edges. Once
``ctx_out_valid`` is high it stays high with the same data until the transfer, except at a core reset. The
block never waits for ``post_valid`` or ``ctx_in_valid`` to raise its ready, other than as section 4 states.

3 Data formats
--------------

3.1 Read post
~~~~~~~~~~~~~

The read post carries one RDMA read, laid out as below.

============  ======  ===================================================================
Bits          Field   Meaning
============  ======  ===================================================================
23:0          qpn     Queue pair number
47:24         psn     First packet sequence number of the read
79:48         length  Read length in bytes, 0 to 2^31
111:80        key     Memory key of the landing buffer
159:112       addr    Landing buffer address
============  ======  ===================================================================

The read owns a PSN range that starts at ``psn`` and spans ``max(1, ceil(length / MTU))`` packets, where MTU is
the queue pair's path MTU from its context word. A zero-length read owns one PSN. PSN arithmetic is modulo
2^24. A length above 2^31 (the largest RDMA message) is outside this interface, and so are overlapping PSN
ranges of two live reads of one queue pair.

3.2 Response header
~~~~~~~~~~~~~~~~~~~

The header carries one response packet, laid out as below.

============  ========  ===================================================================
Bits          Field     Meaning
============  ========  ===================================================================
23:0          qpn       Queue pair number
47:24         psn       Packet sequence number
60:48         bytes     Payload bytes of this packet, 0 to 8191
68:61         opcode    Response opcode, copied to the descriptor
76:69         syndrome  0 for a normal response, any other value for an error response
95:77         reserved  Ignored
============  ========  ===================================================================

The parser's shortest response is two beats of the receive bus, so headers arrive at least two ``clk`` cycles
apart. Each response PSN reaches the block at most once, because duplicate packets are removed before the parser.
A header that arrives in the cycle after an accepted header breaks this interface. It is dropped, gives no
descriptor and increments ``DROPPED``. The header after a dropped one is accepted, so a ``hdr_valid`` held high
gives a descriptor for every second cycle.

3.3 Descriptor
~~~~~~~~~~~~~~

Every accepted header gives exactly one descriptor, on ``desc_valid``, exactly 9 ``clk`` cycles after the header
was on the port. A header in cycle t gives its descriptor in cycle t+9. The descriptor is laid out as below.

============  =========  ==================================================================
Bits          Field      Meaning
============  =========  ==================================================================
63:0          addr       Landing address of the payload, 0 unless ``hit``
95:64         key        Memory key of the read, 0 unless ``hit``
108:96        bytes      Payload bytes, copied from the header
111:109       slot       Slot of the read, 0 unless ``hit``
119:112       opcode     Copied from the header
120           hit        The header matched a live read
121           complete   The read has now landed all its bytes
122           duplicate  The header matched a read completed within the last 8 cycles
123           miss       The header matched no live read and no recent one
124           error      Error response, or the queue pair is in error state
125           overrun    The packet would land past the end of the read's buffer
127:126       reserved   0
============  =========  ==================================================================

The outcome of a header is decided as follows, in this order.

1. The header's queue pair is looked up in the cache, and its PSN is tested against the range of every live read
   of that queue pair. A live read matches when ``(psn - first_psn) mod 2^24 < span``. If several match, the
   lowest slot wins.
2. If a read matches, ``hit`` is 1. The PSN offset ``d = (psn - first_psn) mod 2^24`` gives the byte offset
   ``d * MTU``, and ``addr`` is the read's landing address plus the byte offset, in 64 bits.
3. If no live read matches but a read of this queue pair that completed or was released within the last 8
   cycles does, ``duplicate`` is 1. Otherwise ``miss`` is 1. Only a read of the header's own queue pair counts.
   When a line is refilled for another queue pair, a header of the evicted queue pair that is on the port
   before the cycle of the refill beat on ``ctx_in_data`` is served as if the line still held it, and from that
   cycle on it gets ``miss``. A header of the new queue pair never gets ``duplicate`` from a read of the evicted
   one, whose held slots stay held for allocation until their 8 cycles end. This rule holds from release 1.1
   on. The release 1.0 databases (the frozen block and the kit update) give ``duplicate`` to a header of the
   new queue pair whose PSN lies inside such a held read's range, which needs a release (section 4.2) and a
   refill with no wait on the context link.
4. ``error`` is 1 when ``syndrome`` is not 0, and also when ``hit`` is 1 and the queue pair's context word has its
   error bit set.
5. For a hit without error, ``overrun`` is 1 when ``d * MTU + bytes > length`` or ``count + bytes > length``,
   where ``count`` is the number of bytes landed so far for the read.
6. For a hit without error or overrun, the read's count becomes ``count + bytes``. ``complete`` is 1 when the new
   count equals ``length``. The read then retires, and its slot is free again 8 cycles later.

A header that is a miss, a duplicate, an error or an overrun changes no count. A zero-byte header at the first
PSN of a zero-length read completes it.

3.4 Context link
~~~~~~~~~~~~~~~~

The context word of a queue pair is 128 bits, laid out as below. The store keeps one for every queue pair.

============  ============  =============================================================
Bits          Field         Meaning
============  ============  =============================================================
23:0          qpn           Queue pair number
47:24         expected_psn  PSN after the last read posted
50:48         mtu           Path MTU, 256 << mtu bytes; codes 5 to 7 mean 4096
51            error         Queue pair in error state
125:52        reserved      Kept and written back unchanged
127:126       kind          Beat kind on ``ctx_out_data``; ignored on ``ctx_in_data``
============  ============  =============================================================

The block sends two kinds of beat on ``ctx_out_data``. A fetch (kind ``01``) carries the wanted QPN in bits 23:0
and zero elsewhere. A writeback (kind ``10``) carries the context word of an evicted queue pair. The store answers
each fetch with one refill beat on ``ctx_in_data``, which is the context word of that QPN. It must answer a
fetch after any earlier writeback of the same QPN has been applied. The block has at most one fetch outstanding,
and sends a writeback only for a valid line, always just ahead of the fetch that replaces it.

A refill beat is taken whenever ``ctx_in_ready`` is high, which is always outside a core reset. A beat whose QPN
is not that of the outstanding fetch, or that arrives with no fetch outstanding, is dropped and increments
``STALE``. A fetch is outstanding from the edge after its beat is transferred until its refill beat is taken.

4 Read posts and the cache
--------------------------

4.1 Posts
~~~~~~~~~

The post handshake is the read's commit point. While ``post_valid`` is high the block looks the queue pair up,
fetches its context if needed, chooses a slot and writes it. It raises ``post_ready`` for one cycle in the cycle
the slot becomes live, and a header for the read may be on the header port from the next cycle on. Once
``post_valid`` is high it must stay high with the same ``post_data`` until ``post_ready``, also through a core
reset of the block. A post withdrawn at a core reset can let the answer to a fetch from before the reset fill a
later line with an old context word, as the protocol models record shows. The read's ``expected_psn`` becomes ``psn + span``.

The cache holds 256 queue pairs in 64 sets of 4 ways, with the set given by ``qpn[5:0]``. A queue pair with at least
one live read is never evicted. On a miss the block takes an invalid way of the set if there is one, and otherwise
evicts the least recently used way that holds no live read, with a writeback of its context word. A way is used when
a read is posted to it. If all four ways of the set hold live reads, ``post_ready`` stays low until a read of that
set retires or is released (section 4.2). Each queue pair has ``SLOTS`` slots (8 in this build), and a post to a
queue pair whose slots are all live or held waits in the same way. The slot is chosen when the post's line is
read, as the lowest slot free then. While ``CONTROL.enable`` is 0 no post is started. A post already started
completes its lookup, fetch, slot choice and writes, keeps its slot, and waits with ``post_ready`` low.

4.2 Queue-pair release
~~~~~~~~~~~~~~~~~~~~~~

A read that never reaches its length stays live, and its line is never evicted. This happens when a read ends in
an error response, when its last packet is an overrun, and when a response is lost. Four such queue pairs in one
set (for example QPNs 0x01, 0x41, 0x81 and 0xC1) leave no victim, so every later post to that set waits forever
and holds up the posts behind it. Software frees them by writing the QPN to ``RELEASE``.

A release clears every live slot of the queue pair in one step. The released slots are then held for 8 ``clk``
cycles, exactly as the slot of a completed read is, and are free for new posts after that. The line stays valid
with its context word unchanged, so ``expected_psn`` and the error bit keep their values, and it can be evicted
like any line without live reads. A queue pair that is not in the cache has no live read, and its release changes
nothing. The release uses the cycles that headers leave free, so headers are never delayed or dropped because of
it, and posts to other queue pairs wait at most a few cycles.

The write to ``RELEASE`` completes (``apb_pready``) only after the release has taken effect and its hold has
ended. A read of ``RELEASE`` then returns the QPN, whether the queue pair was found in the cache, and the number
of slots released. No descriptor or counter reports a release.

Software must release a queue pair after any of its reads has given an ``error`` or ``overrun`` descriptor, and
also before it posts a read whose PSN range overlaps a range still live in the cache, which section 3.1 excludes.
A release frees every live read of the queue pair, including reads that could still complete, so it is meant
for a queue pair whose outstanding reads are all abandoned. Software must not post reads of the queue pair while
its ``RELEASE`` write is in progress.

A header of a released read is served as follows.

* A header on the port before the setup phase of the ``RELEASE`` write gets its normal outcome.
* A header on the port after the ``RELEASE`` write has completed gets ``miss``, or a hit on a read posted later
  whose range holds its PSN.
* A header in between gets its normal outcome (which can be ``complete``), ``duplicate`` while the released slot
  is held and the line still holds the queue pair, or ``miss``. Which one it gets is free.

5 Requests that meet
--------------------

The table below gives the outcome wherever two requests meet on one address or resource.

=====================================================  =========================================================
Case                                                   Outcome
=====================================================  =========================================================
Header for a read, in the cycle after its handshake    Hit. The slot is live from the handshake edge on.
Header and post on one queue pair at the same time     Order is free. The header sees the read only if its
                                                       handshake came before the header's cycle.
Post on a queue pair whose line is being refilled      Served after the refill. Order with other posts is kept.
Two headers on one slot, two cycles apart              The second sees the first's new count.
Two headers on one slot, three cycles apart            The second sees the first's new count.
Header two or three cycles after a completing header   Hit with ``overrun`` if it has bytes, else a second
on its slot                                            ``complete``. Both break the one-PSN-once rule.
Header four to eleven cycles after a completing        ``duplicate``. From twelve cycles on, ``miss``, or a
header on its slot                                     hit on a new read of the slot.
Retire and allocate on one slot                        The slot is free for allocation 8 cycles after the
                                                       completing header's count write. A header of the new
                                                       read never sees the old read's count.
Writeback and fetch of one QPN                         The writeback is sent first. The store must apply it
                                                       before it answers a later fetch of that QPN.
Refill for a fetch that a core reset cancelled         Dropped and counted in ``STALE``, unless a fetch of the
                                                       same QPN is outstanding when it arrives. It then fills
                                                       the line, and the later answer is counted in ``STALE``.
                                                       Both answers are current, since the store answers in
                                                       order and the post was held through the reset.
Two headers one cycle apart                            The second is dropped and counted in ``DROPPED``.
APB access to a core register during core reset        Completes at once with ``PSLVERR``, read data 0.
APB access during APB reset                            ``apb_pready`` stays low. No access completes.
Release and a post of the same queue pair              A read whose handshake came before the setup phase of
                                                       the ``RELEASE`` write is released. A read posted after
                                                       the write has completed is kept. Between, the order
                                                       is free (software must not post then).
Release and a post waiting for a slot of the queue     The post is served after the released slots' hold
pair, or for a victim in its set                       ends. The freed slots and line are chosen by the
                                                       usual rules of section 4.1.
Release and a header of a released read                As section 4.2 gives.
Header of a line refilled while a slot of the evicted  ``miss``, for a header of the new queue pair inside
queue pair is held after a release                     the held read's range and for a header of the evicted
                                                       queue pair from the cycle of the refill beat on. The
                                                       held slot is not allocated until its hold ends. A read
                                                       of the new queue pair that completes later gives
                                                       ``duplicate`` as usual. Release 1.0 gives ``duplicate``
                                                       to the first case (section 3.3).
Release and a header that completes a released read    The read completes and its descriptor has
in the pipeline                                        ``complete``. The slot is free 8 cycles after the
                                                       later of the completion and the release.
Release of a QPN whose line is being written back or   Nothing is released, because such a line holds no
refilled                                               live read. ``RELEASE`` reads found as 0 or 1 (order
                                                       free) and 0 slots released, or 1 slot when the line's
                                                       last read completed at the release's tag read.
Release of a QPN that is not in the cache              Nothing changes. ``RELEASE`` reads found 0 and 0
                                                       slots released.
Release while ``CONTROL.enable`` is 0                  Served as when enabled.
Core reset during a ``RELEASE`` write                  The write completes with ``PSLVERR``. The core reset
                                                       clears every read, so the outcome is the same
                                                       whether the release was applied or not.
APB reset during a ``RELEASE`` write                   The access is abandoned. The release is applied once
                                                       or not at all. An applied release shows in
                                                       ``RELEASE`` as any release does, and one that was not
                                                       applied leaves ``RELEASE`` as the one before set it.
=====================================================  =========================================================

6 Registers
-----------

The APB4 registers are 32 bits wide at word addresses. ``ID`` and ``SCRATCH`` are in the APB domain and complete
with no wait state. The others are in the core domain. An access to them crosses to ``clk`` and back, and
completes a few cycles later with ``apb_pready``. The register map is given in the table below.

=======  ============  ======  ==========  =====================================================
Offset   Name          Access  Reset       Contents
=======  ============  ======  ==========  =====================================================
0x000    ID            RO      0x4F524301  Block identifier
0x004    SCRATCH       RW      0           Free for software
0x010    CONTROL       RW      0x1         Bit 0 ``enable``: posts are taken. Bit 1 ``clear``:
                                           writing 1 clears every counter, reads 0
0x014    STATUS        RO                  Bit 0 fetch outstanding (section 3.4). Bit 1 post
                                           waiting (``post_valid`` is high). Bit 2 ``fault``
                                           (six-slot block from release 1.3, 0 elsewhere).
                                           Bits 11:8 ``SLOTS``
0x018    RELEASE       RW      0           Write: bits 23:0 give the QPN to release, other bits
                                           and ``apb_pstrb`` are ignored (section 4.2). Read:
                                           bits 23:0 QPN of the last release, bits 27:24 slots
                                           it released, bit 31 the queue pair was in the cache
0x020    DESCRIPTORS   RO      0           Descriptors sent
0x024    MISSES        RO      0           Descriptors with ``miss``
0x028    DUPLICATES    RO      0           Descriptors with ``duplicate``
0x02C    ERRORS        RO      0           Descriptors with ``error``
0x030    OVERRUNS      RO      0           Descriptors with ``overrun``
0x034    COMPLETIONS   RO      0           Descriptors with ``complete``
0x038    DROPPED       RO      0           Headers dropped one cycle after another
0x03C    STALE         RO      0           Refill beats dropped
=======  ============  ======  ==========  =====================================================

Bits that the table does not name read 0, and writes to them are ignored. The counters are 32 bits and wrap. ``apb_pstrb`` selects the bytes written in ``SCRATCH`` and ``CONTROL``.
A write to ``RELEASE`` waits for the release and its hold before it completes.
``apb_pprot`` is ignored. A write to a read-only register, and any access to an address not in the table,
completes with ``PSLVERR`` and changes nothing. Read data is 0 on every access that ends with ``PSLVERR``.
A counter increments in the cycle its event leaves the block, and a read returns a value taken in the core
domain after the read began.

``STATUS.fault`` tells software that a queue pair needs a release without reading ``ERRORS`` and
``OVERRUNS``. It is set in the cycle a descriptor with ``error`` or ``overrun`` leaves the block, which is the
cycle in which ``ERRORS`` or ``OVERRUNS`` increments. A core reset and a write of 1 to ``CONTROL.clear`` clear
it in the cycle in which they zero the counters, and nothing else does. It therefore reads 1 exactly when
``ERRORS`` or ``OVERRUNS`` has counted since the counters were last zeroed. When a clear and such a descriptor
fall in the same cycle, the counters end at 0 and ``fault`` ends at 0 with them. A counter that wraps to 0
leaves ``fault`` at 1. The bit is read as 0 on the eight-slot block, whose ``STATUS`` is unchanged.

7 Resets
--------

Each domain has its own reset. A reset is taken two rising edges of the domain's clock after its pin falls, and
released two rising edges after the pin rises. Both clocks must run during a reset, and each reset pin must stay
low for at least three ``apb_clk`` cycles (30 ns), so the reset reaches both halves of every crossing. The table below gives what
each reset alone does.

==========================  ================================================  ==========================================
State                       ``rst_n`` low alone (core reset)                  ``apb_rst_n`` low alone (APB reset)
==========================  ================================================  ==========================================
Cache lines, reads, LRU     All cleared: no line is valid, no read live       Unchanged
Headers in flight           Dropped, no descriptor                            Unchanged
Outstanding fetch           Cancelled, its refill as section 5 says           Unchanged
``post_ready``              0                                                 Unchanged
``ctx_in_ready``            0                                                 Unchanged
``desc_valid``              0                                                 Unchanged
``ctx_out_valid``           0, a beat not yet taken is withdrawn              Unchanged
``CONTROL``, counters       Reset values                                      Unchanged
``STATUS.fault``            0                                                 Unchanged
``RELEASE``                 Reset value                                       Unchanged
Release in progress         Cancelled                                         Completes in the core
``SCRATCH``                 Unchanged                                         0
APB access to core regs     Completes at once with ``PSLVERR``                Not possible, ``apb_pready`` is 0
Access in flight            Completes with ``PSLVERR``, a write is lost       Abandoned, never replayed
``apb_pready``              Unchanged                                         0
==========================  ================================================  ==========================================

In the ``clk`` cycle after the second edge, ``post_ready``, ``ctx_out_valid`` and ``ctx_in_ready`` are already 0
and no input is taken, while ``desc_valid`` can still carry the descriptor of a header taken before. Every output
in the table is 0 from the next cycle until the release.

An APB write to a core register is either applied once or not at all when either reset falls during it, and is
never replayed after the reset ends. The first access after either reset ends is served normally, including one
whose setup phase is in the first ``apb_clk`` cycle after release, and a header or post in the first ``clk``
cycle after the core reset ends. For an APB access, the core reset is released two rising edges of ``apb_clk``
after ``rst_n`` rises.

8 Scan
------

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 7 shift on ``clk`` and chain 8
on ``apb_clk``, from ``scan_in[n]`` to ``scan_out[n]``. ASAP7 scan flops have an inverting output, so a chain may
invert its data. The chain lengths are given in the implementation's run records. In functional mode ``scan_en``
must be 0 and ``scan_out`` carries no meaning.
