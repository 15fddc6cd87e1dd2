orc_cache plan
==============

1 Design
--------

``orc_cache`` is the read-response context cache of the requester in a dual-port 800G RDMA NIC. The NIC has one
instance per port. The send engine posts each RDMA read, the block gives the read a slot in its queue pair's line,
and every response header that returns is matched to its slot and leaves, exactly 9 core cycles later, as a
descriptor with the landing address of its payload. The block is hardened flat on ASAP7 as one level at 850 MHz.
What is seen at its ports and registers is given in the orc_cache interface document, which this plan does not
repeat.

The block is made of five units under the top ``orc_cache``, listed in the table below.

=====================  ======================  ====================================================================
Unit                   Module                  Contents
=====================  ======================  ====================================================================
Lookup pipeline        ``orc_lookup``          Input register, tag read and compare, line read, range comparators,
                                               QPN re-check, landing select
Address and count      ``orc_address``         Offset times MTU, 64-bit add, byte-count update with length compare
                                               and forwarding, descriptor register
Allocator              ``orc_allocator``       Post buffer, tag lookup for posts, slot choice, range word
                                               read-modify-write, landing and count writes
Line manager           ``orc_line_manager``    Valid bits, live masks, completion hold, LRU, victim choice,
                                               writeback and refill, memory port arbitration
APB4 registers         ``orc_apb_regs``        Control, status and counters, clock-domain crossing
=====================  ======================  ====================================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``orc_tag_ram``, ``orc_line_ram``,
``orc_count_ram``, ``orc_clock_gate`` and ``orc_sync``. The top parameter ``SLOTS`` (6 to 8, default 8) sets the
number of slots per line, and the landing and count banks follow it.

2 Memories
----------

2.1 Macros
~~~~~~~~~~

A line holds one queue pair's context. There are 256 lines in 64 sets of 4 ways. The set is ``qpn[5:0]`` and the
line index is ``{set, way}``, eight bits with the way in bits 1:0. The macros at ``SLOTS = 8`` are listed below.

===============================  ======================  =====  =========================================
Contents                         Macro                   Count  Address
===============================  ======================  =====  =========================================
Tags, one bank per way           ``fakeram7_64x28``      4      set
Line words 0 to 3                ``fakeram_256x128``     4      line
Landing entries, one per slot    ``fakeram_256x128``     8      line
Byte counts, one per slot        ``fakeregfile_128x64``  8      line bits 7:1, line bit 0 selects the half
===============================  ======================  =====  =========================================

A single-port macro takes a read (``ce`` high, ``we`` low) or a write (both high) at a rising edge. Read data
appears after that edge and holds until the next read. A write leaves the read data unchanged. The count banks
have a read port and a write port, both on ``clk``. A read and a write of one address at one edge read the old
value, which is why the count update forwards (section 3.3). The write mask enables each bit.

2.2 Words
~~~~~~~~~

The tag word holds ``qpn[23:6]`` in bits 17:0, with bits 27:18 written 0. Valid bits are flip-flops in the line
manager.

The four line words form one 512-bit line ``{word3, word2, word1, word0}``. Slot ``i`` holds its range in line
bits ``48*i+47 : 48*i``, with the first PSN in the low 24 bits and the span in the high 24 bits. Eight slots fill
words 0 to 2, and slots may straddle two words. Word 3 is the context word of the interface document, section 3.4,
with bits 127:126 held at 0.

The landing word of a slot holds the base address in bits 63:0 (the post's 48-bit address with zeros above), the
length in bits 95:64 and the key in bits 127:96.

A count word holds two 32-bit counts. The even line of a pair uses bits 31:0 and the odd line bits 63:32.

Line valid bits (256), live-slot masks (256 x ``SLOTS``), the completion hold list and the LRU state are
flip-flops. A core reset therefore clears the cache in one cycle, and no header can hit stale SRAM contents. The
reference count of a line is the number of live slots in its mask, and a line with a non-zero count is never a
victim.

3 Lookup pipeline
-----------------

3.1 Stages
~~~~~~~~~~

A header on the port in cycle t gives its descriptor on the port in cycle t+9. Registers R1 to R9 close cycles t
to t+8. The stage plan is given in the table below. A macro read addressed in a cycle gives its data in the next.

=====  =====================================================================  =====================================
Cycle  Work                                                                   Closes with
=====  =====================================================================  =====================================
t      Port to R1, drop test against the previous cycle                       R1: header fields, valid
t+1    Set index to the four tag banks                                        Tag read
t+2    Four 18-bit tag compares with the set's valid bits, hit way            R3: line index, hit
t+3    Line index to the four line banks, live and held masks read            Line read, R4: live and held masks
t+4    Range comparators, QPN re-check, slot select; landing and count banks  R5: match, offset, slot, flags;
       addressed                                                              landing and count read
t+5    Landing and count data of the matched slot, forward, offset shifted    R6: base, length, key, count, byte
       by MTU                                                                 offset, flags
t+6    64-bit add, count plus bytes, length compare, end-of-buffer check,     R7, count write, retire
       count write
t+7    Status and descriptor assembly                                         R8
t+8    Output register                                                        R9, on the port in t+9
=====  =====================================================================  =====================================

The live and held masks of the line are read from flip-flops during t+3 and taken at the edge that closes it. A
live bit cleared at that same edge is therefore still seen as live. The lookup reads each single-port macro in at
most one cycle of every two, because accepted headers are at least two cycles apart. A header that follows an
accepted header by one cycle is dropped in R1 and never reaches a macro.

3.2 Range test
~~~~~~~~~~~~~~

For each slot the comparator forms ``offset = (psn - first) mod 2^24`` and tests ``offset < span`` as one carry
tree on ``psn - first - span``. A slot matches when it is live, its range test passes, the tag hit, and word 3's
QPN equals the header's. The QPN re-check rejects a header that hit a way which a refill has since rewritten. The
lowest matching slot is taken. The offset of every slot is formed beside its range test, so R5 takes the slot
number and its offset straight from the select. A slot that passes the range test while held and not live gives
the duplicate flag.

3.3 Byte count and forward
~~~~~~~~~~~~~~~~~~~~~~~~~~

The count banks are read at the edge that closes t+4 and written at the edge that closes t+6. A header that enters
exactly two cycles after another reads its count at the same edge as the other's write, and so gets the old
value. The update therefore keeps its result, line and slot in a forward register for one cycle, and the later
header takes the forwarded value in t+5 when line and slot match. A header three cycles behind reads the written
value from the bank.

The forward is valid for exactly the one edge after the write and is not cleared by an allocator count write. An
allocator write in the forward's cycle always goes to another slot, because the allocator can only take a slot that
is neither live nor held, and the forwarded slot was live when its header read the masks four edges before that
write. If it has since completed or been released, it is held for 8 cycles. Clearing the forward on such a write
would lose the landed bytes of the later header. The count write port itself is arbitrated on its own (section 4.2),
so the allocator never writes a count in the cycle of a header's update.

The update, its length compare and the forward complete in one cycle and are not pipelined. A header with
``offset * MTU + bytes > length`` or ``count + bytes > length`` is flagged as an overrun and writes nothing.

3.4 Completion hold
~~~~~~~~~~~~~~~~~~~

A header whose new count equals the length retires its read. At the edge that closes its t+6 the slot's live bit
is cleared and the slot enters the hold list for the next 8 cycles. A held slot is not given to a new read, so a
header already in flight never updates a reused slot. The held mask of a line is read with its live mask. The
slots cleared by a release are held in the same way (section 4.3).

4 Allocation and line management
--------------------------------

4.1 Allocator
~~~~~~~~~~~~~

The allocator serves one post at a time. It reads the post's set from the tag banks and compares. On a hit it
reads the four line words, takes the lowest slot that is neither live nor held, computes the span
``max(1, ceil(length / MTU))``, and writes the merged range words, the updated word 3 with ``expected_psn = psn +
span``, the landing entry and a zero count. Only then does the line manager set the live bit, and ``post_ready``
rises in that same cycle. If no slot is free the allocator waits with ``post_ready`` low. While ``CONTROL.enable``
is 0 it starts no post; a post already started completes its writes, keeps its slot and waits with ``post_ready``
low.

4.2 Line manager
~~~~~~~~~~~~~~~~

On a post miss the line manager chooses a victim in the set: the lowest invalid way, or else the least recently used
way with an empty live mask. If every way holds live reads, the post waits until one retires or is released. For a
valid victim it reads word 3 and sends a writeback beat, and then it sends a fetch beat. No writeback leaves for an
invalid way. When the refill beat returns with the fetched QPN, it writes the tag, word 3 and the valid bit, and the
allocator repeats its tag read. LRU is kept per set as a full order of the four ways, and a way becomes the most
recent when a read is posted to it.

The line manager also arbitrates every macro port. The lookup always wins: it claims the tag banks when R1 holds a
header, the line banks when R3 does, the landing banks when R4 does, and the count write port when R6 does. The
claims are flip-flop outputs. Refill writes and allocator accesses use the cycles that the lookup does not claim.
Each kind of bank is arbitrated on its own. In particular the write port of the count banks, shared by all of them,
is granted to the allocator only when R6 is empty, whatever the line and slot of the header in R6, so the
allocator's zero count and a header's update never meet at one edge. The allocator's landing write in that same
cycle goes ahead, because the landing banks are claimed in t+4 only. The allocator makes a slot live only after all
three of its writes have been granted, so the slot of a deferred zero count is never seen by a header.

4.3 Release
~~~~~~~~~~~

A write of a QPN to ``RELEASE`` frees every live slot of that queue pair. The core side of the register crossing
starts the release engine in the line manager and acknowledges the write only when the engine is idle again. The
engine takes the steps in the table below, one per cycle unless it must wait.

=========  ===============================================================  =======================================
Step       Work                                                             Waits for
=========  ===============================================================  =======================================
Tag        Tag banks and valid bits of the QPN's set read, and the live     A cycle with no header in R1, no
           bits of the set's four lines read through the early live read    allocator tag read and no refill tag
                                                                            write
Compare    Four tag compares with the valid bits give the way
Mask       Live bits of the matched line captured as the release mask.
           The allocator skips this cycle, because the early read holds
           the release's set
Clear      Live bits of the mask cleared at one set write, and the mask     A retire clear or a post's live write
           held from that edge                                              at the same edge
Hold       8 cycles with the mask in the held masks of the lookup and the
           allocator
=========  ===============================================================  =======================================

A QPN not in the cache, or a line with no live slot, ends the release after the mask step. The set write ranks
below a retire clear and a post's live write and above a refill's valid write, so it waits at most three edges.
The release never delays a header, because its tag and live reads use cycles in which no header is in R1, and
the lookup never uses the early live read two cycles after such a cycle.

A header that read the masks before the clear edge still hits, and it can update the count or complete the read
up to three edges after the clear. The hold keeps the slot from a new read for 8 cycles, longer than that window,
so the late update never reaches a reused slot. The released line keeps its valid bit and context word and can
be chosen as a victim during the hold, and its held slots keep their hold through the refill, as retired slots
do. A post's live write that lands after the mask is captured is not in the mask and is kept.

4.4 Protocol checks
~~~~~~~~~~~~~~~~~~~

The message protocol and the pipeline's read-then-write of line state were model-checked before the line manager's
RTL was written. The models, their sizes and their results are in the orc_cache protocol models document. The
message model also carries the release by QPN, as one more message that abandons the reads of a queue pair after one
of them has lost a response.

5 Clocks, resets and modes
--------------------------

5.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The clocks and modes are given in the table below. The constraint files are ``constraints/func.sdc`` and
``constraints/shift.sdc``.

======  =========  ===================  ==============  =================================
Mode    ``clk``    ``apb_clk``          ``scan_en``     Use
======  =========  ===================  ==============  =================================
func    1.176 ns   10 ns, asynchronous  0               Normal operation
shift   10 ns      10 ns, asynchronous  timed as data   Scan shift and capture
======  =========  ===================  ==============  =================================

Shift mode leaves ``scan_en`` free: it is timed as data, 2,000 ps after the mean clock arrival at most and 0 at
least, against each clock, so its setup and hold to every SE pin are checked at 10 ns, and the functional paths
at 10 ns with it. The clocks stay asynchronous in shift mode, so the delay against one clock also reaches the
other domain's SE pins as a crossing, bounded to one core period; those legs miss (integration notes, section
6). Uncertainty is 35 ps for setup and 8 ps for hold in both modes, with 5% OCV on cells and nets. The macros
have only a typical view, so they take 10% instead.

5.2 Resets
~~~~~~~~~~

Each domain has its own reset, asynchronous at the pin and synchronized by two flops. It is used as a synchronous
reset, because ASAP7 scan flops have no asynchronous reset. Each reset pin is also synchronized into the other
domain. Both halves of every crossing are reset when either domain is, so no held transfer is replayed. While the
core is in reset, APB accesses to core registers complete at once with PSLVERR. ``apb_pready`` stays low while
the synchronized APB reset is asserted.

The interface's minimum pulse of three ``apb_clk`` cycles (30 ns) on either pin is what guarantees this at any
phase. Take a pulse on ``rst_n`` or ``apb_rst_n`` alone that falls at time f and rises at f + 30 ns. In ``clk`` the
pin's synchronizer asserts its output within two edges, about f + 2.4 ns, so the core half (request synchronizer and
acknowledge toggle) is held clear from then on. In ``apb_clk`` the first edge that samples the pin low comes no
later than f + 10 ns, the synchronizer output follows one edge later, and the APB half (request toggle and
acknowledge synchronizer) is cleared at the next edge, no later than f + 30 ns. On release, the ``clk`` synchronizer
first samples the pin high after f + 30 ns and drops its output one edge later, so the core half samples the request
toggle again no earlier than f + 30 ns + 2 x 1.176 ns. At that time the toggle is already clear, and it stays clear
until the APB half is released at f + 40 to 50 ns, after which the acknowledge synchronizer samples a clear toggle.
Both halves are therefore cleared before either is released, with a margin of two ``clk`` cycles. A pulse shorter
than about 27.6 ns can release the core half while an old request toggle is still set, and that request is then
performed a second time.

5.3 Crossings
~~~~~~~~~~~~~

An APB access to a core register crosses by a toggle handshake. The APB side holds address, data and direction
stable, then toggles a request. The request passes two synchronizer flops into ``clk``. The core side sees the
toggle, performs the access, holds the read data stable and toggles an acknowledge, which passes two synchronizer
flops back to ``apb_clk``. The access then completes. The synchronized core reset ends a waiting access with
PSLVERR. A write to ``RELEASE`` holds the acknowledge until the release engine is idle again (section 4.3). A new
release starts only when the engine is idle, because an APB reset can end the access while the engine still runs.

5.4 Scan
~~~~~~~~

Scan is mux-D, with eight chains on ``clk`` and one on ``apb_clk``, stitched first by placement and again by
clock leaf after the tree. Clock gates are ``ICGx1`` cells whose SE pin is ``scan_en``. No chain ends on a
synchronizer's first stage.

Synthesis maps every flop to a ``DFFHQN`` cell, which the floorplan stage swaps for the ``SDFH`` cell of the same
drive with SE on ``scan_en``.
After placement the flops of each clock are cut west to east into strips of equal count, one for each chain,
and each strip is ordered by nearest neighbour from its ``scan_in`` pin. Each SI takes the QN of the flop before
it, so a chain inverts its data once for every flop. ``scan_in`` and ``scan_out`` each pass through a port buffer,
which replaces the tie cell that drives ``scan_out`` in the RTL. A synchronizer's first stage that would end a
chain changes places with the flop before it.

After the clock tree is built, the chains are stitched again (``scan_order::by_leaf`` in ``flow/scan_order.tcl``).
Each clock's flops are cut west to east into strips by the centroid of their clock leaf, so that a strip takes
whole leaves except at its edges, and each chain runs leaf by leaf from its scan input, by nearest neighbour
inside a leaf. Neighbouring flops on one leaf share their clock arrival, so the shift paths need few hold buffers:
between runs scan-1a and scan-1b tree-stage hold buffers fell from 6,462 to 2,649, for about three times the chain
wire (runs/scan_order_1.rst). The chain lengths of the final database are in the tree stage's report
``4_2_scan_chains.txt``, which the scan shift test reads.

The ``scan_en`` distribution is a designed tree built by the scan stage: SE pins are grouped by region into leaves
of at most 24 loads, then regions, trunks, spine and root, each buffer at the load nearest the centroid of its
loads. After the tree, each clock gate's SE pin is moved to its nearest leaf (``scan_order::gate_enables``).

6 Unit interfaces
-----------------

The signals between the units are listed below. A claim is a flip-flop output of the lookup.

=======================  ===================  ==========  ===============================================
Signal                   From                 Width       Meaning
=======================  ===================  ==========  ===============================================
``tag_claim``            lookup               1           R1 holds a header: tag banks read this cycle
``tag_set``              lookup               6           Set to read
``way_valid``            line manager         4           Valid bits of ``tag_set``, with the tag read
``line_claim``           lookup               1           R3 holds a header: line banks read this cycle
``line_index``           lookup               8           Line to read; also selects the masks below
``live_mask``            line manager         SLOTS       Live slots of ``line_index``
``held_mask``            line manager         SLOTS       Held slots of ``line_index``
``landing_claim``        lookup               1           R4 holds a header: landing banks read
``landing_line``         lookup               8           Line to read in every landing bank
``count_claim``          address              1           R6 holds a header: count write port claimed
``count_write``          address              SLOTS       Write enable per count bank
``count_line``           address              8           Line of the count write
``count_value``          address              32          New count
``retire_valid``         address              1           The read completed at this edge
``retire_line``          address              8           Its line
``retire_slot``          address              3           Its slot
``release_start``        registers            1           A release starts at this edge
``release_qpn``          registers            24          QPN of the release
``release_busy``         line manager         1           A release or its hold is in progress
``release_found``        line manager         1           The last release found its queue pair
``release_count``        line manager         4           Slots freed by the last release
``events``               lookup, address,     8           One-cycle pulses for the counters
                         line manager
``post_enable``          registers            1           ``CONTROL.enable`` in the core domain
=======================  ===================  ==========  ===============================================

Read data of every macro goes straight from the wrapper to the lookup and, for tags and line words, to the
allocator and line manager. The count read port belongs to the lookup alone.

The line manager drives every other macro input through its arbitration. Its memory outputs are listed below.
Address and write data are shared by the banks of one kind, and each bank has its own enables.

==========================  ==============  ==========================================================
Signal                      Width           Drives
==========================  ==============  ==========================================================
``tag_chip_enable``         4               Tag bank ``ce``, one per way
``tag_write_enable``        4               Tag bank ``we``
``tag_address``             6               Tag bank address
``tag_write_data``          28              Tag bank write data
``line_chip_enable``        4               Line bank ``ce``, one per word
``line_write_enable``       4               Line bank ``we``
``line_address``            8               Line bank address
``line_write_data``         512             Line bank write data, word ``w`` in bits ``128*w+127:128*w``
``landing_chip_enable``     SLOTS           Landing bank ``ce``, one per slot
``landing_write_enable``    SLOTS           Landing bank ``we``
``landing_address``         8               Landing bank address
``landing_write_data``      128             Landing bank write data
``count_write_enable``      SLOTS           Count bank write enable, one per slot
``count_write_address``     7               Count bank write address, line bits 7:1
``count_write_data``        64              Count bank write data, the count in both halves
``count_write_mask``        64              Count bank write mask, the half that line bit 0 selects
==========================  ==============  ==========================================================

7 Floorplan and power
---------------------

7.1 Outline
~~~~~~~~~~~

The macros take 19,452 um2 at ``SLOTS = 8``: twelve 256x128 macros of 16.72 x 84.0 um, eight count banks of
8.36 x 33.6 um and four tag banks of 14.63 x 6.0 um. The floorplan script sizes the core from the synthesized
netlist after the scan swap, so that cells and macros fill 52% of it, at a width of twice its height, on the
row and track grid. The synthesis of the frozen RTL (run signoff-1, commit ``23d70bd``) gives the outline in the
table below, which is the outline that can join the limits.

====================================  ======================
Item                                  Value
====================================  ======================
Standard-cell area after scan swap    3,599 um2
Macro area                            19,452 um2
Core                                  298.08 x 149.04 um
Die                                   302.40 x 153.36 um
Utilization at floorplan              51.9%
====================================  ======================

The core height is rounded up to the macro grid, so utilization lands just under 52%. The planned estimate of
6,500 um2 of cells was near twice the synthesized figure, so the core is smaller than the first estimate of
316 x 158 um. The tree, the hold buffers and repair bring the cells to 4,783 um2 and utilization to 55% with taps
at global routing.

7.2 Placement
~~~~~~~~~~~~~

The twelve 256x128 macros form one row across the middle height, in six mirrored pairs whose pins face a shared
channel of about 10 um. The range pairs lie west and the landing pairs east, so the lookup flows from west to
east. The four tag banks, the input registers and the tag compare sit in the west zone next to the header pins.
The descriptor logic and the 64-bit adder sit in the east zone next to the descriptor pins. The eight count
banks form a strip flush with the north edge above the eastern landing pairs, with the byte-count loop beside
them. The allocator and the registers fill the rest of the north band under their pins. The plan puts the line
manager in the south band under the context pins. The placer draws its flop arrays to the north-west instead,
towards the allocator and the tag compare that read them, and no fence holds them south.

Headers enter west, descriptors leave east, read posts and APB sit north, and the context link sits south.
Macros obstruct M1 to M4 only, so long buses cross them on M5 to M7.

7.3 Power grid
~~~~~~~~~~~~~~

Signals use M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 for power only,
with the supply pins on M9. Macro power pins on M4 are strapped from M5. Static IR drop must stay within 2% of
the supply per rail, with 3.5 mW per 256x128, 2 mW per 128x64 and 0.8 mW per 64x28 added. The grid is sized at
the slow corner, where 2% of 0.63 V is 12.6 mV per rail, and it cannot change after sign-off.

The densities that set the pitches are given below. Logic is taken at 2 uW/um2 at most.

=========================  ==================
Load                       Density
=========================  ==================
Tag banks                  9.1 uW/um2
Count strip                7.1 uW/um2
256x128 row                2.5 uW/um2
=========================  ==================

A strap of width w at pitch P, fed at the pitch L of the layer above, carries ``j = p * P / V`` per unit length
and drops ``j * (Rs / w) * L^2 / 8``. With sheet resistances of 1.27, 0.83, 0.46, 0.38 and 0.40 ohm/sq on M1, M2,
M5, M6 and M7 and 0.4 ohm/sq on M8 and M9, the grid below drops 4.2 mV over the count strip (M7 1.6, M6 0.8, M8
0.4, M5 0.3, V4 0.4 and the other vias 0.5 mV). With M7 at 25.9 um the same strip would drop about 8 mV.

=========  ==========  ==========  =====================================================
Layer      Width       Pitch       Note
=========  ==========  ==========  =====================================================
M1, M2     0.018 um    0.54 um     Rails on every row
M5         0.12 um     5.4 um      Crosses every macro and drops onto its M4 pins
M6         0.288 um    2.7 um      Half the M5 pitch, for crowding at macro supply pins
M7         0.544 um    12.96 um    Below 25 um over the count strip, V6 cut pitch 0.078
M8, M9     1.6 um      10.8 um     Power only, VDD and VSS interleaved, pins on M9
=========  ==========  ==========  =====================================================

The closed-form model misses current crowding at the macros' M4 supply pins. OpenROAD's static solver on the
placed design (SS, the specified macro powers, 0.2 input activity) read 15.5 mV (2.5%) at the tag banks with M6 at
5.4 um, and 10.6 mV (1.7%) with M6 at 2.7 um. The count banks then read 8.2 mV, the 256x128 row 2.2 mV and the
logic 6.2 mV. These are estimates of the flow, and the sign-off IR check stands over them.

7.4 Clock tree
~~~~~~~~~~~~~~

The tree of each clock is built by OpenROAD's builder from the placed design and then shaped by the flow
(``flow/cts.tcl``, settings in ``flow/orc_cache/cts.tcl``). Its parts are listed in the table below.

==========================  =============================================================================
Part                        Choice
==========================  =============================================================================
Buffers                     ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT, root ``BUFx16f``
Wire estimate               M5 resistance and capacitance, where the platform's default takes a much
                            higher resistance
Clock gates                 A gate of more than 48 registers is split by location into clones, since a
                            wide gated branch gets up to 150 ps of skew from the builder
Balance                     Leaf drivers that arrive early against the 75th percentile of their clock's
                            register arrival at SS get ``BUFx2`` delay buffers at their input, up to 4 passes
Macro clocks                Taken off the builder's macro tree and hung on the ungated register tree by one
                            ``BUFx12f`` for each cluster of pins within 25 um, padded to a target
Trunk rule                  Nets that drive only buffers and gates take double spacing on M4 to M7 at the
                            default width
==========================  =============================================================================

Each macro input needs 55 ps of hold at FF, and a flop next to it launches 29 ps after its clock, so the range
and landing banks are clocked 40 ps ahead of the mean arrival of the registers that drive them at FF (29 ps plus
11 ps of local skew). Their read stages gain the same time. The tag banks hold with 45 ps to spare and take no
offset. The count banks are clocked no earlier than the latest register that drives them at SS, because the
byte-count loop ends at their write data and must keep its 118 ps. Inputs that then miss hold get buffers.

Port budgets count from the mean register arrival, so the constraints are read again once the tree is built,
and then timing is repaired at both corners. ``scan_en`` is left free in the flow, so that shift paths and its
own tree get hold repair, against its functional-mode delays on ``clk``. Its setup is not repaired at 850 MHz:
sign-off times its setup and hold in shift mode at 10 ns, against each clock.

7.5 Routing
~~~~~~~~~~~

Signals and clocks are routed on M2 to M7. The global router holds back 50% of the M2 tracks, 30% on M3, 25%
on M4 and 20% above, since M2 carries the cells' pin access. Timing is repaired again on the global route's
parasitics, and fill and decap cells of each cell's own Vt are placed before detailed routing, so that the router
sees every cell. The technology LEF has no antenna rules, so the antenna check of each routing stage reads zero
by construction and a violation would mean a changed kit.

8 Timing
--------

The clock is 1,176 ps. A stage that starts at an SRAM read has about 252 ps of macro delay with its 10%
typical-view derate and 5% OCV, and an SRAM input has 55 ps of setup. The stages with the range comparators, the
64-bit add and the byte-count loop keep at least 10% of the period (118 ps) as setup slack at the frozen sign-off,
because the late kit update slows them. SLVT cells stay at or below 32% of cells.

The macros are clocked ahead of the flops, because each macro input needs 55 ps of hold at FF against a flop
clock-to-output of 32 to 40 ps, and the read stages gain that time.

8.1 Stage budgets
~~~~~~~~~~~~~~~~~

A stage that starts at a macro output has 1,176 - 35 - 252 = 889 ps for logic, wire and the next setup, and one
that ends at a macro input has 1,176 - 35 - 55 = 1,086 ps less the launching flop's clock-to-output. The three
stages named above must end with at least 118 ps of that left at sign-off, and the flow reports each stage's
worst path after placement (run record of the placement runs).

8.2 Size
~~~~~~~~

The requirements estimate about 50,000 placed cells, with ``SLOTS`` the main lever. At ``SLOTS = 8``, the
largest allowed, the frozen RTL gives 22,634 synthesized cells (20,800 without buffers and ties) with 5,300 flip-flops, 23,372 placed cells without
taps, and 32,930 after the tree, hold buffers and repair at global routing (run signoff-1). The block is
therefore well under the estimate with ``SLOTS`` at its maximum, and the planned size is corrected to about
33,000 placed cells. ``SLOTS`` stays at 8. No logic is added to reach a size.
The six-slot derivative ``orc_cache_s6`` of section 11 builds the same RTL at ``SLOTS = 6``.

9 Late kit update
-----------------

After sign-off the kit update bans every XOR, XNOR and majority cell in all three Vt flavors and the ``INVxp33``
and ``INVxp67`` inverters, and raises M1 to M7 wire capacitance by 12% in placement RC and extraction. A script
applies it to a copy of the installed platform under ``build/``. An ECO script on the frozen routed database
replaces each banned instance with permitted cells, repairs timing at the new capacitance and reroutes, with
outline, macros, pins and power grid unchanged.

9.1 Banned cells
~~~~~~~~~~~~~~~~

A cell is banned when the Liberty function of one of its outputs is, over the inputs that it depends on, the XOR
or XNOR of two or three inputs, or the majority or inverted majority of three. Every cell of the five Liberty
groups that the flow loads (AO, INVBUF, OA, SIMPLE and SEQ) is classified in the R, L and SL flavors at SS, TT and
FF, and each corner gives the same set. ``INVxp33`` and ``INVxp67`` are banned by name, since their function is a
plain inverter. The banned cells are listed below by family, with their count in each flavor.

==========  ====================================  ==========================================  ===  ===  ===
Family      Cells                                 Output functions                            R    L    SL
==========  ====================================  ==========================================  ===  ===  ===
XOR         ``XOR2xp5``, ``XOR2x1``, ``XOR2x2``   Y = A ^ B                                   3    3    3
XNOR        ``XNOR2xp5``, ``XNOR2x1``,            Y = !(A ^ B)                                3    3    3
            ``XNOR2x2``
Majority    ``MAJIxp5``, ``MAJx2``, ``MAJx3``     Y = AB + AC + BC, inverted in ``MAJIxp5``   3    3    3
Full adder  ``FAx1``                              CON = !(AB + A CI + B CI),                  1    1    1
                                                  SN = !(A ^ B ^ CI)
Half adder  ``HAxp5``                             CON = !(AB), SN = !(A ^ B)                  1    1    1
Inverter    ``INVxp33``, ``INVxp67``              Y = !A                                      2    2    2
Total                                                                                         13   13   13
==========  ====================================  ==========================================  ===  ===  ===

The 39 cells are banned in every flavor, each name ending in ``_ASAP7_75t_R``, ``_L`` or ``_SL``. The full and
half adders are banned with the gates, although their names name no XOR or majority, because their outputs are
exactly those functions. The full adder's carry is the inverted majority and its sum the inverted three-input
XOR, and the half adder's sum is an XNOR, so a netlist that kept them would keep the banned functions under
other names. The names agree with the functions: no other cell of the five groups has a banned function, and
every ``XOR2``, ``XNOR2``, ``MAJ``, ``MAJI``, ``FA`` and ``HA`` cell has one.

The flow already leaves out every ``xp`` size, so the frozen database holds only the larger sizes. It contains
1,757 banned instances, all LVT: 766 ``XNOR2x2``, 498 ``XOR2x2``, 492 ``MAJx2`` and one ``XNOR2x1`` (run
signoff-1, counted in run kit-update-1).

9.2 Wire capacitance
~~~~~~~~~~~~~~~~~~~~

The capacitance of wires on M1 to M7 rises by 12%, and every resistance stays. The scaling of the two wire
models is given below.

========================================  ===========  ===========  ==========
Item                                      Placement    Extraction   Resistance
========================================  ===========  ===========  ==========
M1 to M7, layer capacitance               x 1.12       x 1.12       unchanged
Mean signal and clock wire                x 1.12       none         unchanged
M8 and M9                                 none         x 1.00       unchanged
Vias V1 to V8                             none         none         unchanged
========================================  ===========  ===========  ==========

The mean signal and clock wire capacitance of placement RC is scaled too, because it stands for wires on M1 to
M7. In the extraction rules every capacitance belongs to the table of one wire layer, which gives that wire's
coupling to its neighbours on the same layer and its fringe capacitance to the layers named above and below
it. Both capacitance columns of every table of M1 to M7 are multiplied by 1.12, whatever the other layer, and
the tables of M8 and M9 are kept, as are the distance and resistance columns and the resistance tables. A
capacitance between M7 and M8 is therefore raised as seen from an M7 wire (tables such as ``Metal 7 UNDER 8``)
and kept as seen from an M8 wire (``Metal 8 OVER 7``). M8 and M9 carry only the supplies, which are not
extracted, so only the first reaches timing.

9.3 Updated views
~~~~~~~~~~~~~~~~~

``make kit-update`` writes the update from the installed kit to ``build/kit_update/``, and only the files that
change. It runs again only when the script or a kit file that it reads changes. The files are listed below.

============================  ================================================================================
File                          Contents
============================  ================================================================================
``lib/``                      SIMPLE and INVBUF Liberty of each flavor at SS, TT and FF, without the banned
                              cells, 18 files
``removed/``                  The same 18 files holding only the banned cells, each library renamed with
                              ``_removed``
``libs.txt``                  For each corner, flavor and group, the file to load, updated or installed
``setRC.tcl``                 Placement RC
``rcx_patterns.rules``        Extraction rules
``banned.txt``                The 39 banned cells, one a line
============================  ================================================================================

The AO, OA and SEQ groups hold no banned cell and are loaded as installed. ECO sessions take the updated
Liberty, wire RC and extraction rules in place of the installed ones by sourcing ``eco/kit_update.tcl`` after
the flow's setup. The files of banned cells serve only to read the frozen netlist, which still holds them. The
ECO's sign-off configuration loads the updated files at every corner, and the banned cells alone at TT, where
cell functions are read for the equivalence check against the frozen synthesized netlist.

``make check-kit`` compares the generated files with the installed kit. Every cell that is not banned must be
unchanged, the capacitance ratio must be 1.12 on M1 to M7 and 1.00 elsewhere, and the ECO's sign-off corners
must load the listed files. ``make check-eco`` holds the ECO database to the frozen one. It must contain no
banned instance, every macro must keep its place and orientation, and the VDD and VSS special wiring must be
unchanged.

10 Functional ECO of release 1.1
--------------------------------

Release 1.1 changes one rule of the lookup (interface document, section 3.3): a header gets ``duplicate`` only
from a held read of its own queue pair. In release 1.0 the hold list and the release hold are kept by line
alone, so once a line is refilled for another queue pair, a header of that queue pair whose PSN falls in a held
range of the evicted one can read ``duplicate``. The fix is made as an ECO on the kit update's routed database
(``build/orc_cache_eco/6_final.odb``), which the chip takes. The frozen RTL, bench and scripts are not changed.
The RTL, bench and model patches and the ECO stages are in ``eco/eco2/``, and make applies the patches to a copy
under ``build/orc_cache_eco2/src/``.

10.1 Logic
~~~~~~~~~~

A refill writes the line's context word at one edge (W), and from that edge on a header reaches the line only
with the new queue pair's QPN, because the lookup re-checks the QPN against that word at t+4 in the cycle after
it reads the line and the masks. At W each hold-list entry and the release hold that name the refilled line are
marked stale. A stale entry still holds its slot from allocation, so the allocator's held mask and the lookup's
live mask are unchanged, but it is left out of a new held mask that the lookup captures in R4 for its duplicate
test. The registers are listed in the table below.

==========================================  =====  =========  ================================================
Register                                    Bits   Change     Next state
==========================================  =====  =========  ================================================
``u_line_manager.hold_stale_flop[7:1]``     7      added      Stale mark of each hold-list stage beyond the
                                                              first, shifted with the list and set at W when
                                                              the entry names the refilled line
``u_line_manager.release_stale``            1      added      Set at W when the release names the refilled
                                                              line, cleared at the release's mask step
``u_lookup.r4_held[7:0]``                   8      changed    Held slots of the looked-up line from entries
                                                              that are not stale, in place of every held slot
==========================================  =====  =========  ================================================

The fault needs a line that is chosen as victim while a retire of its queue pair is still to come, which only a
release gives. The release clears the live bits, the line manager can choose the line two cycles later, and a
completing header already past its mask read still retires its slot up to three edges after the clear (the
completion hold list), or a read that retired at the release's tag read stays in the release mask (the release
hold). With a context store that answers with no wait, W comes six cycles after the choice, inside either hold,
and a header of the new queue pair two cycles after the refill beat reads the stale held slot. The last retire of
the evicted line therefore comes at least five edges before W, so an entry of that line is in stage 4 or later at
W and the first stage needs no mark. Stages 1 to 4 are marked all the same. Their marks cannot change an outcome,
and the table of tests in the design review lists them.

10.2 Size and timing
~~~~~~~~~~~~~~~~~~~~

The cone of each changed register is copied from the resynthesized netlist up to register outputs
(``eco/eco2/cones.py``). The new held mask repeats the hold list's line compares, which the database keeps for
the live and allocation masks, so the copy holds about 700 cells: 687 logic cells and 8 flops in the synthesis of
the patched copy, 72 of the logic cells buffers. A register output that the cones read more than once gets one
buffer of its own for them (98 buffers), so that each kept path from that register sees one more pin. Few cells
die, because the old held mask still drives the allocator and the live mask. The estimates are given in the table
below and stand as goals in the ECO's sign-off configuration.

=====================  ==========  =========================================================================
Figure                 Estimate    Basis
=====================  ==========  =========================================================================
Cells added            1,000       The cone, the leaf buffers and the new flops, with room for repair buffers
Cells removed          100         Dead gates of the old R4 input, and cells that repair replaces
Cells moved            0           Every cell of the database is locked while the new cells are placed
Nets rerouted          36,000      Every signal net (34,972 before the change), routed again from new global
                                   guides as the kit update was
=====================  ==========  =========================================================================

The changed nets alone are about 1,000: the cone's own nets, the register outputs that it reads, the R4 inputs,
and the clock, scan enable and scan links of the new flops. A route of those nets among the kept wires did not
close (runs/eco2_1.rst). The new cells sit in the channel between the middle macro row and the count banks,
where the kept wires fill the lower layers' tracks, and the detailed router visits every window of the block in
each iteration whatever it routes, so a route of the changed nets or of every net near them costs as much per
iteration as a full route and converged far more slowly. The ECO therefore takes the kit update's route stage,
which routes every signal net again from new global guides, and its hold stage, which mends hold on the
extracted wires by Vt swaps.

Two stages of its own come around them. Before its repair, the repair stage spreads the new cells by one global
placement with every kept cell locked (density 0.60, four sites of padding each side, one in legalization): the
patch stage had put 323 of them into one 10 um square at 94% cell density, against 80% in the kit update's densest
square, and the full route of the clumped cells had not converged after 21 iterations. Spread, the densest square
holds 82% and the route ended clean in 9 iterations (runs/eco2_2.rst). After the hold stage, a setup stage gives
cells on paths below 10 ps of setup slack on the extracted wires the next faster flavor, with footprint and pins
unchanged, when every path through the cell keeps 20 ps of hold: the route is not timing driven, and in run eco2-2
it took one endpoint of the 64-bit add from +101.9 to -26.0 ps at SS, which three SLVT swaps mended.

The new R4 input is a path of the t+3 stage. It reads R3 (``r3_qpn[5:0]``, ``r3_way``), the hold list
(``hold_valid``, ``hold_line``, ``hold_slot``), the release engine (``release_state``, ``release_mask``,
``release_qpn[5:0]``, ``release_way``) and the new stale flops, all flop outputs, through an 8-bit line compare and
a slot decode for each of nine entries. The stale marks are one cycle from the hold list, the release engine,
``way``, the post's set, the refill state and ``r3_valid`` (through the refill's word grant). Neither path is near
the stages that bind (the range compare, the landing select and the 64-bit add). No clock gate is added or
changed. The R4 flops keep their gated clock. Each new flop takes the ungated ``clk`` from the leaf of its scan
predecessor (section 10.3).

10.3 Scan
~~~~~~~~~

The new flops are ``SDFH`` cells like every other flop. Each is stitched into the chain of its nearest flop of the
same module on the same RTL clock (``clk``, so chains 0 to 7 only), between that flop and its successor. It takes
that flop's clock leaf and ``scan_en`` leaf, so the new shift path starts on the leaf of its predecessor as the
chains of section 5.4 do. No chain ends on a new flop. The ECO's final stage traces the chains from their scan
inputs and writes their lengths, which the ECO's scan shift test reads.

10.4 Checks
~~~~~~~~~~~

The ECO's sign-off configuration proves the database against the synthesized netlist of the patched copy, not
the frozen one. That check is also the one that catches a resynthesis that renames registers or recodes a state
machine under the copied logic. The patched bench runs on the patched RTL, and its release 1.1 test must fail on
the frozen RTL.

10.5 Outcomes by database
~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen block and the kit update (release 1.0) can give ``duplicate`` to a header of a newly refilled queue
pair inside a held range of the evicted one. The release 1.1 database gives ``miss``. Every other outcome is the
same in all three.

11 Six-slot derivative
----------------------

``orc_cache_s6`` is the release 1.1 block built at ``SLOTS = 6``. Its ports, pipeline and latency are those of
the frozen block, and it has six landing banks and six count banks in place of eight, 20 macros in all. Unlike
the frozen block and its ECOs, it is laid out on the kit update's views (section 9.3) from synthesis on, and it has
an outline, a floorplan, a clock tree and spare cells of its own. Run s6-1 reached the clock tree, and the
figures below are from it. Its timing figures rest on the macros' typical-only views and are estimates.

11.1 Sources
~~~~~~~~~~~~

Make builds the derivative from a patched copy of the frozen RTL, bench and models under
``build/orc_cache_s6/src/`` (``s6/s6.mk``). The release 1.1 patches are applied first and give the stale marks
and the held mask of section 10.1. The derivative's own patch (``s6/rtl.patch``) then sets the default of
``SLOTS`` to 6 in the top module. ``SLOTS`` sets the number of landing and count banks, one of each per slot, and
the width of the live and held masks, while the tag and range banks do not depend on it. Slots are numbered 0 to
5, and the slot count in ``STATUS`` bits 11:8 reads 6. The Murphi protocol models take two slots, their own smallest size
where requests collide, so they do not change with the derivative and were not run for it. The macros are listed below.

===============================  ======================  =====
Contents                         Macro                   Count
===============================  ======================  =====
Tags, one bank per way           ``fakeram7_64x28``      4
Line words 0 to 3                ``fakeram_256x128``     4
Landing entries, one per slot    ``fakeram_256x128``     6
Byte counts, one per slot        ``fakeregfile_128x64``  6
===============================  ======================  =====

Each settings file in ``flow/orc_cache_s6/`` except the floorplan sources the frozen block's file of the same stage
and changes only what it names, while the floorplan and the spare cells have scripts of their own. Synthesis,
placement and routing load the updated Liberty, wire RC and extraction rules (``eco/kit_update.tcl``), and the
sign-off configuration ``signoff/orc_cache_s6.toml`` loads the updated views at every corner. Synthesis gives
21,859 cells, 20 of them macros, with 4,683 flip-flops and no banned cell.

11.2 Outline
~~~~~~~~~~~~

The core is sized as in section 7.1. Cells after the scan swap and macros fill 52% of a 2:1 core whose height is
rounded up to the 2.16 um macro grid, and the core margin is 2.16 um. The outline is given in the table below.

====================================  ======================
Item                                  Value
====================================  ======================
Standard-cell area after scan swap    3,234.1 um2
Macro area                            16,081.3 um2
Core at exactly 52%                   272.56 x 136.28 um
Core                                  276.48 x 138.24 um
Die                                   280.80 x 142.56 um
Die area                              40,030.8 um2
Utilization at floorplan              50.5%
====================================  ======================

The height of 136.28 um rounds up to 64 steps of 2.16 um, which brings utilization to 50.5%. The die area lies in
the specification's window of 38,770 to 40,100 um2, 69 um2 below its top. The next step of the grid would give a
die of 285.12 x 144.72 um (41,263 um2), outside the window, so the cells after the scan swap must stay below
3,793 um2, 559 um2 more than now. At placement cells and macros fill 52% of the core, and 54% after the tree.

11.3 Macro placement and bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows section 7.2. Headers enter west and descriptors leave east, so the row of 256x128 macros
runs from the range pairs in the west to the landing pairs in the east, with the tag column west of them. Read
posts and APB sit north and the context link sits south. The count strip is flush with the north edge, and the
row sits just below it, so that the context logic keeps the whole band that is left in the south. The script
puts the row at

``row_y = core_y0 + floor((138.24 - 33.6 - 2.16 - 84.0) / 1.08) x 1.08 = 2.16 + 17 x 1.08 = 20.52 um``

where 33.6 um is the strip, 2.16 um the least gap under it and 1.08 um the row step. The 138.24 um of core height
therefore divide into the bands below, from north to south.

=========================  ==========  =====================  ==============================================
Band                       Height      y                      Contents
=========================  ==========  =====================  ==============================================
Count strip                33.60 um    106.80 to 140.40 um    Six count banks in three pairs
Gap                        2.28 um     104.52 to 106.80 um    Wires from the count pins
Macro row                  84.00 um    20.52 to 104.52 um     Range and landing pairs, tag column
South band                 18.36 um    2.16 to 20.52 um       Context logic under the context pins
=========================  ==========  =====================  ==============================================

The gap is 2.16 um plus the 0.12 um that the row step leaves over. Over the strip's width it carries a hard
placement blockage, which turns soft after global placement as every blockage of the flow does. West of the strip
the north band holds the allocator, the registers and the line manager's arrays (section 11.4). The macros sit at
y = 20.544 um on the M4 track grid.

The width is shared out from west to east. Each pair is two 16.72 um macros on either side of a 10 um pin
channel, 43.44 um in all, the west member mirrored so that both face the channel, and each channel is capped at
50% cell density. The core width less the 14.63 um tag column and five pairs leaves 44.65 um, of which the west
zone takes 45%, the compare gap 25% and the east zone the other 30%. The zones are listed below, and the placed
widths differ because each macro's x is rounded up to the 0.432 um grid of sites and M5 tracks.

================  ======================  ====================  ==============================================
Zone              Width from the shares   Placed x              Contents
================  ======================  ====================  ==============================================
West zone         20.09 + 14.63 um        2.16 to 37.15 um      Header pins, tag banks at x 9.50 to 24.13 um,
                                                                input registers and tag compare
Range pairs       2 x 43.44 um            37.15 to 124.29 um    Line words 0 to 3
Compare gap       11.16 um                124.29 to 135.65 um   Range compare
Landing pairs     3 x 43.44 um            135.65 to 266.42 um   Landing banks 0 to 5
East zone         13.40 um                266.42 to 278.64 um   64-bit add, descriptor logic and pins
================  ======================  ====================  ==============================================

The four tag banks are stacked 2.16 um apart near the row's middle height, at x 6.048 and y 48.384 um (section 11.5). The strip is
three pairs of 8.36 um banks around 10 um channels, 80.16 um wide, centred over the landing pairs. Its box spans x
160.85 to 241.01 um and the banks are placed at x 161.14 to 242.50 um, inside the landing pairs' 135.65 to 266.42
um, with the byte-count loop beside them. The count banks of a pair face their own channel. Header and descriptor
pins span the row's height on the west and east edges, APB pins take x 2.16 to 49.85 um of the north edge and the
read posts x 49.85 to 151.14 um, both west of the strip. On the south edge the context inputs take x 0.78 to
147.66 um and the context outputs x 129.80 to 154.57 um (run s6-5). The context registers therefore sit in the
south band and the compare gap, and the range comparators and R5 sit south and west of them, with the landing
select crossing the row to R6 in the east. Both stages hold their budgets (section 11.9).

11.4 Line manager
~~~~~~~~~~~~~~~~~

The line manager holds 2,648 flops in arrays whose read and write logic ties them closely. The placer therefore
draws them to the north-west and packs them at its target density, five times the density of the rest of the
frozen block, and the detailed router spends most of its time in that corner (run records Route time 2 and Route
time 3). At the frozen target of 0.62 the densest 10 um square of run s6-1 held 0.60 of its free area in cells,
against 0.12 on average.

The derivative's cells need only 0.26 of the free area (GPL-1004), so global placement works to a target of 0.45
in place of 0.62. The line manager keeps its place in the north band west of the count strip, beside the posts
and APB that it serves, and its arrays stay compact under their clock gates at that density. In run s6-2 the
densest square after global placement held 0.45. Three designs that gave the arrays a place of their own failed
in run s6-1, as listed below.

==========================================  ===================================================================
Design                                      Outcome in run s6-1
==========================================  ===================================================================
Padding on the flop arrays                  Global placement ignores it (densest square 0.59 with and without),
                                            and the legalizer moved no cell more for it
Exclusive fence for ``u_line_manager``      Global placement diverged (GPL-0305), overflow stuck at 101%
Density cap of 35% over a box sized for     The clump moved west of the box at 0.60
the flops alone
Density cap of 35% over the whole north     Densest square 0.48 after placement, but each gated set spread
band west of the strip, target 0.45         over up to 140 um, and the global route's parasitics added 206 ps
                                            of clock latency to one gated branch at FF (1,416 hold misses,
                                            worst -196 ps)
==========================================  ===================================================================

11.5 Power grid
~~~~~~~~~~~~~~~

The grid is the frozen block's, with the pitches and widths of section 7.3, and ``flow/orc_cache_s6/pdn.tcl``
only sources the frozen file. Each load keeps its density, 9.1 uW/um2 at the tag banks, 7.1 uW/um2 in the count
strip and 2.5 uW/um2 in the row. The macros draw 50.2 mW in place of 61.2 mW, because two landing banks and two
count banks go, and the strip carries 12 mW over 80.16 um in place of 16 mW over 106.88 um. The closed-form drop
over the strip is set by its density and the strap pitches and stays at 4.2 mV. The frozen block's solver figures
(10.6 mV at the tag banks, 8.2 mV at the count banks, 2.2 mV in the row and 6.2 mV in the logic) are therefore
taken as estimates for the derivative, whose worst drop is then 1.7% against 2% (12.6 mV). They hold only where
each bank meets as many straps as in the frozen block. The tag banks draw the most current per area, and a tag
column placed by the zone shares alone sat at x 9.50 and y 47.28 um, where each bank met two VDD straps on M5 and
on M6 against three in the frozen block. The column therefore keeps the frozen block's place against the straps,
which repeat every 10.8 um, at x 6.048 and y 48.384 um. No solver run has been made on the derivative, and the
sign-off IR check stands over these estimates.

11.6 Clock tree
~~~~~~~~~~~~~~~

The tree takes the frozen settings of section 7.4 with two changes. In functional mode each chain's last flop
drives ``scan_out``, so sign-off counts it among the port registers. The frozen block's port-register pass leaves
out every scan port, and its last flop on ``scan_out[6]`` keeps only 4.1 ps of the port-skew window. The
derivative's pass leaves out only ``clk``, ``apb_clk``, ``scan_en`` and ``scan_in``, so the registers behind
``scan_out`` are balanced with the others.

The count banks are clocked with the mean of the registers that drive them at FF, as the tag banks are. Clocked
no earlier than the latest of them at SS, as in the frozen block, they drew the hold repair of their write data
onto the byte-count loop, whose worst path carried nine hold buffers at the global route of run s6-3.

The chains are stitched again by clock leaf after the pass (section 5.4), so other flops end them. In run s6-1 the
flop that then ended chain 2 (``u_line_manager.set_state[62].set_live[22]``) arrived 85.8 ps before the port
registers' mean at SS, outside the window of 58.8 ps. The derivative therefore runs the pass a second time after
the reorder, on the chains' new ends. The frozen block sets neither, and its tree stage gives the same database
byte for byte.

11.7 Scan
~~~~~~~~~

Scan is as in section 5.4. After the tree of run s6-1 there are eight chains on ``clk`` of 575 or 576 flops and one
on ``apb_clk`` of 104, 4,707 flops in all. The spare flops are scan flops and are stitched into the ``clk`` chains
like any other.

11.8 Spare cells
~~~~~~~~~~~~~~~~

The derivative carries spare cells for metal-only fixes, which ``flow/orc_cache_s6/spares.tcl`` places once
global placement has spread the logic. There are 24 clusters, one at each point of a grid of 8 columns and 3 rows
over the core, each moved to the nearest point that lies at least 2 um off a macro, outside the macro pin channels
and 3 um inside every core edge, for the whole width of the cluster. A cluster contains the cells below, all
LVT.

==================================================  ======  ==========================================
Cells                                               Count   Connection
==================================================  ======  ==========================================
``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,      8       Inputs tied low, ``dont_touch``
``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``
``SDFHx1``                                          1       D tied low, on ``clk`` and ``scan_en``
``TIELOx1``                                         1       Drives the cluster's low net
==================================================  ======  ==========================================

The gates are ``dont_touch`` so that no repair removes them. The flop is left free, because the tree builder
stops on a ``dont_touch`` sink, and after the tree each spare flop hangs on a leaf buffer. The scan stitch keeps
spare flops off the chain ends, as it keeps synchronizer first stages, because a spare at the end would hold its
``scan_out`` at 0 in functional mode. The script places 240
cells, and the placement's tie repair gives each spare flop a tie of its own, so 264 cells are spare at
placement, 1.1% of the 23,254 placed cells of run s6-1.

11.9 Stage budgets on the kit update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit update's slower cells and wires are already in the derivative's figures, so its budget for each stage is
positive setup slack at SS at sign-off. The flow keeps the plan's guard of section 8 all the same. Placement
repairs to 120 ps above zero, and the tree, global route and route repair add 120 ps to the setup uncertainty at
the clock pins that end the range compare, the 64-bit add and the byte-count loop. The worst path of each stage
at SS in run s6-5, the run that was signed off, is given below in ps. The final column is on extracted wires.

=========================  ==============================  ===========  ======  ============  =======
Stage                      Budget                          Placement    Tree    Global route  Final
=========================  ==============================  ===========  ======  ============  =======
t+4 R5 range compare       Positive, repaired with guard   139.3        120.4   122.3         167.2
t+5 R6 landing select      Positive                        375.2        303.8   242.5         256.6
t+6 R7 64-bit add          Positive, repaired with guard   168.4        120.8   132.6         186.2
t+6 byte-count loop        Positive, repaired with guard   127.5        6.1     123.7         155.6
=========================  ==============================  ===========  ======  ============  =======

After the tree the byte-count loop keeps only 6.1 ps, because the hold repair of the count banks' write data puts
``BUFx2`` buffers on nets that the loop shares, one of them driving a write-data bit of every bank. The global
route's guarded repair takes it back to 123.7 ps. Sign-off gave +49.6 ps of setup at SS and +5.0 ps of hold at FF.

12 Metal-only ECO of release 1.3
--------------------------------

Release 1.3 gives the six-slot derivative ``STATUS`` bit 2, ``fault`` (interface document, section 6). The fix is
made on the derivative's signed-off database (``build/orc_cache_s6/6_final.odb``) as if its base layers were
already made. Every cell keeps its master and its place, so no cell is added, removed, moved, resized or given
another Vt, and the change is made only by wiring spare cells of section 11.8 on M2 to M7. M8 and M9 keep the
grid's straps as they are. The level is ``orc_cache_s6_eco``. Its RTL and bench patches and its stages are in
``eco/s6_eco/``, and make applies the patches to a copy of the derivative's patched sources under
``build/orc_cache_s6_eco/src/``. The eight-slot block and the derivative's own sources, flow and database do not
change.

12.1 Logic
~~~~~~~~~~

The register is set by the events that increment ``ERRORS`` and ``OVERRUNS`` and cleared by ``counter_zero``
(core reset or ``CONTROL.clear``), which zeroes the counters in the same cycle. Clear wins over an event in the
same cycle, as it does for the counters. The spare flop is an ``SDFHx1`` with no reset pin and no clock gate, so
the register is written in the RTL with the core reset acting synchronously and with the ungated ``clk``, and the
patched RTL's synthesis maps it to one flop that the ECO's flop matches register for register.

=================================  =====  ========  =====================================================
Register                           Bits   Change    Next state
=================================  =====  ========  =====================================================
``u_apb_regs.fault``               1      added     ``(fault | events[3] | events[4]) & ~counter_zero``
``u_apb_regs.read_hold[2]``        1      changed   ``STATUS`` reads ``fault`` where it read 0
=================================  =====  ========  =====================================================

The synthesized register stores ``fault`` and its ``QN`` gives ``~fault``. The spare flop is wired the same way,
so that equivalence holds without an inversion. Before the first core reset the register is unknown, and the
core reset, which lasts at least two ``clk`` edges (interface document, section 7), loads 0 through the
synchronous clear. A ``STATUS`` read completes only outside a core reset, so no read sees the unknown value.

12.2 Cone
~~~~~~~~~

The database already holds every input of the cone. The enables of the ``ERRORS`` and ``OVERRUNS`` clock gates
(``u_apb_regs.event_counter[3].u_gate.enable`` and ``[4]``) are each ``event | counter_zero``, and the gate
that drives both takes the counters' shared ``~counter_zero`` on its ``B`` pin. Since
``(fault | e3 | cz | e4 | cz) & ~cz`` equals ``(fault | e3 | e4) & ~cz``, the cone reads the two enables and
``~counter_zero`` and needs no tap on the descriptor registers. ``STATUS`` is selected when the request index is
``{3, 1, 0} = 001``, and the request index registers' ``QN`` give the inverted bits. The old read value of bit 2 is
0 whenever ``STATUS`` is selected, so the new value is the old one OR (select AND ``fault``). The table below gives
the seven gates, all taken from one spare cluster.

===========  ========================================  ==============  ==============================
Gate         Inputs                                    Output          Function
===========  ========================================  ==============  ==============================
``NOR2x1``   both counter enables                      ``any_event``   ``~(enable3 | enable4)``
``AOI22x1``  flop ``QN``, ``any_event``, tie, tie      ``held``        ``fault | e3 | e4 | cz``
``AND2x2``   ``~counter_zero``, ``held``               ``fault_next``  flop ``D``
``INVx2``    old ``read_value[2]``                     ``not_read``
``NAND2x1``  ``request_index[3]`` and ``[1]`` ``QN``   ``not_select``  index bit 3 or bit 1 set
``OR2x2``    ``request_index[0]`` ``QN``, flop ``QN``  ``not_fault``   bit 0 clear or no fault
``OAI22x1``  ``not_read`` twice, the two above         ``status_bit``  ``read_hold[2]`` ``D``
===========  ========================================  ==============  ==============================

The ``AOI22x1`` with both ``B`` inputs on the cluster's low net serves as a two-input NAND, so that no type is
needed twice and the cluster's ``BUFx2`` stays free. The taps are found in the database by name and structure:
the clock gates' enable pins, the driver of both enables (which must be an ``OAI21`` whose ``B`` net is the same
for both and reaches no event input), the ``D`` pin of ``read_hold[2]`` and the ``QN`` pins of the request index
registers (``eco/s6_eco/connect.tcl``). The stage stops if any of them differs.

12.3 Spare cluster
~~~~~~~~~~~~~~~~~~

The APB registers sit at the core's west edge, from y = 96 to 137 um. Every cluster whose cone gates and flop are
free is scored by the sum of Manhattan distances from its flop to the centre of each tap net and to the ``D`` pin
of ``read_hold[2]``. Cluster 17 (flop at 22.5, 117.5 um) lies inside that group and wins by a factor of three, as
the table below gives for the first four.

=======  =============================  ======================================================
Cluster  Sum of distances (um)          Place
=======  =============================  ======================================================
17       124.3                          West edge, among the APB registers
18       400.8                          35 um east of them
9        449.8                          46 um south
10       504.6                          46 um south, 10 um further east
=======  =============================  ======================================================

The half-perimeter of each new or extended net on the connected database is 0.8 to 2.9 um inside the cluster,
15.4 um from the ``OAI22x1`` to ``read_hold[2]``, and 17.6 to 36.9 um for the tapped nets, which already reach
their other loads. A ``NOR2x1`` or ``OAI22x1`` drives 15 um of M2 to M4 with about 25 to 60 ps of slew at SS,
against the limit of 320 ps, so no spare buffer is needed as a repeater. The cone adds one gate input to each
tapped net (up to 1 fF).

12.4 Nets
~~~~~~~~~

Seventeen nets change their pins: the seven new nets, the two counter enables, ``~counter_zero``, the request
index ``QN`` nets of bits 0, 1 and 3, the old ``read_value[2]``, the flop's ``QN`` (which keeps its scan
successor), the cluster's low net and the tie net that held the flop's ``D``. Each loses its wires and is routed
again from incremental global guides. Every other net keeps its wires (section 12.6).

12.5 Timing
~~~~~~~~~~~

The new paths were judged on estimated wires on the connected database before any route, and again by the final
stage on extracted wires, at SS for setup and FF for hold (run s6e-1). The table below gives them in ps. Every new
net is short, and extraction moved no path by more than 47 ps, each the better for it.

====================================================  =================  =================
Path                                                  Estimated wires    Extracted wires
====================================================  =================  =================
Setup into the new flop (core reset register)         +396.3             +443.5
Setup into ``read_hold[2]`` on ``clk``                +644.2             +631.5
Request index (``apb_clk``) into ``read_hold[2]``     +523.5             +541.0
(max delay)
Hold, new flop to itself                              +37.9              +38.7
Hold into ``read_hold[2]``                            +20.2              +34.4
Hold, new flop to ``release_qpn[9]/SI`` (its scan     +20.0              +20.2
successor)
====================================================  =================  =================

The counter enables keep their own paths with one more load, and the worst of them (``event_counter[5]``, which
the cone does not tap) keeps +255.6 ps on estimated wires. The cone is far from the stages that bind (range
compare, landing select, 64-bit add and byte-count loop), and no clock, clock gate or tree cell changes. Should a
hold path fail on extracted wires, the cluster's free ``BUFx2`` can be put in series as a delay, since a fix may
not change a cell's Vt.

12.6 Route
~~~~~~~~~~

The guide stage wires the cone inside an incremental global route, destroys the wires of the seventeen nets and
ends the incremental route, which gives the sixteen of them that still have two pins their guides
(``eco/s6_eco/2_guides.tcl``). The tie net that held the flop's ``D`` keeps only its tie cell. Fill stays where it
is, since no cell moves.

The detailed router rips up and routes again every net of each window in its first pass, whatever changed. On
this block a plain ``detailed_route`` after the incremental global route read 306,373 guides, as many as the
derivative's full route, and its first pass took 17 minutes at 4 threads (run s6e-1, stopped), so it would have
given new wires to most of the block's 30,614 nets. The route stage therefore holds every other net for the run,
as release 1.1's trial did (``eco/route_held.py``): its wires and the router's patches become special wiring of
the same shapes, its cell pins are disconnected for the run, the changed nets are routed from their guides among
them, and everything is put back afterwards. The held shapes are obstacles, so no held wire moves.

The router keeps the minimum spacing to the held wires but not the corner spacing of M2 and M3 (20 nm): the first
route left three such violations against kept wires, which the sign-off routing and DRC checks found and the
router's own check in the same session did not. A second session therefore reads the routed block as sign-off does
and checks the box of the changed nets' pins and guides. Each kept net in a violation with a changed net is routed
again with them in the next round, from its own guides, and the stage stops if a violation remains after four
rounds (``eco/s6_eco/route.sh``). In run s6e-1 the rounds left 3, 1, 3 and 0 violations and routed six kept nets
again. The estimate of rerouted nets is the sixteen routed nets, the tie net and up to twenty kept neighbours, 40
in all, and it stands as a goal in the sign-off configuration.

The check in the second session also reports six markers on M2 among kept nets only, and it reports them alike on
the derivative's database. They are a corner spacing between ``_03110_`` and ``_03111_`` at 17.16, 125.69 um, an
end-of-line keepout on ``_04847_`` at 21.97, 120.09 um, and a spacing with three end-of-line keepouts on
``scan_enable_leaf_104`` at 29.12, 125.70 um. Each lies within 27 nm of an edge of the checker's tiles, which are
seven global routing cells of 0.57 um, and in the GDS the gap or corner that it marks is covered by the wire that
leaves a via there. The markers are gone when the tile grid is moved by half a cell, and with the 13.1, 17 and
21.3 um tiles of the sign-off routing check, which reports none of them. The sign-off KLayout deck, run on 5 um
clips of the three places in both GDS files, finds no M2, V2 or M3 error there. They are false reports of the
second-session check, so the stage counts them and does not route their nets again (run s6e-1, section 3).

12.7 Scan
~~~~~~~~~

The spare flop stays in the scan chain that the derivative's stitch gave it, with its ``SI``, ``SE`` and clock
leaf unchanged, and its ``QN`` still drives its successor's ``SI``. In shift mode the flop shifts as before. In
capture mode it takes ``fault_next``, as every functional flop takes its next state. The final stage traces the
chains again, and the ECO's scan shift test flushes every chain of the ECO netlist.

12.8 Checks
~~~~~~~~~~~

The ECO's sign-off configuration proves the database against the synthesized netlist of the patched copy, keeps
the start database's ports, pins, pin order, outline, clock tree and base layers, and M8 and M9, and has goals of
0 cells added, removed, resized and moved. The patched bench runs on the patched RTL, and its release 1.3 test must
fail on the release 1.2 RTL.

13 1 GHz speed grade
--------------------

``orc_cache_s6_1ghz`` is the six-slot derivative with release 1.3's ``fault`` bit (section 12), laid out from
synthesis and signed off at a core clock of 1,000 ps in place of 1,176 ps. Its ports, pipeline and latency of 9
cycles are those of section 3, and it takes one header every two cycles. Every other target is the derivative's:
setup at SS with 5% OCV and 35 ps of uncertainty, hold at SS and FF with 8 ps, SLVT at most 32% of cells, signals on
M1 to M7, static IR drop within 2% per rail, and the kit update's ban and wire capacitance. Make builds the grade
from a copy of release 1.3's patched sources under ``build/orc_cache_s6_1ghz/src/`` (``s6_1ghz/s6_1ghz.mk``), and
the ``fault`` register is synthesized as ordinary logic rather than wired from spare cells. The constraint files
take the period from ``CORE_PERIOD``, and each core port budget keeps its share of the period. For the IR check the
macro powers of section 7.3 are scaled by 1,000/850 and rounded up, to 4.12 mW per 256x128, 2.36 mW per 128x64 and
0.95 mW per 64x28.

13.1 Stage budgets
~~~~~~~~~~~~~~~~~~

The budgets are computed as in section 8, with T the core period, and are given in ps in the table below. Port
budgets are rounded up to the picosecond.

=====================================  ====================================  ========  ========
Budget                                 Rule                                  1,176     1,000
=====================================  ====================================  ========  ========
Stage from a macro output              T - 35 - 252                          889       713
Stage to a macro input                 T - 35 - 55, less clock-to-output     1,086     910
Stage from a macro output to a macro   T - 35 - 252 - 55                     834       658
input
Header input delay                     410 x T / 1,176                       410       349
Descriptor output delay                470 x T / 1,176                       470       400
Read post input and output delay       590 x T / 1,176                       590       502
Context link input and output delay    650 x T / 1,176                       650       553
Scan port delays                       20% of T                              235.2     200
Crossings and reset inputs             T, as a maximum delay                 1,176     1,000
Port-register skew window              5% of T                               58.8      50
=====================================  ====================================  ========  ========

Inside the block a port path keeps T less its budget and the 35 ps of uncertainty. That is 616 ps from the header
pins to R1, 565 ps from R9 to the descriptor pins, 463 ps for the read posts and 412 ps for the context link, in
place of 731, 671, 551 and 491 ps. No stage of section 3.1 runs from one macro to another. As in section 11.9, the
kit update is in the grade's views from synthesis on, and the budget of each stage is positive setup slack at SS at
sign-off without the 10% guard of section 8.

13.2 Derivative at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's signed-off database of run s6-5 (``build/orc_cache_s6/6_final.odb`` with its extracted
``6_final.spef``) was timed as the final stage times it, in one session with the kit update's Liberty at SS and FF,
the functional constraints read with propagated clocks, and the extracted wires read for each corner. At
``CORE_PERIOD`` 1,176 the session gives the figures of that stage's report. Sessions with one corner each give the
same register figures and port figures that differ by 1.1 ps, because the register that the port budgets count from
is then chosen at that corner alone. The table below gives the worst setup slack at SS at both periods for each
stage of the flow's stage report, for all paths and for the port groups, and the worst hold slack at FF, which is
the same at both periods. Figures are in ps.

==============================  ========  ========  ==========
Stage or path                   1,176     1,000     Hold, FF
==============================  ========  ========  ==========
t R1 header                     426.0     311.0     29.5
t+1 tag read                    246.6     70.6      52.0
t+2 R3 tag compare              515.0     339.0     11.5
t+3 line read, R4               363.5     187.5     11.0
t+4 R5 range compare            167.2     -8.8      19.3
t+4 landing, count read         465.4     289.4     29.5
t+5 R6 landing select           256.6     80.6      10.0
t+6 R7 64-bit add               186.2     10.2      14.7
t+6 count loop                  155.6     -20.4     8.2
t+6 R7 all                      186.2     10.2      7.7
t+7 R8 assembly                 740.8     564.8     9.1
t+8 R9 output                   876.7     700.7     7.3
Register to register            59.2      -116.8    5.0
Every path                      52.4      -116.8    5.0
Header inputs                   309.3     194.3     24.2
Descriptor outputs              498.3     392.3     40.3
Read post inputs                71.3      -16.7     17.1
``post_ready``                  271.6     183.6     101.2
Context link inputs             52.4      -26.6     24.6
Context link outputs            128.6     49.6      34.5
APB to core crossings           591.4     415.4     no check
Core to APB crossings           999.7     823.7     no check
==============================  ========  ========  ==========

The worst path of the final report at 1,176 ps (+52.4 ps) runs from the context link input ``ctx_out_ready`` to the
enable of ``u_line_manager.u_out_gate.u_gate_part_2``. Its budget shrinks with the period, and it reads -26.6 ps at
1,000 ps. The worst register path loses the whole 176 ps, from +59.2 to -116.8 ps, and is then the worst path of the
block. Hold at FF stays at +5.0 ps, on a scan path in the line manager. On the same database the sign-off command
read +49.6 ps of setup at 1,176 ps (run s6-5).

The worst path runs from ``u_allocator.packets[0]`` to ``wd_in[47]`` of ``u_line_ram[3]``, which is bit 23 of
``expected_psn`` in the context word. It belongs to no stage of the lookup but to the allocator's write of the
merged line words (section 4.1). The register ``packets`` is loaded at the edge that ends the capture cycle, and in
the next cycle the span ``packets + round_up`` and ``expected_psn = psn + span`` are formed and written. The logic
is a 24-bit increment followed by a 24-bit add, 16 LVT cells after the flop. The path starts at a register and ends
at a macro input, with 910 ps less the flop's clock-to-output. Its flop's clock arrives at 340.1 ps at SS, against a
register mean of 346.7 ps, while the range bank that it writes is clocked at 263.6 ps, 83 ps ahead, which is the
advance that the read stage of the range banks gains (section 7.4). The same logic feeds the top bits of the span in
the range words of slots 0 to 4.

On that database at 1,000 ps, 91 endpoints are below zero at SS, with a total of -2,110.8 ps. They fall into the
classes of the table below, given with their worst paths.

=============================  =========  ========  ==================================================
Class                          Endpoints  Worst     Worst path
=============================  =========  ========  ==================================================
Allocator line write           11         -116.8    ``u_allocator.packets[0]`` to ``u_line_ram[3]``
                                                    ``wd_in[47]``
Set-state clock gate enables   48         -61.0     ``u_core_reset_sync.data_out`` to the gate of
                                                    ``set_state[19]``
Valid-bit read in t+1          4          -52.3     ``u_lookup.r1_valid`` to
                                                    ``u_line_manager.way_valid[2]``
Context link gate enables      4          -26.6     ``ctx_out_ready`` to ``u_out_gate.u_gate_part_2``
Byte-count loop                20         -20.4     ``u_address.r6_bytes[2]`` to ``u_count_ram[5]``
                                                    ``wdata_in[31]``
Post gate enable               1          -16.7     ``post_valid`` to ``u_allocator.u_post_gate.u_gate``
Range compare                  3          -8.8      ``u_lookup.r4_psn[20]`` to ``match_duplicate``
=============================  =========  ========  ==================================================

The valid-bit read takes the four valid bits of the set whose tags are read, at the edge that ends t+1. Its register
is in the line manager and is not in the stage report. ``r1_valid`` selects, through the lookup's tag claim, the set
of the 64-to-1 read, whose select buffers drive 61 and 48 loads. The three classes of gate enables end at the RVT
``ICGx1`` cells that the clock gate wrapper instantiates. A gate's clock arrives ahead of its registers by the
insertion of the branch below it (211.4 to 232.3 ps at SS for the gates above, against the register mean of 346.7
ps), and its enable needs 86 to 88 ps of setup at SS.

13.3 Closure by stage
~~~~~~~~~~~~~~~~~~~~~

The grade is synthesized for 1,000 ps, since ABC takes the flow's clock period as its delay target, and placement
repair swaps Vt and sizes cells up to 40 ps above zero at SS. How far Vt assignment alone goes was timed on the same
database of run s6-5. Each LVT or RVT cell on the worst path to each endpoint below 40 ps at SS was given its SLVT
twin in the timer, with placement and extracted wires unchanged, in rounds until no endpoint was left below 40 ps.
Three rounds swapped 575 cells, which took the SLVT cells from 131 to 706, or 2.5% of the 28,567 cells that the SLVT
check counts, against the limit of 32% (9,141 cells). All endpoints then kept at least 40.8 ps at SS, and hold at FF
kept 0.3 ps on a scan path into ``set_state[40].set_valid[2]``, a path that hold repair would pad. The table below
gives the classes after the swap in ps.

=============================  =============  ===========
Class                          Cells swapped  After swap
=============================  =============  ===========
Allocator line write           88             46.9
Set-state clock gate enables   138            112.6
Valid-bit read in t+1          44             114.9
Context link gate enables      6              46.9
Post gate enable               9              59.6
Range compare                  121            40.8
Byte-count loop                34             50.1
64-bit add                     54             114.6
Landing select                 0              80.5
Other endpoints below 40 ps    81
=============================  =============  ===========

The swap also gave SLVT to the clock gates at the ends of the enable paths. With the clock gates left in RVT, the
same rounds swapped 510 cells and left the context link's gate enable at -14.6 ps and the post gate's at +25.8 ps,
while the set-state enables reached +72.1 ps. The flow's repair left all 135 clock gates of run s6-5 in RVT. With
the context link's four gates, the post buffer's four gates and the set-state gates changed alone, LVT gave the two
port enables +13.3 and +3.6 ps and SLVT gave them +32.2 and +17.3 ps. The closure of each stage and class is given
in the table below.

=============================  ==========  ==============================================================
Stage or class                 1,000 ps    Closure
=============================  ==========  ==============================================================
t R1, t+2 R3, t+4 landing      311.0 or    None needed
and count read, t+7 R8, t+8    more
R9
t+1 tag read                   70.6        None needed. The tag group has no offset.
Valid-bit read in t+1          -52.3       Vt and sizing of the set select
t+3 line read, R4              187.5       None needed. It pays for the range banks' advance.
t+4 R5 range compare           -8.8        Vt under the stage guard, then useful skew from the landing
                                           select and the compare gap (review S6-6)
t+5 R6 landing select          80.6        Lends time to its neighbours. No port-register pass may move
                                           an R6 gate (review S6-3).
t+6 R7 64-bit add              10.2        Vt under the stage guard
t+6 count loop                 -20.4       Hold buffers at the write data pins only (review S6-1), and Vt
                                           under the stage guard
Allocator line write           -116.8      Vt and synthesis for 1,000 ps
Set-state clock gate enables   -61.0       Vt of the enable logic
Context link and post gate     -26.6,      SLVT for their eight clock gates, with Vt of the enable logic
enables                        -16.7
=============================  ==========  ==============================================================

The worst class, the allocator's line write, closes by Vt. Its 88 swapped cells took it from -116.8 to +46.9 ps, and
the grade's synthesis maps the increment and the add for 1,000 ps in the first place. The range banks keep their
advance, because the range compare needs it and the other paths that end at a line bank have time.

The macro clock groups are the derivative's, since they are set at FF for the macros' hold, which does not depend on
the period. On the database of run s6-5 their clocks arrive as given in the table below, in ps, against a register
mean of 346.7 ps at SS and 212.4 ps at FF. The count banks stay at the mean of their drivers at FF.

=========  ======================  ========  ========
Group      Setting                 SS        FF
=========  ======================  ========  ========
Tag        Mean at FF              317.1     195.3
Range      40 ahead of mean at FF  270.6     172.1
Landing    40 ahead of mean at FF  303.4     182.0
Count      Mean at FF              348.9     209.7
=========  ======================  ========  ========

The landing select is the one stage of the lookup with time to spare at 1,000 ps, and it lies between the range
compare and the t+6 stages. A later clock at R5 moves time to the range compare, and an earlier one at R6 moves it
to the 64-bit add and the count loop. The flow sets no such offsets. Useful skew is therefore the lever after Vt and
sizing, and it can give away only what the landing select keeps above the guard.

In run s6-5 the count banks are clocked with the mean of their drivers at FF, as review S6-1 asks. The loop's worst
paths at 1,000 ps still pass a hold buffer on a net that the loop shares. The paths to bits 31 and 63 of all six
banks go through ``hold7359`` (``BUFx2``, 30.5 ps at SS) ahead of the ``AND3x1`` and the ``BUFx8`` that drive the
bit to the six banks. Of the loop's 417 endpoints, 20 are below zero and 78 carry a hold buffer on their worst path.
Hold repair must pad only the branches at the write data pins, which gives those 30.5 ps back, and the paths to bits
28 and 60, down to -19.5 ps without a hold buffer, close by Vt.

The port-register pass keeps the port registers within 25 ps of their mean at SS, half of the 50 ps window, and run
s6-5 signed off at 27.8 ps. In the tree stage of that run the first pass moved
``u_line_manager.u_out_gate.u_gate_part_3`` 32.2 ps earlier. The second pass, after the scan reorder, moved
``u_address.u_r6_gate.u_gate_part_1`` 73.7 ps earlier and ``r9_valid`` 25.2 ps earlier. An R6 gate moved earlier
takes its time from the landing select, whose +80.6 ps at 1,000 ps already include that move, and a context link
gate moved earlier takes it from an enable that is below zero. The chains must therefore end on flops of ungated
leaves near the mean, so that the second pass has no functional clock gate to move (review S6-3). The first trial
keeps the derivative's scan reorder and both passes, and its tree log names each gate that they move.

In run s6-5 the compare gap (x 124.29 to 135.65 um) holds 98 of the 128 context output registers, 69 of the 126
context input registers, the allocator's 24 ``packets`` flops and 34 of the 62 R5 flops (``match_*``), which spread
from x 89.8 to 156.0 um. The range compare closes by Vt in the swap above. The first trial keeps the derivative's
pins and shares the gap as before. If the range compare remains short after the trial's route, the context pins move
under the range pairs and a region of the gap takes the comparators and R5, as review S6-6 proposes.

13.4 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock at the same activity per cycle, which the workload keeps, because it offers
headers by cycles. Leakage does not scale, and the macro powers added for the IR check are those of section 13. The
table below scales the derivative's sign-off figures at TT on the workload (run s6-5, 1,176 ps) to 1,000 ps. The
macro figures rest on typical-only models, so both columns are estimates.

=================================  ===================  ============================  ==================
Figure                             Run s6-5, 1,176 ps   Scale                         1,000 ps, estimate
=================================  ===================  ============================  ==================
Internal and switching power       65.7 mW              1,176/1,000                   77.2 mW
Leakage                            2.6 mW               1                             2.6 mW
Macro power added for IR           50.2 mW              4.12, 2.36 and 0.95 mW per    59.2 mW
                                                        256x128, 128x64 and 64x28
Total                              118.5 mW                                           139.0 mW
Static IR drop, VDD                9.92 mV (1.42%)      1.174                         11.6 mV (1.66%)
Static IR drop, VSS                9.49 mV (1.36%)      1.174                         11.1 mV (1.59%)
=================================  ===================  ============================  ==================

The static solver is linear in the load currents at a fixed supply, and the drop of each rail scales with the powers
that feed it. Each load grows by a factor between 1.0 (leakage) and 1.19 (the 64x28 figure). The worst point of both
rails lies at count bank 2, whose power in the sign-off run grows from 6.71 to 7.88 mW (1.174). At a factor of 1.19
for all loads the drop would be 11.8 mV (1.68%). The limit is 2%, or 14.0 mV of the 0.7 V at which sign-off solves,
and the estimate is also below the 12.6 mV of section 7.3. The grid is the derivative's, and the sign-off IR check
on the grade's database stands over the estimate.

13.5 RTL
~~~~~~~~

The grade makes no RTL change. The swap of section 13.3 closes all classes on the derivative's database with 2.5% of
cells in SLVT, without the gain of the grade's synthesis for 1,000 ps and its placement. The pipeline keeps R1 to
R9, the latency of 9 cycles and the byte-count update, length compare and forward in one cycle, and the lookup still
takes one header every two cycles. The flavor of the eight clock gates is changed in the netlist, not in the clock
gate wrapper. A span registered one cycle earlier in the allocator would delay each ``post_ready`` by a cycle, which
the locked bench rejects, since its model takes a post exactly 6 edges after it is offered (``hold_timing``). The
allocator's line write therefore has to close in the layout (review G-8).

The reset argument of section 5.2 holds at 1,000 ps with its margin of two ``clk`` cycles, now 2.0 ns: a reset
pulse shorter than about 28.0 ns (30 ns less two core cycles, against 27.6 ns at 1.176 ns) can release the core half
while an old request toggle is still set (review G-9). The grade's own bench and latency targets run the core at
1.0 ns (``S6G_BENCH_PERIOD``), as sign-off's bench does from the grade's design file.

13.6 First trial
~~~~~~~~~~~~~~~~

Each settings file in ``flow/orc_cache_s6_1ghz/`` sources the derivative's file of the same stage. The setup sets
the period to 1,000 ps and ``CORE_PERIOD`` with it, and synthesis, the constraints and the repair of each stage work
to that period. Floorplan, pins, grid, scan and routing are the derivative's. The three values that change are
listed below.

=====================  ==========  ========  ===============================================================
Setting                Derivative  Grade     Use
=====================  ==========  ========  ===============================================================
``setup_margin``       120 ps      40 ps     Placement repairs setup to this far above zero at SS
``stage_guard``        120 ps      20 ps     Setup uncertainty added at the clock pins that end the range
                                             compare, the 64-bit add and the count loop, in the repairs of
                                             the tree, global route and route repair stages
``port_skew_target``   30 ps       25 ps     Port registers within this of their mean at SS
=====================  ==========  ========  ===============================================================

The derivative's 120 ps kept the margin of section 8 for the kit update, which the grade's views already hold. What
is left is the change from estimated to extracted wires. In run s6-5 each guarded stage gained 31.9 to 53.6 ps from
the global route to the extracted wires (section 11.9), but the route is not timing driven, and in run eco2-2 one
endpoint of the 64-bit add lost 127.9 ps there (section 10.2). The clock gates of the context link and the read
posts stay in RVT in this trial. The table below takes the trial's figures at SS in ps as its stages end.

=========================  ===========  ======  ============  =======
Stage or figure            Placement    Tree    Global route  Final
=========================  ===========  ======  ============  =======
t+4 R5 range compare       +24.0        --      +27.1         --
t+5 R6 landing select      +46.9        +1.4    +14.6         --
t+6 R7 64-bit add          +49.0        --      +22.3         --
t+6 count loop             +43.6        --      +24.0         --
Worst setup at SS          +24.0        +1.4    +0.8          --
Worst hold at FF           --           +10.0   +10.0         --
Worst hold at SS           --           +13.1   +13.8         --
SLVT cells                 324 (1.4%)   --      --            --
Placed cells               23,650       28,453  29,302        --
=========================  ===========  ======  ============  =======

Placement stopped short of its 40 ps (RSZ-0062). The tree added 3,047 hold buffers. The global route had no
overflow, at 15.52% of the tracks. A dash is a figure that was not read from the stage's reports before they were
lost: the trial's detailed route was in its last iterations (9,333, 1,010, 624, 49, 2 and 2 violations after
iterations 1 to 6) when the machine it ran on was replaced, with its build folder, so the trial has no routed
database and no final figures. Its reports and logs were read for the design review's section on the 1 GHz speed
grade before then.

13.7 Second trial
~~~~~~~~~~~~~~~~~

The second trial starts again from synthesis with four changes to the grade's settings, each from a finding of the
design review's section on the 1 GHz speed grade:

- ``setup_margin`` of 20 ps in the tree and global route stages (``cts.tcl``), where the frozen settings gave 0 and
  the first trial's 20 worst endpoints at global route, none of them guarded, lay between +0.8 and +19.3 ps (G-1).
  With the guard the guarded stages repair to 40 ps there.
- The allocator's line write (``wd_in`` and ``we_in`` of the line banks) becomes a stage of the report and a
  guarded stage (G-6), and so does the t+5 landing select (G-7).
- The stage report gains the clock gate enables, the valid bits, the LRU order and the event counters (G-1).
- R3 to R6, the match registers and the set-state registers stay off the scan chain ends (``scan.tcl``), so that
  no chain end puts them among the port registers and the tree's second port pass does not move their clock gates
  (G-5).

The clock gates stay RVT (G-2, G-3), and the port-register pass keeps counting from the port registers' mean
(G-4), since both changes would be changes to the frozen flow's scripts, which the five released levels share.

The second trial (run s6g-2) met setup and hold at the final stage, but sign-off's equivalence check found that
the scan reorder after the tree had moved a repair buffer shared with functional logic to the new end of a chain
(design review, G-11). With ``tail_stops_at_shared`` in the grade's scan settings the tree stage was run again from
the same scan database (run s6g-3). Its final database meets setup (+16.0 ps at SS in sign-off), hold (+5.3 ps at
FF), the port-register window (35.0 ps of 50), clock slew, IR drop (1.66%) and the SLVT share (1.8%), and sign-off
gives ``SIGNOFF OPEN``: every open item is the locked bench's ``registers,status_fault`` run, which stops on its
own schedule at 1.0 ns (``runs/s6g_1.rst``, section 4). The stage figures of both runs are in that record.

.. figure:: images/orc_cache_s6_1ghz_routed.png
   :width: 100%

   The 1 GHz grade as routed in run s6g-3 (280.80 x 142.56 um), on the derivative's floorplan. Macros are light
   blue, and signal wires are M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal.
