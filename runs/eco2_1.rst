Run eco2-1: release 1.1 functional ECO on the kit update's database
====================================================================

1 Change
--------

Release 1.1 gives ``duplicate`` only from a held read of the header's own queue pair (interface document,
section 3.3; plan, section 10). The ECO starts from the kit update's routed database of run signoff-7
(``build/orc_cache_eco/6_final.odb``, MD5 57d9bd4af1), with the kit update's Liberty, placement RC and extraction
rules. The runs below were made on a copy of run signoff-7's build folder with the stage scripts of
``eco/eco2/``, one stage at a time with the environment of ``eco/eco2/eco2.mk``, at 4 to 6 threads beside other
runs.

The RTL patch came first in this run. The bench patch was written from the specification and the review's cases
alone, and its release 1.1 test (``refill_hold``) was run on the frozen RTL, where it failed with this first line::

  BENCH FAIL refill_hold completion mode 1: header of the new qpn 00e461 inside the held range of qpn 00e421:
  header of cycle 583 expected miss, seen duplicate

With the neighbour-way check (below) added at its start, ``make eco2-bench-frozen`` gives, first of its 10
failures::

  BENCH FAIL refill_hold completion mode 1: header of the new qpn 00e521 inside the held range of qpn 00e4e1:
  header of cycle 1740 expected miss, seen duplicate

The run that holds the release 1.1 test is ``+test=release,refill_hold``, since the locked limits allow 12 bench
runs. On the patched RTL every run of the patched bench passes (12 of 12, ``make eco2-bench``), and ``signoff run
--only lock,design,bench,coverage,mutants`` of ``signoff/orc_cache_eco2.toml`` passed all five groups (bench 16 of
16, lines and branches 100%, both mutant bars). Its mutant run left two survivors: the allocator's CAPTURE term of
release 1.0, and one compare of the old held mask (hold stage 3, slot 1), which in release 1.1 only hides a
retired slot from the lookup's live mask. The check ``neighbour_way``, added to ``refill_hold`` for it, fails on
that mutant::

  BENCH FAIL neighbour_way: way 1 retires, duplicate at 5 cycles: header of the long read of way 0, 7 cycles on:
  header of cycle 8439 expected hit, seen miss

Of the 64 single stage-and-slot versions of that compare, 43 still pass the whole bench (slots 3 to 7, and slot 2
at stages 0, 2 and 4). The stale marks of hold stages 1 to 4 cannot change an outcome (design review, ECO-4), so
their mutants, if drawn, would survive as well.

``make eco2-model`` passed both Murphi models from the patched copy: the message model in 84 s and the release
1.1 pipeline model in 263 s (18,633,207 states) against the limit of 300 s, with the machine's load average
about 12 on 15 cores.

2 Patch and repair
------------------

The frozen synthesis script, with the kit update's Liberty in place of the installed one, gave 5,308 flops for the
patched RTL (5,300 frozen) and no banned cell. ``eco/eco2/cones.py`` took the fan-in cones of the 16 registers of
``eco/eco2/registers.txt`` back to 143 register outputs, and stage 1 copied them into the database. The stages
changed the following.

======================================  ======
Change                                  Count
======================================  ======
Cone cells added                        687
Leaf buffers added                      98
Flops added (``SDFHx1``)                8
Registers with a new D input            8
Dead cells removed                      1
Repair cells added                      1
Nets marked for route                   944
======================================  ======

The dead cell is ``hold11560``, the hold buffer on the old R4 input of ``u_lookup.r4_held[2]``; the other old
drivers of R4 still drive the allocator and the live mask. Stage 2 repaired the new logic alone, with every other
cell and net held by dont_touch, on the kit update's extraction for kept nets and placement estimates for the
944 new ones. It found no setup or electrical violation and added one hold buffer, on the scan link from a new flop to its
successor.
Setup and hold stayed those of the kit update (+30.1 ps at SS, +3.4 ps at FF). A first repair without leaf
buffers added every new load to the register outputs themselves, and the incremental global route then ripped
up 299 kept nets around them; with the leaf buffers and no congestion iterations at the incremental end, only
the 944 marked nets lost their wires.

The first place of each new cell was the mean of its neighbours, and detailed placement with every other cell
locked moved them at most 8.2 um. 653 of the 794 new cells landed in one 20 um square at x 60 to 80 um, y 100 to
120 um, in the channel between the middle macro row and the count banks where the hold list, the release engine
and R3 and R4 sit.

3 Route
-------

The plan asks for an incremental route. Three routes of part of the block were tried with
``eco/eco2/route_held.py``: the nets that did not change keep their wires as special wiring for the run (wire
shapes, vias and the router's patches from a DEF), their cell pins are disconnected, and the changed nets are
routed from their incremental global guides. The results were:

==============================================  ======  =============================  ===================
Route                                           Nets    Violations after iterations    Iteration time
==============================================  ======  =============================  ===================
Changed nets only                               944     4,378, 2,887, 2,465            3 to 4 min
And kept nets crossing a new cell on M1 to M3   1,661   5,919                          5 min
And every kept net with a wire in the cells'    6,136   9,748, then 8,010 at 30% of    20 min, 6 threads
box (47.8 to 117.6, 104.9 to 127.6 um)                  the second iteration
==============================================  ======  =============================  ===================

Each was stopped. The violations were shorts, end-of-line keep-outs and spacing on M2 to M7, spread along the new
nets. The cause is the place of the change: the new nets need tracks in the block's most crowded channel, where
the kept wires fill the lower layers, so the router cannot move a neighbour and overlaps it. Widening the route
lets it move neighbours, but the detailed router visits every window of the block in each iteration whatever it
routes, so the widest trial cost as much per iteration as the kit update's full route (25 to 29 minutes at 10
threads in run signoff-7) and converged far more slowly. The ECO therefore takes the kit update's route stage
(``eco/3_route.tcl``), which routes every signal net again from new global guides with the frozen flow's settings,
and its hold stage (``eco/3_hold.tcl``).

The full route started at 02:51 from the repaired database with every signal wire removed, at 6 threads for the
global route and 12 for the detailed route, with the frozen flow's layers, adjustments, fill and 64 iterations. The
global route had no overflow (35,699 nets, 501,816 um). The detailed router's iterations went as below, beside
the frozen block's route of run signoff-8 (10 threads, section 7) for comparison.

=========  ==========================  =========  ==============================
Iteration  Violations, release 1.1     Time       Violations, frozen (signoff-8)
=========  ==========================  =========  ==============================
0          15,073                      22.3 min   11,540
1          3,402                       29.0 min   1,594
2          2,958                       23.3 min   1,147
3          1,003                       12.6 min   19
4          622                         7.5 min    1
5          545                         5.8 min    1
6          470                         5.8 min    0
7          389                         5.0 min
8          382                         6.0 min
9          377                         7.0 min
10         219                         6.0 min
11         179                         4.4 min
12         139                         4.2 min
13         126                         3.9 min
14         126                         6.0 min
15         113                         6.0 min
16         67                          7.5 min
17         67                          12.6 min
18         35                          3.3 min
19         17                          1.5 min
20         7                           0.7 min
21         7                           0.5 min
=========  ==========================  =========  ==============================

The route was still in its detailed route when the run ended, 7 violations after iteration 21, and was stopped with the session, so
no release 1.1 database was written. Its hold and final stages, the GDS and the sign-off have not run.

4 Before and after
------------------

The ECO's final database was not made in this run (section 3), so the table below compares the kit update's
database, as run signoff-7 signed it off, with what the release 1.1 stages measured before the route: the repair
stage's timing on the kit update's extraction for kept nets and placement estimates for the new ones, the bench on
the patched RTL, and the cell counts of stages 1 and 2. Figures of the routed block (extracted timing, skew, slew,
IR drop, SLVT share, power) have no release 1.1 value yet.

==============================  =======================  ============================================
Figure                          Kit update               Release 1.1, before the route
==============================  =======================  ============================================
Setup at SS                     +30.1 ps                 +30.1 ps (repair stage, estimate on new nets)
Hold at SS                      +16.5 ps                 +16.5 ps (same)
Hold at FF                      +3.4 ps                  +3.4 ps (same)
New R4 input, setup at SS       (old mask)               +375 ps (placement estimate, stage 1)
Port-register skew at SS        47.6 ps                  not measured
Worst slew                      294.6 ps                 not measured
Static IR drop at TT            1.39% VDD, 1.26% VSS     not measured
SLVT share                      0.1% (31 cells)          not measured (no SLVT cell added)
Power at TT, workload           144.4 mW                 not measured
Latency                         9 cycles                 9 cycles (bench, patched RTL)
Cycles per header               2.0                      2.0 (bench, patched RTL)
Flops                           5,300                    5,308
Cells added, removed, moved     (kit update: 4,095,      794, 1, 0 (32,356 placed cells
                                1,757, 1)                become 33,149)
Run time                        route stage 91.8 min     synthesis 47 s, patch and repair about 5 min,
                                (signoff-7)              route not finished (section 3)
==============================  =======================  ============================================

5 Sign-off
----------

``signoff run --only lock,design,bench,coverage,mutants`` of ``signoff/orc_cache_eco2.toml`` on the patched RTL
passed all five groups (section 1). The configuration's other groups need the final database and were not run:
``SIGNOFF PASS`` with ``--record``, the release bars, ``make check-eco2``, the ECO's scan shift test and the hand-off
views of the release 1.1 database are still to come. Its ``[frozen]`` table and goals stand as the plan's section
10.2 estimates them and have not been judged.

6 Not run or not met
--------------------

- The detailed route did not finish within the run, so there is no final database, GDS, sign-off or release run
  of release 1.1. The route's violations fell by 12 to 18% an iteration after the fourth, against 19 to 0 in the
  frozen route, and lie in the channel of the change.
- Timing of the new logic rests on placement estimates. The hold margin of the repair (15 ps) has not been seen
  against extraction.
- The new flops' scan links are in the database, but the scan shift test has not run through them.
- The release 1.1 test's alignment for the release hold is judged from the ports, which admit a release clear one
  edge early; the probe build (``-DORC_COVER``), run by hand, confirmed 9 of 12 such trials.
- ``RELEASE``'s count in the release-hold composition is read but not checked on its own (design review, ECO-5).
- The patched pipeline model keeps less than a fifth of its time limit in hand on a loaded machine.
- CI applies the patches with no fuzz and elaborates the patched RTL and bench (``make eco2-lint``), but does
  not run the patched bench, whose build took 13 minutes of one compiler process here; CI at commit ``d45585d``
  with it took 43 minutes on the loaded machine. A patch with one changed context line and an RTL patch with a
  missing semicolon were each seen to fail there.

7 Clean rebuild of the 1.0 databases
------------------------------------

Run signoff-8 took a clean clone of commit ``7e0633c`` through ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=5`` from an empty build folder at a lower priority, from 00:27. The frozen block's databases came out
byte for byte those of run signoff-7 (first ten digits of the MD5 sum: ``1_synth.v`` 04b68d5d99, ``4_2_cts.odb``
92f870d68b, ``5_1_global_route.odb`` bf08f05790, ``5_2_route.odb`` e843408bb5, ``6_final.odb`` f1fd7e3fbd), with
the GDS written at 02:46. The run was then stopped in the frozen block's own checks and the kit update's first
stage, to give the machine to the release 1.1 route, so the kit update's database was not rebuilt, no sign-off ran
in it, and it never reached the release 1.1 stages.
