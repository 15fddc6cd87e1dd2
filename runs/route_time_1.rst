Route time 1: what the router's reports of run signoff-3 show
==============================================================

1 Question
----------

Detailed routing of the frozen block takes 80 to 100 minutes at 10 threads, about half of a full run. This
record reads the global and detailed router's own reports of run signoff-3 (84 minutes, the shortest full route
with the present grid) to find where the time goes. No route was run for it; every figure is from the logs
``5_1_global_route.log`` and ``5_2_route.log`` of that run.

2 Global route
--------------

The global router ended without overflow, and its usage is low on every layer:

=====  ==========  =======
Layer  Resource    Usage
=====  ==========  =======
M2     479,482     23.7%
M3     846,174     25.5%
M4     711,707     19.7%
M5     902,881     11.1%
M6     734,933     21.8%
M7     892,816     1.2%
All    4,567,993   16.2%
=====  ==========  =======

The block is therefore not short of routing resource as a whole; the global router's grid sees no congested
region at all.

3 Detailed route
----------------

The detailed router's iterations, at 10 threads:

=========  ===========  =====================  ===================================================
Iteration  Minutes      Violations at the end  Largest classes at the end
=========  ===========  =====================  ===================================================
pin access 2.6
0          21.6         11,840                 M2 end-of-line keep-out 2,019, M2 recheck 1,878,
                                               M3 recheck 1,122, M4 spacing 604, M2 short 562
1          27.6         1,425                  M2 end-of-line keep-out 267, M3 spacing 207,
                                               M2 recheck 104, M1 spacing 98
2          19.0         1,126                  M2 end-of-line keep-out 192, M3 spacing 186,
                                               M1 spacing 73
3          11.8         30
4 to end   1.1          0
=========  ===========  =====================  ===================================================

Three iterations of about 20 minutes each make up 68 of the 84 minutes, and most violations are on M2 and M3
and, after iteration 0, at M1 (the cells' pins, since M1 carries no signal route). Iteration 2 removed only a
fifth of iteration 1's violations. With a global usage of 16% and no overflow, the cost lies in local pin access
and M2/M3 crowding around some cells, not in the block's routing capacity.

Run signoff-5, with the port-register pass in the tree stage and 3,652 rather than 3,858 hold buffers, gave
the same profile at 10 threads: 2.7 minutes of pin access, then 21.6, 28.0, 22.3 and 12.9 minutes for
iterations 0 to 3 with 11,540, 1,594, 1,147 and 19 violations after them, and 91.5 minutes in all. Its global
route used 16.2% of the resource with no overflow.

4 Suspects and the next test
----------------------------

The router's logs do not say where its violations lie until the end of the run, where none are left. The
suspects, neither tested:

- the line manager's flop arrays, packed in the north-west at a placement density of about 0.62, whose D, SI,
  QN and clock pins crowd M2;
- clusters of hold buffers at the macro inputs and on the SI pins.

The next test writes the router's violations after each iteration (``detailed_route -drc_report_iter_step 1``)
on a copy of a global-routed database, stopped after iteration 1 (``-droute_end_iter 1``), and maps the markers
against the layout picture. It needs about an hour at 4 threads and was not run, because the release run and
an ECO trial held the cores.
