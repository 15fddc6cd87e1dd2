Mutant run 6: service times and a port equivalence proof
========================================================

1 Run
-----

Mutant round 5, a ``signoff run --only mutants`` on the bench of the first mutant record, caught 27 of 30 mutants
over all modules and 20 of 20 in control logic, with one more control mutant proved equivalent by the command.
Three mutants survived.

::

  survivor 6 (all): rtl/orc_clock_gate.sv:12: ... clock inverted at pin CLK of u_line_manager.set_state[56].u_gate.u_gate
  survivor 12 (all): rtl/orc_line_manager.sv:345: u_line_manager.hold_line[6] inverted in 'hold_line[stage] == control_line'
  survivor 26 (all): rtl/orc_allocator.sv:281: 'state == CAPTURE' stuck at 1, in the logic of u_allocator.slot_writes

2 Diagnosis
-----------

Survivor 6 clocks the gate of set 56 from the inverted core clock. The live bits, valid bits and LRU order of set 56
then take each write at the falling edge before the rising edge that should load them, so the registers that read
the set state see the write one edge early. The lookup masks hide a new live bit as recent and a cleared one as
held, and a valid bit set early only turns a miss into a tag hit on a line with no live slot. The one port effect
is the victim choice: a post that waits because all four ways of set 56 hold live reads sends its writeback one
cycle early. The bench checked victims only against a window, because the interface leaves this time free.

Survivor 12 inverts line bit 6 in the stage 0 compare of the hold list against the allocator's line. A copy of the
RTL with the bit inverted in the compare of every slot fails the existing run ``test=forward`` in slots 0 to 6,
which leaves the compare of slot 7. There a completion in slot 7 of the line one bit 6 apart marks slot 7 of the
post's line as held for one cycle. A post whose only free slot is 7 and whose slot check falls in that cycle waits
one cycle, takes the same slot and raises ``post_ready`` one cycle late. The bench did not check when an
uncontended post is taken.

Survivor 26 raises the landing and count write requests of the allocator in every state until they are granted.
Outside the slot writes the done flags are set, so the requests stay low, except after a core reset that ends a
post between its slot choice and its last grant, or after power-up. The mutant then writes the post's landing
entry and a zero count during the reset, into a slot that holds no read. Every slot gets its landing entry and
count again from its own post before it goes live, so no port sequence can show the extra write.

3 Fix
-----

The reference model now holds two service times, counted in edges, and a test arms each check.

=====================  =====  ======================================================================
Constant               Edges  Rule
=====================  =====  ======================================================================
``POST_TAKEN``         6      A post offered to an idle allocator, for a cached queue pair with a free
                              slot, is taken at this edge after the first edge that sees it, when no
                              header is taken two edges before, at or two edges after that edge
``VICTIM_WRITEBACK``   11     A post waiting on four live ways sends the writeback of the first way to
                              lose its last live read at this edge after the completing header
=====================  =====  ======================================================================

Test ``victim_timing`` fills every set with four live reads, lets a fifth queue pair wait, completes one read
with a lone header and checks the writeback edge and queue pair, with the completing way turned from set to set.
Test ``hold_timing`` repeats the completion hold setup of ``test=forward`` and offers posts to the partner lines
in every slot, every bit and every cycle from one before to one after the eight hold stages, each checked at
``POST_TAKEN``. They run as ``+test=full_set,victim_timing`` and ``+test=forward,hold_timing``, so the bench still
has 12 runs. A test that followed a long first test in one run tripped the watchdog, which counted from the start
of the first test through the restart. The restart now starts the count again.

Survivor 26 is proved equal to the RTL at every port by ``make mutant-proofs`` (``tb/proofs.mk``). Two flattened
copies, original and mutant, share every input with clock gates turned into enables, and each step of the model
is a core edge, an APB edge, both or neither. Each flop becomes one register that both copies read and whose next
values must agree, except the allocator's two done flags and the hit datapath of the address unit, which keep one
register per copy under conditions. The macros are boxes. Tag and line banks must see the same pins in both copies
and return the same free data. A landing or count entry becomes stale when the copies write it differently, and
the mutant reads its own free word from a stale entry. The conditions state that no stale entry is live, read
for a hit or made live, and that the extra writes come only in the cycle after a reset edge. From an all-zero
start the base case holds, and 1-induction holds for each of the 168 assertions that remain after the copies'
shared logic merges, each query decided by Glucose in yosys-abc.

4 Result
--------

The runs were first tried on a copy of the RTL, outside the project, in which each mutation is switched on by a
plusarg. The table below gives the two changed runs on that copy.

=================================  ==================================  ==================================
Copy                               ``test=full_set,victim_timing``     ``test=forward,hold_timing``
=================================  ==================================  ==================================
Original                           pass                                pass
Survivor 6                         fail, writeback one edge early      pass
Survivor 12, slot 7                pass                                fail, post taken one edge late
Bit 6 inverted in every slot       pass                                fail in ``forward``, slot 1 for 0
Survivor 26                        pass                                pass
=================================  ==================================  ==================================

``make mutant-proofs`` passed for survivor 26 in 5 min 32 s with three jobs. With the CAPTURE term stuck at 0
instead, a mutant that the bench catches, the target failed with 11 of 168 step queries satisfiable, and with the
bit 6 compare inverted in every slot it failed with 8 of 188.

::

  induction: 8128 latches, 4143 inputs, 109382 gates, 168 assertions
  induction: base case HOLDS
  induction: step holds for 168 of 168 assertions
  induction: PASS
  proof: tb/proofs/capture_term_high.edit PASS, the mutant changes no port

The table below gives the mutant figures of round 5, on the bench of the first mutant record, and of round 6,
with the new runs.

==============================  ===================  ===================
Item                            Round 5              Round 6
==============================  ===================  ===================
Mutants over all modules        27 of 30 (90.0%)     29 of 30 (96.7%)
Mutants in control logic        20 of 20 (100%)      20 of 20 (100%)
Survivors                       6, 12, 26            26
==============================  ===================  ===================

Round 6 caught survivor 6 in ``test=full_set,victim_timing`` and survivor 12 in ``test=forward,hold_timing``. The
command still lists survivor 26, because its own proof cuts the macros out and sees the extra write at their
pins. The proof above answers it. Between the two rounds, ``signoff run --only bench,coverage`` passed all 12
runs, with 100% of lines (439 of 439) and of branches (178 of 178) covered, and ``make bench-all`` passed all 12
runs in 3.7 s.

5 Not checked
-------------

The two service times are figures of the implementation that the interface document does not give. The proof
starts from all-zero flops with ``scan_en`` held at 0, and with landing and count banks whose contents are free
but equal in both copies. It covers survivor 26 alone. Only the mutant, bench and coverage checks of the sign-off
command were run, not the gate-level runs or the rest of sign-off.
