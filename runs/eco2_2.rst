Run eco2-2: release 1.1 routed, repaired for setup and signed off
=================================================================

1 Start
-------

The machine of run eco2-1 was replaced, and its build folder went with it. This run started from an empty build
folder: ``make eco2 THREADS=6 ROUTE_THREADS=10`` in the working tree of commit ``09a0cdd`` built the kit update's
files, the patched copy and its synthesis, the frozen flow, the kit update's ECO and the release 1.1 stages, with
nothing done by hand, from 08:41 to 10:55, on an otherwise idle machine of 15 cores. Commit ``09a0cdd`` adds the
spreading of section 2 to the repair stage; no other stage changed since run eco2-1.

The 1.0 databases came out byte for byte those of runs signoff-7 and signoff-8 (first ten digits of the MD5 sum):

========================================  ==========  ==========================
File                                      MD5         Same as
========================================  ==========  ==========================
``build/orc_cache/1_synth.v``             04b68d5d99  signoff-7, signoff-8
``build/orc_cache/4_2_cts.odb``           92f870d68b  signoff-7, signoff-8
``build/orc_cache/5_1_global_route.odb``  bf08f05790  signoff-7, signoff-8
``build/orc_cache/5_2_route.odb``         e843408bb5  signoff-7, signoff-8
``build/orc_cache/6_final.odb``           f1fd7e3fbd  signoff-7, signoff-8
``build/orc_cache_eco/2_repair.odb``      220df5d2f8  signoff-7
``build/orc_cache_eco/3_route.odb``       2e0f8b4553  signoff-7
``build/orc_cache_eco/6_final.odb``       57d9bd4af1  signoff-7
========================================  ==========  ==========================

Stage times on the idle machine: the frozen detailed route 1,823 s (30.4 min) at 10 threads, the kit update's
route stage 1,913 s (31.9 min), against 78 to 99 and 84 to 102 minutes beside other runs before.

2 Spreading the new cells
-------------------------

Run eco2-1's full route converged slowly, with its violations in the channel of the change. The patch stage puts
each new cell at the mean of its neighbours and the legalizer takes it only to the nearest free site, so the new
cells clump. ``scripts/cell_density.py`` measures standard-cell area (taps included, fill left out) over the free
area of each 10 um square:

=========================================  ===================================  =================================
Database                                   Square x 70-80, y 110-120 um         Densest square
=========================================  ===================================  =================================
Kit update (``orc_cache_eco/6_final``)     0.63                                 0.80 (x 80-90, y 120-130)
After the patch stage (``1_patch``)        0.94, 323 new cells                  0.94 (that square)
After the repair stage (``2_repair``)      0.73, 102 new cells                  0.82 (x 80-90, y 120-130, 28 new)
=========================================  ===================================  =================================

The repair stage now spreads the new cells once before its repair: every kept cell locked, global placement from
the patch's places (``-skip_initial_place``) at density 0.60 with four sites of padding each side, then
legalization with one site of padding on the new cells. The largest move was 3.4 um. The stage's comment gives
93% and 81% from a measurement of the same placement on the replaced machine by an earlier counting; the figures
above are this run's. Before the stage was committed, global placement at densities 0.70, 0.60 and 0.50 without
padding was tried on that machine and left the densest square at 0.86, 0.83 and 0.81; those trial figures were
not measured again here.

Repair then found the same as in run eco2-1: no setup or electrical violation and one hold buffer, setup +30.1 ps
at SS and hold +16.5 ps at SS and +3.4 ps at FF. The stage took 65 s.

3 Route
-------

The route stage is the kit update's (``eco/3_route.tcl``): every signal net loses its wires and is routed from new
global guides with the frozen flow's layers, adjustments, fill and 64 iterations. Global route: no overflow, 35,699
nets, 507,388 um, 10 extra iterations (25 s). The detailed router's iterations, beside run eco2-1's without the
spreading and the frozen block's route of run signoff-8:

=========  ===========================  ============================  ==========================
Iteration  Release 1.1, spread (eco2-2)  Release 1.1, clumped (eco2-1)  Frozen (signoff-8)
=========  ===========================  ============================  ==========================
0          13,102                       15,073                        11,540
1          1,933                        3,402                         1,594
2          1,526                        2,958                         1,147
3          52                           1,003                         19
4          8                            622                           1
5          3                            545                           1
6          2                            470                           0
7          2                            389
8          0                            382
21                                      7 (stopped with the run)
=========  ===========================  ============================  ==========================

The detailed route ended with 0 violations and no antenna violation in 2,413 s (40.2 min) at 10 threads on the
idle machine; the whole stage took 2,448 s.

4 Setup after the route
-----------------------

The hold stage (``eco/3_hold.tcl``) swapped 9 cells to RVT for hold (FF hold -4.2 to +3.5 ps) and 6 drivers to a
faster flavor for slew. Its extraction showed one setup miss at SS: -26.0 ps at ``u_address.r7_address[63]``, a
path of the 64-bit add, from ``u_address.r6_byte_offset[11]``. On the kit update's database the same endpoint had
+101.9 ps. The route is not timing driven, and the new guides gave the landing net from ``_21238__eco2``
(``AOI21x1``) to the flop 20.6 fF against 8.9 fF before, with 261 ps of slew and 134 ps of cell and wire delay
against 65. A trial sign-off on that database (``signoff run`` into its own folder) failed slack on that path
alone, -0.025965 ns, 1 of 13,533 endpoints, and passed the groups that it reached before it was stopped
(placement to frozen).

A new stage, ``eco/eco2/3_setup.tcl`` (``make eco2-setup``), takes the hold stage's database, extracts it, and on
each path below 10 ps of setup slack gives the slowest cell that is neither a register, a clock gate nor on a clock
net its next faster flavor (RVT to LVT, LVT to SLVT), when every path through the cell keeps 20 ps of hold. Like
the hold stage, it swaps masters of the same footprint and pins, so no wire changes. Three passes swapped three
cells to SLVT (``_21238__eco2``, ``_21230_``, ``place6135``): setup at SS -26.0, -1.9, +6.1, +25.8 ps; hold
unchanged (+12.6 ps at SS, +3.5 ps at FF). The stage took 60 s, the final stage 102 s and the GDS 3 s.

The final stage's report then gave the rows below (flow's own timing on extracted wires).

====================  =========  =========
Corner and check      WNS (ps)   TNS (ps)
====================  =========  =========
Slow setup            +25.8      0
Slow hold             +12.6      0
Fast hold             +3.5       0
Fast setup            +211.0     0
====================  =========  =========

A make fault showed here: ``make eco2`` remade the final database and DEF but left the GDS of the earlier final
stage, because the DEF was a target without a recipe. The GDS rule now names the database too, and the next
``make eco2`` wrote the GDS of the final database (MD5 a3558d15b1).

5 Sign-off
----------

Own checks on the final database, ``make check-eco2 eco2-scan-shift``: ``CHECK ECO PASS`` (no banned cell, 24
macros in place, VDD and VSS special wiring unchanged), and ``SCAN SHIFT PASSED`` through all nine chains, with
the lengths that the final stage traced:

=======  ========  ======  ====================================
Chain    Clock     Flops   Change against the kit update
=======  ========  ======  ====================================
0 to 2   ``clk``   650     none
3        ``clk``   656     six new flops
4        ``clk``   651     two new flops
5 to 7   ``clk``   649     none
8        ``apb_clk``  104  none
=======  ========  ======  ====================================

``signoff run signoff/orc_cache_eco2.toml -j 10`` on the database before the setup stage, stopped after the frozen
group, gave the slack failure of section 4, and its ``frozen`` group passed with the ``except`` list as committed
(clock_tree: 8 changes allowed, the new flops; placement: 1, ``hold11560``; no name that matches no change). The
first full run on the final database, ``signoff run --record -j 12``, failed one group: ``routing``, with "nothing
fails under the pending row orc_cache_eco2:routing: remove the row". With that row gone from ``signoff/pending``,
the run again:

  ``SIGNOFF PASS orc_cache_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

in 510 s, and ``make release-eco2`` on the same build:

  ``SIGNOFF PASS orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``

The goals of the configuration (plan, section 10.2) read: cells added 794 (at most 1,000), removed 1 (100), moved
0 (0), nets rerouted 22,483 (36,000); sign-off also counts 18 cells resized. Mutants: both bars passed, one
survivor (the allocator's CAPTURE term of release 1.0, as in run eco2-1's mutant run). DRC ran the deck on 100 of
the die's 496 windows, as the command does by default, with 0 markers in judged rules.

Hand-off views of the final database, ``make views-eco2 THREADS=2`` then ``make model-accuracy-eco2 THREADS=2``
beside the other runs: every view written, each Liberty model in a session of its own corner, and the models
against the block at 4,124 times a corner, "0 failures": at most 1.1 ps optimistic and 1.2 ps pessimistic, both at
40 fF, with no driving cell (the check's bar). With the constraints' driving cell, which the check reports beside
it, the models read up to 6.7 ps optimistic at SS on early clock-to-output, as the 1.0 models do (README, open
items).

6 Before and after
------------------

The kit update's figures are those of run signoff-7 (its ``signoff run --record``); release 1.1's are this run's
``signoff run --record`` unless named otherwise.

==============================  ==================================  ==================================================
Figure                          Kit update (signoff-7)              Release 1.1 (eco2-2)
==============================  ==================================  ==================================================
Setup at SS                     +30.1 ps, a register path (add)     +23.6 ps, ``ctx_out_ready`` to the out gate's
                                                                    enable; +25.8 ps on register paths (final stage)
Hold at SS                      +16.5 ps                            +12.6 ps
Hold at FF                      +3.4 ps                             +3.5 ps
Port-register skew, SS/TT/FF    47.6, 35.9, 29.4 ps                 40.0, 29.4, 24.2 ps (limit 58.8)
Clock slew at TT                46.5 ps                             47.5 ps (limit 60)
Worst data slew at SS           294.6 ps                            315.5 ps at ``_32589_/D`` (limit 320)
Static IR drop at TT            1.39% VDD, 1.26% VSS                1.39% VDD, 1.26% VSS
SLVT cells                      31 (0.1%)                           40 (0.1%; 6 for slew, 3 for setup), counted in
                                                                    the final netlist
Power at TT, workload           144.4 mW                            144.5 mW
Latency                         9 cycles                            9 cycles (bench)
Cycles per header               2.0                                 2.0 (bench)
Frozen figures                  ports, pins, outline, clock tree,   0 changes beyond the listed except (8 new clock
                                placement, M8, M9 of the frozen     sinks, 1 removed cell) against the kit update
                                block                               
Cells added, removed, moved     4,095, 1,757, 1                     794, 1, 0 (18 resized)
Nets rerouted                   every signal net                    22,483 counted by sign-off (every signal net's
                                                                    wires were destroyed and routed again)
Run time                        route stage 31.9 min (this run's    all stages 51 min: synthesis 36 s, patch 327 s,
                                rebuild; 91.8 min in signoff-7,     repair 65 s, route 40.8 min, hold 57 s, setup
                                loaded)                             60 s, final 102 s, GDS 3 s
==============================  ==================================  ==================================================

The worst data slew rose by 21 ps and stands 4.5 ps under the limit. The hold stage's slew pass swaps the
driver of each load pin above 294.4 ps (the limit less 8%) on the flow's extraction. On the new wires 23 pins
read above it; ``_32589_/D`` read 354.4 ps, its driver ``_32588_`` (``AO32x1``) went to SLVT, and the second
pass read 315.5 ps with no faster flavor left, so the pin keeps less than the stage's margin.

7 Not run or not met
--------------------

- The route is a full reroute, not the incremental route that the plan first asked for; the cause is in run
  eco2-1, section 3, and the spreading of section 2 was tried only before a full route, not before a route of the
  changed nets among the kept wires.
- The setup stage swaps flavors only. It has no sizing or buffering, and its hold guard is judged in the flow's
  session, not by sign-off.
- The spreading's density and padding were chosen from the trials of section 2 on one database; no other value was
  routed.
- Worst data slew keeps 4.5 ps to its limit, under the hold stage's own 8% margin, since the driver is already
  SLVT and the stage neither sizes nor buffers (section 6).
- ``make eco2-bench-frozen`` and the patched models were not run again in this run; they ran in run eco2-1 on the
  same patches.
