Route time 2: where the detailed router's violations lie
=========================================================

1 Question
----------

Detailed routing of the frozen block takes 78 to 99 minutes at 10 threads, three quarters of it in iterations 0
to 2 (``route_time_1.rst``). Global usage is 16% with no overflow, so the cost is local. Two suspects were
named: the supply grid, whose M5 straps every 5.4 um carry a V2 to V4 stack down to the rails at every crossing,
and the line manager's flop arrays in the north-west. Trial 4 (``route_4.rst``) halved the M5 and M6 straps and
saved a third of iteration 0's processor time, but the grid that followed from it read 2.14% of drop on VSS in
run signoff-2 and was withdrawn. This record maps the router's violations and tries the stacks alone, on copies
of run signoff-5's global-routed database, which run signoff-6 rebuilt bit for bit.

2 Trials
--------

Every trial ran outside the flow on a copy of ``5_1_global_route.odb``, with the flow's fill and
``detailed_route -drc_report_iter_step 1 -droute_end_iter 1`` at 4 threads, beside run signoff-6. Trial B took
the same database with the V2 to V4 stacks (and their M3 pads) removed at every other M5 strap of each net
outside the macros' halo, 7,430 of 15,811 stacks. The grid's M5 and M6 straps were left as they are. Trial C
checked the supply of that grid with sign-off's ``grid`` and ``ir`` checks on a copy of the frozen final
database. Trial B's cut left some rows in the narrow channels between macros without a stack, which the grid
check rejects, so trial C kept one stack on every rail segment and removed 6,790 of them. The scripts lived
with the trials and are not part of the flow.

======  ========================================  ========  ==========================================
Trial   Database                                  Threads   Question
======  ========================================  ========  ==========================================
A       global route of run signoff-5 as built    4         violations after each iteration, mapped
B       as A, 7,430 rail stacks removed           4         time and violations with a sparser grid
C       final database, 6,790 stacks removed      1         IR drop and connectivity of that grid
======  ========================================  ========  ==========================================

3 Where the violations lie
--------------------------

Trial A repeated the 10-thread run exactly at 4 threads: 11,540 violations after iteration 0 and 1,594 after
iteration 1, in 52 and 56 minutes (3 h 21 min and 3 h 43 min of CPU). Only iteration 1 writes a report with
this option, so the map below is of the 1,594 violations that iterations 2 and 3 then work on. The block was cut
into a north-west region (west of x = 95 um, north of y = 105 um), where the line manager's flop arrays sit, and
the rest of the standard-cell area.

==================  ==========  =========  ===========  ==============  =====================
Region              Cells       Flops      Violations   Per 1,000       Cell area / region
                                                        cells           area
==================  ==========  =========  ===========  ==============  =====================
North-west          12,677      3,121      1,047        82.6            0.49
Rest                17,341      2,179      547          31.5            about 0.10
==================  ==========  =========  ===========  ==============  =====================

Two thirds of the violations lie in the north-west, 2.6 times as many per cell as elsewhere. Eleven of the
twelve 10 um tiles with the most violations are there, with 290 to 410 cells each and a quarter of them flops. By layer
the violations are on M2 (555), M3 (474), M4 (228) and M1 (84), and by kind end-of-line keep-out (506), metal
spacing (461), recheck (205) and cut spacing (161).

The stacks attract violations too. Of the violations on M2 to M4 and V2 to V3, 35.0% lie within 0.3 um of a
stack, against 12.6% of random points in the standard-cell area (2.8 times), and 38.9% against 13.5% in the
north-west.

4 A sparser grid
----------------

Trial B removed 47% of the stacks. Iteration 0 then ended with 7% fewer violations in 9% less CPU time, as the router's own table gives them:

=======================================  ===========  ===========
Iteration 0                              Trial A      Trial B
=======================================  ===========  ===========
Violations after it                      11,540       10,784
M2 violations                            4,845        4,829
M3 violations                            2,410        2,054
M4 violations                            1,989        1,696
CPU time                                 3 h 21 min   3 h 03 min
=======================================  ===========  ===========

The gain is on M3 and M4, around the stacks' landing pads. M2, which carries most violations and most of the
pin access, did not change. Trial C then showed that this grid cannot stand: the grid check passed, but the
static drop on VSS rose from 1.25% to 2.11% (14.8 mV at the count strip's clock buffer, 222.6 um, 149.6 um),
over the 2% limit, and on VDD from 1.39% to 1.76%. The worst drop moved from the tag banks to the count strip
along the north edge.

5 Result
--------

The router's time goes into M2 crowding around the flop arrays of the north-west, whose cells sit five times
as densely as in the rest of the free area. The stacks alone add about a tenth to iteration 0, and the M5 and
M6 straps, by trial 4, about another fifth. A grid thinned over the whole core breaks the IR limit at the count
strip, as in run signoff-2, so any thinning would have to spare the count strip and the tag banks. The first fix to try is to spread the line manager's arrays over more of the north band, with a
lower placement density for that region or padding on its flops, judged by trial A's map at iteration 1. Both
fixes change the frozen database, whose grid the kit update may not change, and need a full run. Neither was
made; the frozen and ECO databases signed off as they are.

Not checked: where the violations lie after iteration 0 (the option writes no report for it), and whether
trial B's gain holds in iterations 1 to 3.
