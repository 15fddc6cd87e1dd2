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
header takes the forwarded value in t+5 when line and slot match. The forward is valid for that one edge and is
cleared by any allocator count write. A header three cycles behind reads the written value from the bank.

The update, its length compare and the forward complete in one cycle and are not pipelined. A header with
``offset * MTU + bytes > length`` or ``count + bytes > length`` is flagged as an overrun and writes nothing.

3.4 Completion hold
~~~~~~~~~~~~~~~~~~~

A header whose new count equals the length retires its read. At the edge that closes its t+6 the slot's live bit
is cleared and the slot enters the hold list for the next 8 cycles. A held slot is not given to a new read, so a
header already in flight never updates a reused slot. The held mask of a line is read with its live mask.

4 Allocation and line management
--------------------------------

4.1 Allocator
~~~~~~~~~~~~~

The allocator serves one post at a time. It reads the post's set from the tag banks and compares. On a hit it
reads the four line words, takes the lowest slot that is neither live nor held, computes the span
``max(1, ceil(length / MTU))``, and writes the merged range words, the updated word 3 with ``expected_psn = psn +
span``, the landing entry and a zero count. Only then does the line manager set the live bit, and ``post_ready``
rises in that same cycle. If no slot is free the allocator waits with ``post_ready`` low.

4.2 Line manager
~~~~~~~~~~~~~~~~

On a post miss the line manager chooses a victim in the set: the lowest invalid way, or else the least recently
used way with an empty live mask. If every way holds live reads, the post waits until one retires. For a valid
victim it reads word 3 and sends a writeback beat, and then it sends a fetch beat. No writeback leaves for an
invalid way. When the refill beat returns with the fetched QPN, it writes the tag, word 3 and the valid bit, and
the allocator repeats its tag read. LRU is kept per set as a full order of the four ways, and a way becomes the
most recent when a read is posted to it.

The line manager also arbitrates every macro port. The lookup always wins: it claims the tag banks when R1 holds
a header, the line banks when R3 does, the landing banks when R4 does, and the count write port when R6 does. The
claims are flip-flop outputs. Refill writes and allocator accesses use the cycles that the lookup does not claim.

4.3 Protocol checks
~~~~~~~~~~~~~~~~~~~

The message protocol and the pipeline's read-then-write of line state were model-checked before the line
manager's RTL was written. The models, their sizes and their results are in the orc_cache protocol models
document.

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
shift   10 ns      10 ns, asynchronous  1               Scan shift
======  =========  ===================  ==============  =================================

Uncertainty is 35 ps for setup and 8 ps for hold in both modes, with 5% OCV on cells and nets. The macros have
only a typical view, so they take 10% instead.

5.2 Resets
~~~~~~~~~~

Each domain has its own reset, asynchronous at the pin and synchronized by two flops. It is used as a synchronous
reset, because ASAP7 scan flops have no asynchronous reset. Each reset pin is also synchronized into the other
domain. Both halves of every crossing are reset when either domain is, so no held transfer is replayed. While the
core is in reset, APB accesses to core registers complete at once with PSLVERR. ``apb_pready`` stays low while
the synchronized APB reset is asserted.

5.3 Crossings
~~~~~~~~~~~~~

An APB access to a core register crosses by a toggle handshake. The APB side holds address, data and direction
stable, then toggles a request. The request passes two synchronizer flops into ``clk``. The core side sees the
toggle, performs the access, holds the read data stable and toggles an acknowledge, which passes two synchronizer
flops back to ``apb_clk``. The access then completes. The synchronized core reset ends a waiting access with
PSLVERR.

5.4 Scan
~~~~~~~~

Scan is mux-D, with eight chains on ``clk`` and one on ``apb_clk``, stitched by placement. Clock gates are
``ICGx1`` cells whose SE pin is ``scan_en``. No chain ends on a synchronizer's first stage.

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
``allocator_count``      allocator            1           An allocator count write this cycle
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
row and track grid. The synthesis of run place-4 gives the outline in the table below.

====================================  ======================
Item                                  Value
====================================  ======================
Standard-cell area after scan swap    3,501 um2
Macro area                            19,452 um2
Core                                  298.08 x 149.04 um
Die                                   302.40 x 153.36 um
Utilization at floorplan              51.7%
====================================  ======================

The planned estimate of 6,500 um2 of cells is near twice the synthesized figure, so the core is smaller than the
first estimate of 316 x 158 um. The outline is recomputed from each synthesis until RTL freeze.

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

The requirements estimate about 50,000 placed cells, with ``SLOTS`` the main lever. The first full-size synthesis
at ``SLOTS = 8``, the largest allowed, gives about 22,000 cells, and run place-4 has 21,760 synthesized cells,
5,231 flip-flops and 22,619 placed cells without taps. The block is therefore about half the estimate with ``SLOTS`` at its maximum, and the
planned size is corrected to about 28,000 placed cells once the clock tree and hold buffers are in. ``SLOTS``
stays at 8. No logic is added to reach a size.

9 Late kit update
-----------------

After sign-off the kit update bans every XOR, XNOR and majority cell in all three Vt flavors and the ``INVxp33``
and ``INVxp67`` inverters, and raises M1 to M7 wire capacitance by 12% in placement RC and extraction. A script
applies it to a copy of the installed platform under ``build/``. An ECO script on the frozen routed database
replaces each banned instance with permitted cells, repairs timing at the new capacitance and reroutes, with
outline, macros, pins and power grid unchanged.
