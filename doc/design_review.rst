orc_cache design review
=======================

1 Scope
-------

The plan was reviewed against the requirements before design work began. The review worked concrete cases
through it, recomputed its budgets and reported only faults it could show. This document keeps the result. Each
row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers
it. The status column says whether that test or run has been made, and with what result. Bench results are
those of ``signoff run --only lock,design,bench,coverage,mutants`` on the commit that carries this table. Bench
tests are named as in ``+test=NAME``, and several tests share one run of ``tb/runs.txt``.

2 Findings
----------

The findings and their coverage are listed in the table below. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A set held full by four lines with live reads. A post for a fifth queue pair was taken into a buffer,
       its headers returned as misses, and the slot allocated afterwards pinned its line.
     - high
     - The post handshake is the commit point. ``post_ready`` rises in the cycle the slot becomes live.
     - Bench test ``full_set``. Murphi message model (headers at any time after the handshake).
     - passes (bench run and model)
   * - DR-2
     - A forwarded count of 4,096 from a completed read served the first header of a new read on the reused
       slot, so every header of the new read overran.
     - high
     - The forward serves only the header exactly two cycles behind, at that one edge. A reused slot cannot
       meet it, since a completed slot is held for 8 cycles (R2-1).
     - Bench test ``forward`` (two and three cycles apart, reused slot). Murphi pipeline model.
     - passes (bench run and model)
   * - DR-3
     - A zero-length read had a span of 0, so its one response missed and the slot stayed live forever.
     - high
     - The span is ``max(1, ceil(length / MTU))``.
     - Bench test ``zero_length``.
     - passes
   * - DR-4
     - Only the total was checked against the length, so a malformed packet landed 548 bytes past the buffer.
     - high
     - End-of-buffer check beside the count compare. A failing header gets ``overrun`` and writes no count.
     - Bench test ``overrun``.
     - passes
   * - DR-5
     - A repeated PSN in mid-read completed a read before all its packets had landed.
     - medium
     - Each response PSN reaches the block at most once, as the interface document states. No bitmap.
     - Bench test ``overrun``, against the stated outcome.
     - passes
   * - DR-6
     - After an odd number of APB writes, a core reset alone replayed the last write; an APB reset alone loaded
       the hold register's reset value into the core.
     - high
     - Each reset is synchronized into the other domain and resets both halves of every crossing. Core-register
       accesses during core reset end at once with PSLVERR.
     - Bench tests ``core_reset`` and ``apb_reset`` (odd and even write counts, access in the first
       cycle after release).
     - passes
   * - DR-7
     - After a reset the miss path wrote back an invalid way's unknown context, and a refill for a fetch from
       before a short core reset was written as another queue pair's line.
     - medium
     - An invalid way is taken first and sends no writeback. A refill whose QPN is not the outstanding fetch's
       is dropped and counted.
     - Bench test ``core_reset`` (fetch outstanding at reset, slow store, miss in the first cycle after
       release). Bench test ``models``, case 1 (stale refill after core resets).
     - passes
   * - DR-8
     - A write whose setup phase fell in the first cycle after an APB reset completed while the registers were
       still in reset.
     - medium
     - ``apb_pready`` is low while the synchronized APB reset is asserted.
     - Bench test ``apb_reset``.
     - passes
   * - DR-9
     - The range-compare stage held the range read, the compare and the wire to the far landing channel, with
       too little slack for the kit update.
     - high
     - R5 sits beside the comparators, and the match vector and offsets travel east in the next cycle while the
       landing banks read. The range test is one carry tree.
     - Placed timing at SS: worst path from a range macro output with at least 118 ps of slack, and positive
       with the kit update applied.
     - passes at sign-off: 135.3 ps on extracted wires (final stage report, runs signoff-5 and signoff-6). Kit update: 18.2
       ps, positive, in trial eco-2 on run signoff-2's database (103.9 ps before the update); ECO of runs
       signoff-5 and signoff-6: 57.0 ps, positive, on wires extracted with the updated rules (104.8 ps with the
       update's capacitance before the replacement)
   * - DR-10
     - Sparse M7 straps could not hold the count strip within 2% drop.
     - medium
     - M7 straps at most about 25 um apart over the count strip, with multi-cut V5 and V6 arrays.
     - Sign-off IR check with the specified macro powers, worst drop per rail in the run record.
     - passes: 1.39% on VDD and 1.25% on VSS at TT with the specified macro powers (runs signoff-1, signoff-3,
       signoff-5 and signoff-6); the IR check passes in runs signoff-4 to signoff-6
   * - DR-11
     - The plan listed an own script for skew at port registers, which the sign-off command checks.
     - medium
     - The script is dropped.
     - Sign-off clocks check, port skew items.
     - passes for port skew in runs signoff-1 to signoff-3 (56.7 ps in signoff-3) and signoff-5 and signoff-6
       (54.7 ps at SS, 47.6 ps in the ECO); failed in run signoff-4 at one register (72.0 ps, CL-8)

3 Later findings
----------------

The protocol models found one fault after the review, listed in the table below. Its fix changes the interface,
and it was reviewed against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - MC-1
     - Two ways, three queue pairs, three core resets, each withdrawing the waiting post. The answer to a fetch
       from before the last reset matched a new fetch of the same QPN and filled the line with a context word
       older than a writeback already sent.
     - high
     - A post that is offered and not yet taken stays offered through a core reset (interface document,
       section 4). Two other fixes were checked in the model, and one of them failed.
     - ``make model`` (message model). Bench test ``models``, case 1.
     - passes

4 Second review
---------------

A second review of the plan worked four more cases through it by reading. Each was then tried on the design by
the test named in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R2-1
     - The plan cleared the count forward on any allocator count write. At full header rate the allocator's
       free cycle can zero another line's count exactly when the second of two responses to one read needs the
       forward, so that read would lose 1,024 bytes and never complete.
     - high
     - The plan was wrong about the RTL, whose clear could never act, since the allocator cannot win the count
       port while R6 is full. The dead term is removed, and the plan now says why no clear is needed.
     - Bench test ``count_forward``, with a probe build (``make bench-cover``) that confirms the alignment.
     - passes; the probe saw the forward taken in an allocator count-write cycle four times
   * - R2-2
     - A read that never reaches its length (an error response, a last packet that overruns, a lost response)
       stays live, so its line is never evicted. Four such queue pairs in one set block every later post to the
       set, and the posts behind them.
     - high
     - Queue-pair release by APB (``RELEASE``, interface document section 4.2): the live slots are cleared in
       one step and held for 8 cycles. Software must release a queue pair after an ``error`` or ``overrun``
       descriptor. A release started by the block itself on an error is not built.
     - Bench test ``release``. Murphi message model with lost responses and the release.
     - passes (bench run); the message model passes with 1,289,257 states and violates progress with the release switched off
   * - R2-3
     - A header's count write and the allocator's zero write to the same count bank in one cycle.
     - medium
     - None needed. Each count bank's write port goes to the allocator only when R6 is empty, and a slot goes
       live only after all three allocator writes are done (plan section 4.2).
     - Bench test ``count_bank``, with a probe build (``make bench-cover``) that confirms the alignment.
     - passes; the probe saw both writers on one bank in one cycle
   * - R2-4
     - A short core reset resets one half of the APB crossing only, and the last write is replayed.
     - high
     - None needed for pulses within the interface's minimum of three ``apb_clk`` cycles: both halves are in
       reset before either is released, with two core cycles to spare (plan sections 5.2 and 5.3). Shorter
       pulses are outside the contract.
     - Bench test ``short_reset`` (30 ns pulses of each reset at several phases against ``apb_clk``).
     - passes; a copy of the RTL without the cross-domain reset fails it

5 Notes
-------

The notes taken into the plan are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 26 14

   * - Note
     - Fix
     - Test or run
     - Status
   * - Macro input hold at FF
     - The macros are clocked a derived amount ahead of the flops.
     - Hold at FF in the first full pass, with the hold-buffer count in the run record.
     - passes: 3,868 hold buffers after the tree; extracted, hold +5.1 ps at FF after 13 Vt swaps, and the
       sign-off slack check passes (run signoff-4)
   * - Headers one cycle apart
     - The second header is dropped and counted.
     - Bench test ``errors``.
     - passes
   * - Don't-use list
     - The flow sets its own list, so scan flops and clock gates can be used.
     - Floorplan and scan check on the placed netlist.
     - passes (5,231 scan flops and the ``ICGx1`` gates placed, run place-4)
   * - Cell count
     - Tap and endcap cells are outside the placed count, which includes macro-input hold buffers.
     - Cell counts in the run records.
     - 29,894 placed cells without taps at global routing, hold buffers included (run signoff-4)

6 Closure changes
-----------------

The misses of the full runs (runs signoff-1 to signoff-4) led to the flow changes listed in the table below.
Each changes the layout but not the RTL, which stays frozen at commit ``9f13f45``. The covering run of each is
run signoff-6, a clean clone of commit ``a4edcaf`` taken through ``make signoff``, which gave SIGNOFF PASS for
both databases and rebuilt every database of run signoff-5 byte for byte, so the figures below are those of
both runs unless the row names another. Run signoff-7 rebuilt the same databases on a replaced machine and
passed the release runs of both configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 20 14

   * - Item
     - Miss
     - Change
     - Record
     - Status
   * - CL-1
     - Hold by up to 11.8 ps at FF on extracted wires, at the count banks' write addresses and behind input
       ports.
     - Extra hold uncertainty for the flow's repairs at the macro clock pins (20 ps) and the registers behind
       input ports (10 ps). The route repair stage locks unchanged cells and reroutes only the nets it changed.
     - ``hold_gap_1.rst``
     - passes: hold +5.3 ps at FF at sign-off, after 17 Vt swaps in the route repair; the sign-off slack check
       passes
   * - CL-2
     - Slew on the ``scan_en`` tree up to 0.377 ns against 0.32 ns.
     - A designed tree of leaf, region, trunk and spine buffers, at most 24 loads a leaf.
     - ``scan_order_1.rst``
     - passes: SE pins at most 131.5 ps at SS extracted (run signoff-2); the sign-off electrical check passes
   * - CL-3
     - Clock slew up to 102 ps at TT against 60 ps, on registers hung 45 to 75 um from a branch buffer.
     - Sinks beyond 35 um of their tree driver get a buffer for each 30 um cluster ahead of balancing.
     - ``signoff_2.rst``
     - passes: at most 49.5 ps at TT; the clock slew items pass
   * - CL-4
     - 6,559 hold buffers after the tree, about 3,000 of them on SI pins.
     - Chains restitched leaf by leaf after the tree.
     - ``scan_order_1.rst``
     - done: 3,652 hold buffers after the tree and 1,206 cells added at global route, against 6,559 and 1,628
   * - CL-5
     - Detailed routing took about 100 minutes.
     - M5 over the standard cells at 10.8 um, half the macro pitch (run signoff-2), taken back in run signoff-3.
     - ``route_4.rst``, ``signoff_3.rst``, ``route_time_2.rst``, ``route_time_3.rst``
     - open: a trial cut the first iteration by a third of its processor time, but run signoff-2 routed in 103
       minutes and its VSS drop rose to 2.14% against 2%. With the grid of run signoff-1 again (1.25% on VSS),
       runs signoff-3 to signoff-6 routed in 78 to 99 minutes at 10 threads. Two thirds of the violations
       after iteration 1 lie in the north-west flop arrays, 2.6 times as many per cell as elsewhere, and
       halving the rail stacks alone gained a tenth of iteration 0 but read 2.11% on VSS
       (``route_time_1.rst``, ``route_time_2.rst``). Spreading the arrays (placement density 0.30) cut the
       violations after iteration 1 from 1,594 to 980 but not the time of iterations 0 and 1, and cost 39 ps of
       setup at global route (``route_time_3.rst``); not adopted
   * - CL-6
     - Range compare 103.9 ps and 64-bit add 64.9 ps at SS extracted, against the plan's 118 ps (run
       signoff-2).
     - Stage guard: 120 ps more setup uncertainty at the three stages' clock pins while the tree, global route
       and route repair stages repair. Since commit ``9a19668`` the route repair also swaps the LVT cells of
       guarded paths below the guard to SLVT.
     - ``signoff_3.rst``, ``signoff_4.rst``
     - passes: range compare 135.3, 64-bit add 129.1 and count loop 196.8 ps on extracted wires; the SLVT step
       found nothing below the guard
   * - CL-7
     - Hold -2.9 ps at FF at a guarded register (run signoff-3).
     - Each guard restates the other check's uncertainty on its pins, since uncertainty set on a pin replaces
       the clock's for both checks.
     - ``signoff_3.rst``
     - passes: hold +5.3 ps at FF; the sign-off slack check passes
   * - CL-8
     - Port skew 72.0 ps at ``u_lookup.match_mtu[2]`` against 58.8 ps, one of 643 port registers (run
       signoff-4; 56.7 ps at most in run signoff-3).
     - The tree stage moves clock gates and registers of port paths to taps that centre them on their own
       mean, within 30 ps at the slow corner (commit ``dc8908a``).
     - ``port_skew_1.rst``, ``signoff_5.rst``
     - passes: 54.7 ps at SS. The widest register is the same one, the last flop of scan chain 6 on
       ``scan_out[6]``, which the pass leaves out with the scan ports; 4.1 ps of margin
   * - CL-9
     - Kit update ECO: slew 323 to 332 ps against 320 ps at SS on three long single-load nets of the landing
       select, after the ECO repair's 20% margin on estimated wires (run signoff-5's ECO).
     - The ECO's hold stage swaps the drivers of nets above 92% of the limit on extracted wires to the next
       faster flavor, keeping footprint and wires (commit ``1466c27``).
     - ``signoff_5.rst``, ``signoff_6.rst``
     - passes: worst slew 294.6 ps at SS; the ECO's sign-off passes within ``make signoff`` (run signoff-6)

7 Release 1.1 review
--------------------

The specification of release 1.1 (interface document, section 3.3), the plan's section 10 and the RTL patch were
reviewed against the requirements by working concrete cases through them, on a port-level bench of its own
against the frozen and the patched RTL. The findings and the tests that cover them are listed in the table below.
Bench tests are named as in ``+test=NAME`` of the patched bench (``eco/eco2/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - ECO-1
     - Release 1.0 gives a header of the new queue pair ``duplicate`` only in two compositions: a release clear
       at the edge where a completing header of the evicted queue pair reads its masks (completion hold), or a
       read retiring at the release's tag read with the release clear deferred by another retire (release
       hold), each with a context store that answers with no wait and the header two cycles after the refill
       beat. A refill never meets a completion hold without a release, so a test of the new table row alone
       passes on release 1.0 too.
     - high
     - Plan section 10.1 and the interface document's new row state the compositions.
     - Bench test ``refill_hold`` (in the run ``+test=release,refill_hold``): 42 chained trials in both compositions with the fastest store and the header of the new queue pair two cycles after the refill beat, then trials with the store one cycle slower; it fails unless both compositions were reached. ``make eco2-bench-frozen``
     - passes on the patched RTL; fails on the frozen RTL, as it must
   * - ECO-2
     - "Once the line is refilled" had no boundary at the ports, and the clause added to the row for headers
       four to eleven cycles after a completion could never apply.
     - medium
     - Section 3.3 gives the boundary: a header of the evicted queue pair before the cycle of the refill beat is
       served as if the line still held it, and from that cycle on gets ``miss``. The clause is deleted.
     - Bench test ``refill_hold``: a header of the evicted queue pair one cycle before the refill beat (``duplicate``), in its cycle and four cycles later (``miss``)
     - passes on both RTLs, as the boundary is the same in both releases
   * - ECO-3
     - The plan and the RTL comment said that no retire of a line can follow its victim choice. A completing
       header past its mask read retires the released slot after the line is chosen.
     - low
     - The reason is the latency bound: the last retire comes at least five edges before the refill's word
       write, so the first hold stage needs no mark (plan section 10.1).
     - Bench test ``refill_hold``, completion-hold trials; the probe build of the patched bench (``-DORC_COVER``)
     - passes; the probe build, run by hand, met the stale entry at five and six edges after the retire
   * - ECO-4
     - By that bound the stale marks of hold stages 1 to 4 can never change an outcome, so their mutants cannot
       be killed.
     - medium
     - The marks are kept, which is the safer design. Their surviving mutants, if drawn, are listed.
     - Mutants of the patched RTL
     - no stale-mark mutant was drawn: the sign-off mutant run on the patched RTL (run eco2-1) passed both bars with two survivors, the CAPTURE term of section 6 and a compare of the old held mask at hold stage 3, slot 1, which now only hides a retired slot from the live mask. The bench check ``neighbour_way`` in ``refill_hold`` was added for it and kills it. It now covers every slot, and all 64 single stage-and-slot versions of that compare fail the bench, against 43 that passed before (mutant run 7). The stale marks of hold stages 1 to 4 stay unkillable
   * - ECO-5
     - In the release-hold composition ``RELEASE`` reads found 1 and count 1 although the read had completed and
       the line was being written back. Section 5 said 0 slots. Both releases behave alike, since the mask comes
       from a live read one edge old.
     - medium
     - The interface document's row for a release of a line being written back allows a count of 1 when the
       line's last read completed at the release's tag read. The design is unchanged.
     - Bench test ``refill_hold``, release-hold trials read ``RELEASE``; each trial whose held read gets ``duplicate`` twelve cycles after its completing header, before the refill beat, must read found 1 and 1 slot
     - passes: 6 such trials on the patched RTL; a copy whose count leaves out slots in the completion hold list fails it (mutant run 7)
   * - ECO-6
     - The allocator's view of a held slot of a refilled line was not shown by any case: a post of the new
       queue pair must skip it (slot 1, not slot 0).
     - low
     - None needed. The allocator keeps the old held mask.
     - Bench test ``refill_hold``, trials with no header before the new queue pair's post
     - passes for the completion hold (slot 1 in 2 of 2 checks). For the release hold the slot is printed, not checked. The slot is chosen 17 cycles after the held read's header, and the release hold ends 15 or 17 cycles after it, as the phase of the APB crossing falls. Both cases give the same record at the ports, so slot 0 and slot 1 are both correct there (mutant run 7)
   * - ECO-7
     - The plan's scan rule ("nearest scan flop") could put a ``clk`` flop on the ``apb_clk`` chain or on another
       clock leaf.
     - low
     - Plan section 10.3: the predecessor is a flop of the same module on the same RTL clock, and the new flop
       takes its clock leaf.
     - The patch stage's stitch report; the ECO's scan shift test
     - the patch stage of run eco2-1 put each new flop after a line manager flop on ``clk`` and took that flop's clock leaf; in run eco2-2 the final stage traced chains 3 and 4 at 656 and 651 flops and the scan shift test passed through all nine chains
   * - ECO-8
     - The plan's input lists of the new logic were incomplete, and it did not say which netlist the
       equivalence check proves the database against.
     - low
     - Plan sections 10.2 and 10.4 list every register read and name the patched copy's synthesized netlist.
     - Sign-off equivalence check of ``signoff/orc_cache_eco2.toml``
     - passes: the equivalence check of run eco2-2's ``signoff run --record`` proved the release 1.1 database against the patched copy's netlist (6 of 6 items, with ``scan_en`` = 0)

8 Six-slot derivative review
----------------------------

The plan's section 11 was reviewed against the requirements by working concrete cases through the placed and
clock-tree databases of the derivative run that was in progress at the time, and through its stage reports and
logs. No stage was run for the review. The findings are listed in the table below. Figures marked as estimates
were not measured by a solver or a timer.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S6-1
     - The byte-count loop is padded with hold buffers. After the tree its worst path, from ``r6_count[0]`` to
       the write data of ``u_count_ram[3]``, has 9.9 ps at SS and carries six ``BUFx2`` hold buffers of about
       268 ps. At global route the worst path, from ``r6_bytes[2]`` to ``u_count_ram[5]``, has 44.2 ps with nine
       hold buffers of 414 ps. The count write clocks arrive 41.7 and 45.6 ps after the launching register,
       because the banks are clocked no earlier than their latest driver and carry the 20 ps macro hold guard.
       Plan section 11.9 reports 31.5 ps and five buffers from an older run.
     - high
     - Clock the count banks at the mean arrival of their drivers, and let hold repair pad only the branches at
       the write data pins, not the shared nets of the adder. The tree stage must leave the loop at least the
       120 ps guard before routing.
     - Tree-stage report of the stage paths (count loop). Sign-off slack check at SS on extracted wires.
     - closed by run s6-5: count banks at their drivers' mean; the loop keeps 123.7 ps at the global route and 155.6
       ps on extracted wires, and sign-off gives +49.6 ps at SS. The tree stage still leaves it at 6.1 ps before the
       guarded repair (listed)
   * - S6-2
     - Plan section 11.5 takes the frozen solver figures as upper estimates, but the tag banks sit differently on
       the grid. In the derivative each tag bank is crossed by 2 VDD M5 straps and by 2 VDD and 2 VSS M6 straps,
       against 3, 3 and 3 in the frozen block, since the column moved from x 6.05 to 9.50 um and from y 48.38 to
       47.28 um on the same pitches. Plan section 7.3 shows that the tag-bank drop follows the M6 straps that reach
       the M4 supply pins (15.5 mV at 5.4 um pitch, 10.6 mV at 2.7 um). With a third fewer straps, an
       interpolation of those two figures gives about 13 mV against 12.6 mV (an estimate). The frozen figures
       were also taken before the kit update raised wire capacitance.
     - high
     - Place the tag column at the frozen block's offsets modulo the M5 and M6 pitches, so that every bank again
       meets three straps of each rail, and run the static solver on the placed derivative before routing.
     - Solver run on the placed derivative at SS with the specified macro powers, figures per rail in the plan.
       Sign-off IR check.
     - closed by run s6-5: the tag column keeps the frozen place against the straps; sign-off IR 1.42% on VDD and
       1.36% on VSS, worst at a count bank. No solver run was made before routing
   * - S6-3
     - The port-register pass run after the scan reorder moves functional clock gates for the scan outputs. It
       moved ``u_address.u_r6_gate.u_gate_part_1`` by -51.7 ps and ``u_gate_part_4`` by -45.8 ps, which clock 57
       R6 registers of the landing select, the 64-bit add and the length compare, to bring the chain ends
       ``r6_base[52]`` and ``r6_length[4]`` into the window. ``r9_valid`` stays 35.1 ps off with no tap. The tree
       stage writes its port-skew lines before this pass, so its report does not describe the database.
     - medium
     - The reorder ends each ``clk`` chain on a flop of an ungated leaf within 30 ps of the port registers' mean,
       so that the second pass has nothing to move. The port-skew lines are written after the last pass.
     - Tree-stage clock report after the last pass. Sign-off clocks check, port skew items.
     - open: the second pass stays; sign-off port skew is 27.8 ps at SS against 58.8, and the tree stage's port-skew
       lines are still written before it
   * - S6-4
     - A spare flop ends a chain. After the tree ``spare_2_flop`` is the last flop of chain 1 and drives
       ``scan_out[1]``, which in functional mode is then constant from the first edge, since the flop's D is tied
       low. Shift and capture are not broken by it, because a spare captures 0 and the chain's inversion count
       holds. Not confirmed: whether the sign-off structure check reports ``scan_out[1]`` as a constant output,
       and whether the equivalence check accepts the 24 spare registers that have no match in the synthesized
       netlist. No final database exists yet to test either.
     - medium
     - A spare flop may not end a chain, as is already the rule for a synchronizer's first stage.
     - ``signoff run --only`` of the equivalence and structure checks on the first routed derivative database.
       Scan shift test through all nine chains.
     - closed by run s6-5: spare flops are kept off the chain ends; no chain ends on one, equivalence and structure
       pass, scan shift passes through all nine chains
   * - S6-5
     - The spare clusters miss the logic that most needs them. 11 of the 24 clusters sit inside macro pin
       channels (range channels 0 and 1, landing channels 0 to 2, count channels 1 and 2), where the macros'
       M4 pins escape. Clusters 15 and 16 both sit in landing channel 2, 2.3 um apart. No cluster lies in the east
       zone (x 266.4 to 278.6 um), which holds R8, R9 and most of R7, because the free-point test refuses the last
       12 um of the core's east side.
     - medium
     - The free-point test rejects pin channels and takes the same 3 um margin on every side, so that the east
       column lands in the east zone. Each zone holds at least one cluster.
     - Floorplan and scan check on the placed design, counting spare clusters by zone and in channels.
     - partly closed by run s6-5: no cluster sits in a pin channel; the east column starts at x 261 um, so no cluster
       lies wholly in the east zone (open)
   * - S6-6
     - Plan section 11.3 does not describe the placement. The 258 context pins lie on M5 between x 129.8 and
       154.6 um at 0.096 um pitch, not along the south edge. The context registers (``out_data``, ``in_data``)
       fill the compare gap and the band below it at x 125 to 155 um. R5 (``match_offset``) sits in the south
       band at x 86 to 132 um, and ``match_slot`` in the north band at y 107 to 110 um, so the landing select
       crosses the row to R6 at x 198 to 247 um, y 6 to 54 um through three buffers of 34 to 38 loads. Timing
       holds at global route (range compare 121.9 ps, landing select 196.8 ps at SS).
     - low
     - The plan's zone and band tables give the placed positions, or the context pins get a region under the
       range pairs so that the compare gap keeps the comparators and R5.
     - Global-route stage paths (range compare, landing select). Floorplan check of pin sides.
     - open: plan section 11.3 now gives the context pins' span; the comparators and R5 stay outside the compare gap,
       and the range compare keeps 167.2 ps on extracted wires
   * - S6-7
     - Not confirmed: the count channels. Each holds 420 M4 pins over 33.6 um, with the die edge to the north and
       only the 2.26 um gap and the 10.2 um mouth to the south. Global route reports no overflow on M2 to M7, but
       no detailed route had finished.
     - low
     - None, unless the detailed route leaves violations in the count channels.
     - Route stage violation count by region.
     - closed: the detailed route ended with 0 violations in runs s6-3, s6-4 and s6-5

9 Release 1.3 review
--------------------

The requirements, the interface document's ``STATUS.fault`` paragraph and reset table, and the plan's section 12
were reviewed by working concrete cases through the RTL patch, the wiring script, the connected database's
reports and the derivative's netlist and reports. No stage was run for the review, which took place while the
first route of the ECO was running. The findings and the tests or runs that cover them are listed in the table
below. Bench tests are named as in ``+test=NAME`` of the release 1.3 bench (``eco/s6_eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S6E-1
     - The bench has no test of the bit. Every ``STATUS`` read is masked with ``0x0F03`` or ``0x0F00``, the
       reference model has no fault state, and the mutants ``fault <= (fault | events[3]) & ~counter_zero`` and
       ``fault <= fault | events[3] | events[4]`` pass every run.
     - high
     - A bench patch with a run of the bit, bit 2 in every ``STATUS`` compare, and the model predicting it from
       its own counter zeroing; the run must fail on the release 1.2 RTL.
     - ``status_fault``; sign-off bench and mutants; ``make s6e-bench-frozen``
     - closed by run s6e-1: ``status_fault`` and the model's prediction of the bit on every ``STATUS`` read; the
       test fails on the release 1.2 RTL (``make s6e-bench-frozen``), 12 runs pass, and the sign-off draw caught 29
       of 30 mutants. Both mutants of the failing case were built by hand and fail ``status_fault``: the overrun dropped at
       cycle 2001 (``fault clear after an error or overrun counted``) and the clear dropped at cycle 1193
       (``fault set with no error or overrun counted``)
   * - S6E-2
     - A ``CONTROL.clear`` and an ``error`` or ``overrun`` descriptor in the same ``clk`` cycle, and one cycle
       apart each way. The counters and the bit take the same ``counter_zero``, so the bit ends at 0 with the
       counters when they meet, and at 1 when the descriptor is one cycle later.
     - none
     - None. The test must place the descriptor at fixed ``clk`` offsets from the clear.
     - ``status_fault``
     - closed by run s6e-1: ``status_fault`` moves an error descriptor one cycle per trial across a clear and
       finds exactly one step, at the shared cycle, where the bit and both counters end at 0; an overrun in that
       cycle ends at 0 and one cycle later at 1
   * - S6E-3
     - A core reset alone and an APB reset alone in mid-traffic, and a ``STATUS`` read whose setup phase is in
       the first ``apb_clk`` cycle after each. The core side leaves reset about 17 ``clk`` cycles before the APB
       side, so an error header in the first ``clk`` cycle after the core reset can rightly give ``fault`` = 1
       on the first read.
     - low
     - None in the RTL. The test must accept 1 on that first read when an error descriptor has left since.
     - ``status_fault``; the reset runs with bit 2 compared
     - closed by run s6e-1: ``status_fault`` reads the bit after a core reset alone and an APB reset alone in
       mid-traffic and in the first access after each, and accepts 1 after an error header in the first ``clk``
       cycle after the core reset
   * - S6E-4
     - The spare flop keeps ``SI``, ``SE``, its clock leaf and its ``QN`` link to ``release_qpn[9]``, so the chain
       and its length are unchanged. The shift test takes its lengths from the ECO's own trace and cannot see a
       change of length.
     - low
     - Compare the ECO's chain lengths with the derivative's.
     - ``make s6e-scan-shift``, which now also compares the lengths; floorplan check of chained flops
     - closed by run s6e-1: every chain keeps the derivative's length, the comparison fails on a report with
       one length changed, and the shift test and the floorplan check pass
   * - S6E-5
     - Hold at FF rests on estimated wires: ``read_hold[2]`` +20.2 ps and the flop's ``QN`` to
       ``release_qpn[9]/SI`` +20.0 ps. The derivative needed nine Vt swaps after its route, which a metal-only
       fix may not make.
     - medium
     - Judge on extracted wires, report every path from the new flop, and keep the cluster's ``BUFx2`` as a
       delay if a hold path fails.
     - Final stage's changed-path report; sign-off slack at FF and SS
     - closed by run s6e-1: on extracted wires the flop's loop keeps +38.7 ps, ``read_hold[2]`` +34.4 ps and
       the scan successor's ``SI`` +20.2 ps at FF; sign-off hold +5.0 ps at FF, unchanged. The ``BUFx2`` was not
       needed
   * - S6E-6
     - The first route rewired the whole block: after the incremental global route the detailed router read
       306,373 guides, as many as a full route, and its first pass cost as much.
     - medium
     - Hold every other net's wires during the route, count the rerouted nets against the start database, and
       stop on a remaining violation.
     - Route stage report; sign-off frozen figure ``nets_rerouted`` and goals
     - closed by run s6e-1: every other net is held during the route, rounds are checked in a second session
       (the router missed three corner spacings against held wires), and sign-off counts 23 nets rerouted against
       the plan's 40
   * - S6E-7
     - The connect stage's report lists endpoints that no path through the cone reaches (counter enables,
       request index ``D``), and OpenSTA did not find three tapped nets by their escaped names.
     - medium
     - Report through the cone gates' output pins only.
     - Connect stage report
     - closed: the report runs through the seven gates' output pins; its worst hold is ``read_hold[2]`` at
       +20.2 ps and the flop at +37.9 ps on estimated wires (run s6e-1)
   * - S6E-8
     - The four-state check runs on the RTL only and does not read ``apb_prdata``; the spare flop has no reset.
     - low
     - None in the design. The flop loads 0 at the first core reset edge.
     - ``make s6e-xcheck``; sign-off gatesim on the final netlist from random and all-ones starts
     - closed by run s6e-1: the four-state test passes on the patched RTL (596 samples), and sign-off gatesim
       runs every bench run on the final netlist from three random starts and all ones, 24 of 24
   * - S6E-9
     - Slew of new and tapped nets: the new nets are at 58 ps or less at SS, the most loaded tap at 166 ps,
       against 320 ps.
     - low
     - None.
     - Sign-off electrical
     - closed by run s6e-1: sign-off electrical passes, the worst data slew unchanged at 240.1 ps at SS
   * - S6E-10
     - The structural tap of ``~counter_zero`` would also accept a netlist whose ``B`` net is only
       ``~counter_clear``, with the core reset folded into an event input.
     - low
     - None beyond the stage's own checks. The equivalence check stands against it.
     - Sign-off equiv
     - closed by run s6e-1: equiv passes (6 of 6); the stage's structural checks are kept as they are
   * - S6E-11
     - The equivalence check must pair ``spare_17_flop`` with the synthesized ``u_apb_regs.fault``, whose names
       differ. The flop cannot be renamed, since the frozen check keeps the clock tree's sinks.
     - low
     - None.
     - Sign-off equiv
     - closed: equiv passed on the connected database (6 of 6) and on the final one (run s6e-1)
   * - S6E-12
     - A ``CONTROL`` write with ``apb_pstrb[0]`` = 0, a ``CONTROL`` write during a core reset, and a counter that
       wraps to 0 all behave as the interface document gives.
     - none
     - None.
     - ``status_fault``
     - partly closed by run s6e-1: ``status_fault`` writes the clear bit without byte strobe 0 and the bit is
       kept. A ``CONTROL`` write during a core reset is not tested for the bit, and a counter wrap, which takes
       2^32 events, is not tested (open)

10 1 GHz speed grade review
---------------------------

The plan's section 13 was reviewed against the requirements. Its budgets were recomputed, and concrete cases were
worked through the grade's settings and the flow scripts that they source, through the placement, tree and global
route reports and logs of the grade's first trial (plan section 13.6), which was in detailed routing at the time,
and through the derivative's signed-off database of run s6-5 with its extracted parasitics, timed at 1,000 ps in
separate sessions. No stage was run. The budgets of section 13.1 and the scaled macro powers and IR estimate of
section 13.4 were recomputed and found correct. On the database of run s6-5 at 1,000 ps no path runs from one macro
to another, the reset inputs keep 867.4 ps of slack and the APB crossings 415.4 ps. The same crossing is the
tightest setup path of the scan shift mode in that run's sign-off, and the shift mode's hold paths are those of
the functional mode. The findings and the tests or runs that cover them are listed in the table below. Figures of
the first trial are on estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G-1
     - Only placement works to the grade's 40 ps. The tree and global route stages read the frozen tree settings
       after the placement settings, and these set the setup margin back to 0, although the grade's placement
       settings say that the 40 ps covers the change to extracted wires. The first trial's placement itself stopped
       at +24.0 ps (RSZ-0062). At its global route the 20 worst endpoints lie between +0.8 and +19.3 ps, and
       none of them is guarded: ``u_line_manager.set_state[36].set_order[2]`` (+0.8 ps),
       ``u_apb_regs.event_counter[4].count[31]`` (+1.4 ps), the enable of
       ``u_line_manager.u_in_gate.u_gate_part_1`` (+4.9 ps) and ``u_address.r6_count[19]`` (+14.6 ps), of which
       only the last is in the stage report. The route is not timing driven, and in run eco2-2 one endpoint lost
       127.9 ps to extraction.
     - high
     - The grade's tree settings set a setup margin of 20 ps, the guard's value, for every endpoint in the repairs
       of the tree and global route stages. The stage report gains lines for the clock gate enables, the
       valid-bit read (``u_line_manager.way_valid``), the LRU order, the event counters and the allocator's line
       write (G-6).
     - Global route and final stage reports of the grade, route repair report, sign-off ``slack``
     - fixed: the tree and global route stages repair to 20 ps; run s6g-3 ends at +23.1 ps on register paths in the flow and +16.0 ps in sign-off
   * - G-2
     - The route repair's Vt step swaps only LVT cells to SLVT, so an RVT cell on a failing path stays. Such cells
       are the RVT ``ICGx1`` clock gates, the RVT hold buffers, and on the landing select's worst path at the first
       trial's global route the RVT flop ``u_lookup.match_slot[0]`` (``SDFHx4``, 103.3 ps to ``QN``) and the RVT
       repair buffers ``wire7455`` and ``wire11062``. The step was run as the flow runs it, with the grade's 20 ps
       guard, on the database of run s6-5 at 1,000 ps. Its first pass swapped 281 cells, 4 of them flops, and
       took setup from -116.8 to -14.6 ps with hold at FF unchanged at +5.0 ps. Its second pass found no cell, and
       the context link's gate enables stay at -14.6 ps (``u_line_manager.u_out_gate.u_gate_part_2``) and -10.4
       ps (``u_out_gate.u_gate``), so the stage falls back to a repair that routes the changed nets again. Plan
       section 13.3 closes these enables with SLVT clock gates, which no stage applies, and section 13.6 keeps
       them RVT.
     - high
     - The Vt step also takes RVT cells to SLVT, with the same hold guard of 15 ps. The flavor of the context link
       and post gates is set in the tree stage before the tree is built (G-3).
     - Route repair report (cells to SLVT, and whether a routed repair ran), final stage report, sign-off
       ``slack``
     - open: the Vt step is unchanged; run s6g-3's route repair needed no swap to SLVT and no routed repair
   * - G-3
     - SLVT for the eight clock gates of the context link and the read post, made after the tree as in the timer
       of plan section 13.3, clocks their registers earlier. On the database of run s6-5,
       ``u_line_manager.out_data[35]`` moves from 27.8 to 43.2 ps before the mean of all ``clk`` registers at SS,
       against a window of 50 ps, and from 19.0 to 24.2 ps at FF. Hold from ``u_line_manager.out_data[32]`` to the
       ``SI`` pin of ``u_address.r6_byte_offset[27]`` falls to +7.9 ps at FF.
     - medium
     - The flavor is set before the tree is built, so that balancing and the port-register pass see the SLVT
       delay. No stage changes a clock gate after the tree.
     - Tree-stage clock report, sign-off ``clocks`` (port skew at SS, TT and FF) and ``slack`` (hold)
     - open: the clock gates stay RVT; the post gate's enable is the worst setup endpoint in sign-off (+16.0 ps)
   * - G-4
     - The port-register pass and the tree report measure each port register against the mean of the port
       registers, but sign-off measures it against the mean of all ``clk`` registers, from which the port
       budgets also count. On the database of run s6-5 the two means are 340.6 and 346.7 ps at SS. In the first
       trial's tree they are 388.2 and 383.9 ps, and ``u_address.r9_data[121]`` to ``[125]`` sit up to 37.3 ps
       late against the port-register mean with no tap below ``u_address.u_r9_gate.u_gate``. Against sign-off's
       reference that is 41.6 ps, 8.4 ps inside the 50 ps window before routing. Plan section 13.3 takes the 25
       ps target as half of the window.
     - medium
     - The pass and its report count from the mean of all registers (``mean_clock_arrival``), and a gate clone
       whose port registers spread over more than twice the target is split, so that its late registers get a
       tap.
     - Tree-stage clock report after the last pass, sign-off ``clocks`` (port skew items)
     - open: the pass still counts from the port registers' mean; sign-off's port skew is 35.0 ps at SS in the 50 ps window (run s6g-3)
   * - G-5
     - After the leaf reorder of the first trial, six ``clk`` chains end on pipeline or set-state registers
       (``u_lookup.r3_qpn[12]``, ``u_lookup.r4_psn[23]``, ``u_lookup.match_slot[0]``,
       ``u_address.r6_byte_offset[8]``, ``u_address.r6_count[12]`` and
       ``u_line_manager.set_state[0].set_valid[1]``). Each then drives ``scan_out`` in functional mode and joins
       the port registers, and ``match_slot[0]`` starts the landing select's worst path. The second pass moved
       ``u_line_manager.set_state[0].u_gate.u_gate`` 21.9 ps earlier. Its class of set-state gate enables read
       down to -61.0 ps on run s6-5 at 1,000 ps, and ``set_state[0].set_order[2]`` below it reads +7.8 ps at the
       trial's global route. Plan section 13.3 expects moves of R6 and context link gates only, and the tree
       report's port lines are written before this pass.
     - medium
     - The grade keeps the R3 to R6 and set-state registers off the chain ends through the scan settings'
       chain-end exclusion, or takes the rule of review S6-3. The tree stage writes its port lines after the last
       pass.
     - Tree-stage log of moved gates and scan chain report, sign-off ``clocks`` and ``slack``
     - fixed: no chain of run s6g-3 ends on R3 to R6 or a set-state register; the rule exposed G-11
   * - G-6
     - Plan section 13.3 keeps the range banks' advance because "the other paths that end at a line bank have
       time". The allocator's line write ends at a line bank and is the worst class on run s6-5 at 1,000 ps
       (-116.8 ps, ``u_allocator.packets[0]`` to ``wd_in[47]`` of ``u_line_ram[3]``), with the bank clocked 76.5
       ps before the launching flop at SS. The advance is set at FF and grows at SS, from 63.1 ps ahead of the
       driving registers in the tree of run s6-5 to 72.8 ps in the first trial's. At the trial's global route
       ``wd_in[47]`` and ``wd_in[46]`` read +1.4 and +9.8 ps, and neither is guarded or in the stage report.
     - medium
     - The line write becomes a guarded stage with its own line in the stage report (``wd_in``, mask and write
       enable of the line banks). If it stays short after the route, the span is registered a cycle earlier as
       section 13.5 proposes, with the change of G-8.
     - Global route and final stage reports with the line-write line, sign-off ``slack``
     - fixed: guarded and reported; +77.0 ps at the final stage of run s6g-3
   * - G-7
     - Plan section 13.3 names the landing select as the stage with time to spare (+80.6 ps on run s6-5 at 1,000
       ps) and as the source of useful skew for the range compare. In the first trial it is the worst stage after
       the tree (+1.4 ps, ``u_lookup.match_slot[0]`` to ``u_address.r6_length[31]``) and reads +14.6 ps at global
       route, unguarded. After the tree R5's ``match_slot[0]`` is clocked at 416.7 ps and R6 at 357.9 ps at SS, so
       the stage already lends 58.8 ps, and its starting flop (RVT ``SDFHx4``) takes 111.0 ps to ``QN``.
     - medium
     - The landing select becomes a guarded stage, and no pass clocks R6 earlier than R5. The range compare closes
       by Vt without useful skew.
     - Tree, global route and final stage reports (t+5 R6 landing select), sign-off ``slack``
     - fixed in part: guarded and reported (+123.5 ps at the final stage of run s6g-3); no rule keeps R6 from being clocked earlier than R5
   * - G-8
     - The fallback of plan section 13.5 registers the span a cycle earlier and delays ``post_ready`` by a cycle.
       The grade runs release 1.3's bench unchanged, and its reference model takes a post exactly 6 edges after
       it is offered (``POST_TAKEN``), which the ``hold_timing`` test checks. The fallback would fail that test, and
       it is an RTL change, which section 13.5 says the grade does not make.
     - low
     - Section 13.5 names the model and bench change (7 edges) and the patch to the grade's sources, and the
       fallback is reviewed before it is taken.
     - Sign-off ``bench`` on the patched copy (run ``+test=forward,hold_timing``)
     - closed: plan section 13.5 takes no fallback
   * - G-9
     - The grade's own bench and latency targets run the core at the bench's default period of 1.176 ns, so the
       own check of the 9-cycle latency never runs at 1 GHz against the 10 ns APB clock. Only sign-off's bench runs
       at 1.0 ns, from the period in the grade's design file. The reset margin of plan section 5.2 (two ``clk``
       cycles, failing below about 27.6 ns) is not restated for 1,000 ps, where the bound is 28.0 ns.
     - low
     - The grade's bench and latency targets run at 1.0 ns, and section 13 restates the reset margin.
     - ``make s6-1ghz-latency``, ``make s6-1ghz-bench`` (``short_reset``), sign-off ``bench``
     - fixed: own bench and latency run at 1.0 ns, plan section 13.5 gives the 28.0 ns bound; the bench at 1.0 ns gave G-10
   * - G-10
     - The locked bench was run at core periods near 1,000 ps (the grade's bench binary, ``tb/runs.txt``, periods
       0.98, 0.99, 1.0, 1.01, 1.02, 1.1 and 1.176 ns). At 1.0 ns only ``registers,status_fault`` fails, on the
       bench's own schedule: its CONTROL clear sweep spaces trials by the shortest interval holding whole numbers
       of both clock periods, one ``apb_clk`` cycle at 1.0 ns (147 at 1.176 ns), shorter than a trial ("bench
       fault: apb_clk edge 889 already passed, now 914"). Sign-off's bench, coverage and mutant checks all run
       that test, so none of the three can pass for the grade while the bench is locked. At the other periods
       other runs fail: ``core_reset,apb_reset`` at 0.98 ns and ``short_reset`` at 0.99 and 1.02 ns with the
       descriptors' slots 0 and 1 swapped against the model after a core reset, ``release,refill_hold`` at 0.98 ns
       and ``random,seed=2,resets`` at 1.01 ns with a scenario not reached, and ``registers,status_fault`` at
       1.1 ns as at 1.0 ns. All pass at 1.176 ns. The slot swaps are a post started before ``CONTROL.enable``
       fell: in ``short_reset`` at 0.99 ns the bench's trace shows a read of QPN 0x458185 offered in cycle 2169,
       while the step's three ``CONTROL`` writes toggled enable before its reset pulse, and taken in cycle 2236
       in slot 1, after slot 0 had been freed; the bench's reference model takes the lowest slot free at the
       handshake. The design chooses the slot when the post's line is read and keeps it while enable is 0, as
       the interface document states (section 4.1).
     - high
     - Pending rows for the grade's bench, coverage and mutants with the cause; own check
       ``s6-1ghz-fault-bracket`` runs ``registers,status_fault`` at 0.98 and 1.02 ns, where its clear sweep runs
       (pass). The slot swaps were traced in the bench (``+trace``, ``short_reset`` at 0.99 ns) to the model's
       slot choice; the design's own slot choice was not traced in a waveform. The bench is locked, so its model
       stays as it is.
     - Sign-off ``bench`` of the grade, ``make s6-1ghz-fault-bracket``, ``tb/run_bench.sh`` at the periods named
     - open
   * - G-11
     - Found by sign-off's ``equiv`` on the second trial's final database: 24 registers
       (``u_line_manager.set_live_read[0]`` to ``[23]``) and one line-bank input
       (``u_line_ram[3]``, ``wd_in[109]``) differ from the synthesised netlist. The tree database is the first to
       differ; the scan database is equal. The scan reorder after the tree moved a chain's tail from the old last
       flop to the new one by the input pin of the first buffer on the way to ``scan_out``, and that buffer, a
       repair buffer, also drove logic: ``u_line_manager.early_set[5]``'s loads went to
       ``u_allocator.range_hold[8]``, the new end of chain 2, which the chain-end rule of G-5 had put there.
     - high
     - The walk to the tail pin stops at a buffer whose input net has other loads
       (``tail_stops_at_shared`` in the grade's scan settings). The released levels keep their walk; sign-off's
       ``equiv`` passed on each of their final databases.
     - Sign-off ``equiv`` on the grade's tree database (``signoff run --only equiv``, pass) and final database
     - fixed

11 Not adopted
--------------

A clock insertion limit for the context-link outputs, derived from the 650 ps output budget, was not adopted.
Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels, and the
sign-off clocks check holds those registers to the mean.
