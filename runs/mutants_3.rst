Mutant run 7: the old held mask's compare and the release hold in release 1.1
==============================================================================

1 Run
-----

In release 1.1 the lookup's duplicate test takes its held slots from the new mask of the line's own queue pair,
and the old held mask only hides a retired slot from the live mask. Run eco2-1 found that 43 of the 64 single
stage-and-slot versions of that compare pass the patched bench. The versions were made again on a copy of the
patched RTL outside the project, in which plusargs select the hold stage and slot whose compare
``hold_line[stage] == line_index`` is changed. Each version ran the 12 runs of the patched bench and stopped at
the first failure.

With line bit 0 inverted in the compare, the bench of release 1.1 let exactly the versions of run eco2-1 pass:
slots 3 to 7 at every stage, and slot 2 at stages 0, 2 and 4. Slots 0 and 1 fail in ``neighbour_way``, and slot 2
at stages 1, 3, 5, 6 and 7 fails in ``test=count_forward,count_bank`` by a chance alignment of its traffic. The
same copy with the whole compare inverted, or stuck at 1, left 31 of 64.

2 Fix
-----

``neighbour_way`` tested ways 0 and 1 of set 45 in slots 0 and 1 only. It now goes on through slots 2 to 7 with
way 0 retiring. Both lines fill the slots below with long reads, way 1 keeps a long read in the slot where way 0's
short read retires, and the same four trials run in each slot. The test fails unless every slot was reached. On
slot 5 at hold stage 3 it prints::

  BENCH FAIL neighbour_way: way 0 retires in slot 5, duplicate at 5 cycles: header of the long read of way 1,
  7 cycles on: header of cycle 9357 expected hit, seen miss

``RELEASE``'s count in the release-hold trials was read but only used to find the alignment (design review,
ECO-5). Twelve cycles after its completing header the held read's completion hold is over, so when its header one
cycle before the refill beat gets ``duplicate``, the release hold covered its slot. The held read is the queue
pair's only live read, so such a trial must read found 1 and 1 slot, and the test fails unless one trial checked
it. A copy of the RTL whose count leaves out slots in the completion hold list, which reads 0 slots in this case as
section 5 of the interface document once said, passes all 12 runs of the earlier bench. The new check fails it::

  BENCH FAIL refill_hold release mode 1: RELEASE of qpn 00e961 after a release hold seen at cycle 16301
  expected found 1 and 1 slot, seen found 1 and 0 slots

3 Slot choice under the release hold
------------------------------------

The new queue pair's slot in the release-hold trials is still printed and not checked (design review, ECO-6). The
same copy was built to print the release engine's states, the retires and the allocator's slot choice. The table
below gives the six trials without headers after the refill, in cycles after the held read's header.

==============  ===========  =============  ===============  ===========  ====
Header cycle    Mask step    Release clear  Last hold cycle  Slot choice  Slot
==============  ===========  =============  ===============  ===========  ====
16570           7            9              17               17           1
17412           6            7              15               17           0
18254           6            7              15               17           0
19095           7            9              17               17           1
19937           7            9              17               17           1
20779           7            9              17               17           1
==============  ===========  =============  ===============  ===========  ====

A mask step at 7 cycles meets the retire of the spacer read, which defers the clear to 9 cycles, while a mask step
at 6 cycles clears at 7. Which one happens is set by the phase of the APB crossing within a core cycle. Every trial
shows the same record at the ports: writeback at 11 cycles, refill beat at 13, ``post_ready`` at 21, ``RELEASE``
found 1 and 1 slot, and the ``RELEASE`` write from 8 or 9 cycles before the header to 44 or 45 after it, which
reads 9 and 44 both in a trial that gave slot 1 and in one that gave slot 0. The slot choice can not come earlier, since it follows the refill, and the clear can not come later without a header one cycle after
the held read's. A copy in which the allocator drops a release hold once the line is refilled gives slot 0 in all
six trials and passes both benches, as it must. A copy that also drops the completion holds of a refilled line fails
the completion-hold slot check on both benches.

4 Result
--------

The table below compares the bench of release 1.1 before and after the change, on the copy described in
section 1.

========================================================  ==========  ==========
Item                                                      Before      After
========================================================  ==========  ==========
Line bit 0 inverted, versions that pass all 12 runs       43 of 64    0 of 64
Compare inverted, versions that pass                      31 of 64    0 of 64
Compare stuck at 1, versions that pass                    31 of 64    0 of 64
Count without slots in the completion hold list           passes      fails
Allocator drops a release hold of a refilled line         passes      passes
Release-hold trials with the count checked                0           6
========================================================  ==========  ==========

``make eco2-bench`` passed all 12 runs on the patched RTL, in 2.55 s together. The longest were
``test=full_set,victim_timing`` at 0.87 s, ``test=forward,hold_timing`` at 0.73 s and ``test=release,refill_hold``
at 0.20 s. ``refill_hold`` reported 6 aligned completion trials, 12 aligned release trials, 9 early headers, 2 slot
checks and 6 count checks. ``make eco2-bench-frozen`` failed on the frozen RTL, as it must, with 11 failures, the
first of them::

  BENCH FAIL refill_hold completion mode 0: header of the new qpn 00e4e1 inside the held range of qpn 00e4a1:
  header of cycle 2871 expected miss, seen duplicate

5 Not checked
-------------

The versions and the printing copy were built outside the project, as in mutant run 6. The sign-off mutant run and
the gate-level runs of the patched bench were not run again. The stale marks of hold stages 1 to 4 still cannot
change an outcome (design review, ECO-4), and their versions were not drawn.
