Route time 3: the line manager's flop arrays spread
===================================================

1 Question
----------

Route time 2 (``route_time_2.rst``) found two thirds of the violations left after iteration 1 of detailed
routing in the north-west, where the line manager's flop arrays sit at five times the cell density of the rest of
the free area, and named spreading them as the fix to try. This trial spreads them and asks whether the router
then needs less time, judged by the same detailed-route trial.

2 Trial
-------

Trial D ran the frozen flow in a clean clone of commit ``d68b224`` with one change, the global placement's target
density in ``flow/orc_cache/place.tcl`` lowered from 0.62 to 0.30, through ``make
build/orc_cache/5_1_global_route.odb THREADS=5``. The flow's global placer packs cells up to its target density
and leaves the rest of the free area empty, so a lower target spreads every cluster, the flop arrays first. Its
global-routed database then went through the same detailed-route trial as trial A of route time 2: the flow's
fill and ``detailed_route -drc_report_iter_step 1 -droute_end_iter 1`` at 4 threads, beside the detailed route
of run signoff-7, which rebuilt trial A's database bit for bit. The trial script and the region count lived with
the trial and are not part of the flow. The region split is that of route time 2: the north-west is west of
x = 95 um and north of y = 105 um. Cells are counted without taps, fill and macros.

3 Results
---------

======================================  =================  =================
Figure                                  Trial A (0.62)     Trial D (0.30)
======================================  =================  =================
Cells in the north-west                 12,707             7,820
Flops in the north-west                 3,218              1,796
Cell area in the north-west             2,250 um2          1,339 um2
Placed cells after global route         30,018             30,125
Global-route wire length                477,308 um         530,960 um
Global-route usage, overflow            16.2%, 0           18.3%, 0
Setup WNS at global route, SS           +40.7 ps           +1.9 ps
Hold WNS at global route, FF            +5.5 ps            +10.0 ps
Violations after iteration 0            11,540             10,199
M2 violations after iteration 0         4,845              4,112
Iteration 0, CPU                        3 h 21 min         3 h 36 min
Violations after iteration 1            1,594              980
  in the north-west                     1,047              288
  in the rest                           547                692
Iteration 1, CPU                        3 h 43 min         4 h 11 min
======================================  =================  =================

Trial A's figures are those of route time 2, except the region counts of cells, flops and area, which the trial's
count script took from run signoff-7's global-routed database (the same file) with the same split. Trial D's
iteration 1 ran at a lowered priority, beside the end of run signoff-7's route and then that run's sign-off and
ECO; its processor time is therefore an upper bound.

Spreading took two fifths of the cells out of the north-west, and the violations left after iteration 1 there fell
from 1,047 to 288. Elsewhere they rose from 547 to 692, with 11% more wire. After iteration 1 the block holds 39%
fewer violations, which shortens iterations 2 and on; in run signoff-7, whose route ran beside this trial,
those took 40 of the route's 94 minutes, and iterations 0 and 1 took 25 and 29. Iterations 0 and 1 did not get faster: their processor time is that of a first pass over every net and
a full rip-up of the block, and it stayed the same or rose.

4 Result
--------

The flop arrays' crowding is the cause of the violations that survive iteration 1, and spreading them removes
most of those. It does not touch the first two iterations, over half of the route's time, which follow the
block's whole wiring: 30,000 cells and 24 macros on ASAP7's M2 to M4 rules. At 0.30 the saving is at best part of
the rest, a fraction of 40 minutes, and it costs 39 ps of setup at global route and 11% of wire, on a
block whose 64-bit add keeps 30.1 ps after the kit update. The frozen database was not changed. A narrower fix,
padding or a lower density on the line manager's flops alone, was not tried.

Not checked: iterations 2 and on of trial D, and so its total route time; timing of trial D after the tree's
hold repair on extracted wires.
