Detailed route trial 4: supply grid and router time
====================================================

1 Method
--------

The routed database of run signoff-1 took 100 minutes of detailed routing at 8 threads, 20 to 28 minutes for
each early iteration. To test the supply grid as the cause, the globally routed database of that run
(``5_1_global_route.odb``) was copied and its grid ripped up (``pdngen -ripup``) and rebuilt with half the strap
density on M5 and M6: M5 every 10.8 um instead of 5.4 um, M6 every 5.4 um instead of 2.7 um. Placement, guides
and every other input stayed the same. Fill went in as in ``flow/route.tcl``, and the detailed router ran two
iterations (``-droute_end_iter 1``) at 8 threads. Two count banks had no M5 strap in the sparse trial grid, which
matters for the supply but not for the router.

2 Result
--------

The table below sets the trial against the same iterations of run signoff-1. The machine carried other jobs
during the trial, so elapsed times favour the reference and processor time is the fairer measure.

=============================  ===============  ===============
Figure                         signoff-1        trial
=============================  ===============  ===============
M5 and M6 pitch (um)           5.4 and 2.7      10.8 and 5.4
V2, V3 and V4 shapes           47,433 / 31,622  27,081 / 18,054
                               / 50,543         / 26,175
Pin access, processor time     27 min           18 min
Iteration 0, processor time    3 h 08 min       2 h 09 min
Iteration 0, elapsed           24.7 min         18.7 min
Violations after iteration 0   11,165           10,144
Iteration 1, processor time    3 h 42 min       3 h 07 min
Violations after iteration 1   1,280            1,162
=============================  ===============  ===============

The via stacks from the M2 rails to the M5 straps account for about a third of the first iteration and a sixth
of the second. The rest of the router's time stays where it was. The violations left after each iteration are
end-of-line keep-outs, rechecks and spacing on M2 and M3, as before:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing       73     10      0    127      0     44      0     27      0     13      0      1
  Recheck              2    167      0    128      0     15      0      0      0      0      0      0
  eolKeepOut           0    246      0     33      0     21      0      3      0      0      0      0

3 Decision
----------

Halving M6 over the macros would raise the drop at their supply pins (plan, power grid), so the frozen grid keeps
M6 at 2.7 um everywhere and M5 at 5.4 um over the macros, and takes M5 to 10.8 um over the standard cells only
(``flow/orc_cache/pdn.tcl``). The core's M5 straps are dropped by pdngen inside a macro grid that draws M5 of its
own, so each macro has a grid whose straps keep the core's phase. This halves the V2 to V4 stacks, as in the
trial (M3 landing shapes 7,884 to 4,503 on VDD), and leaves the macros' M5 and M6 as in run signoff-1. The gain
expected is most of the trial's first-iteration gain. The second suspect, the line manager's packed flop arrays in
the north-west, was not tested. Static IR drop of the new grid is measured by the sign-off run that follows.

4 Run signoff-2
---------------

Run signoff-2 routed with the new grid, but also with the changes of the same commit: 425 ``scan_en`` tree
buffers, chains ordered by clock leaf (about three times the chain wire), 46 clock leaf splits and 2,700 fewer
hold buffers. Its detailed route ended with no violation after seven iterations, as in run signoff-1, and took
no less time. The machine carried other routing and proof jobs throughout.

=============================  ===============  ===============
Figure                         signoff-1        signoff-2
=============================  ===============  ===============
Placed cells at global route   32,930           29,809
Signal wire after routing      391,429 um       418,712 um
Iteration 0, processor time    3 h 08 min       3 h 21 min
Iteration 1, processor time    3 h 42 min       4 h 07 min
Whole route, elapsed           102 min          103 min
=============================  ===============  ===============

With 7% more wire on a loaded machine the grid's gain does not show in the whole run, and this run cannot
separate the two. Router time therefore stays an open item. The line manager's flop arrays remain the untested
suspect.

The sign-off run of run signoff-2 read 2.14% of static drop on VSS, against 2%, at a clock buffer in the count
strip at the north edge (15 mV), where run signoff-1 read 1.25%. The standard cells between the count banks draw
through M5 straps that are now twice as far apart. The decision above does not hold as it stands.
