Run eco-2: kit update ECO with a full route
===========================================

1 Run
-----

Trial eco-2 took the kit update by ECO on the final database of run signoff-2, with the ECO stages of commit
``08bf06e`` run one by one at 4 threads (``eco/0_frozen.tcl`` to ``eco/4_final.tcl``, then ``flow/gds.py``),
with the frozen block's folder, the ECO's folder and the kit update's folder given by environment as
``eco/eco.mk`` gives them. It is a trial: the frozen database of run signoff-2 is not signed off (static IR
failed on its grid), and ``make signoff-eco`` did not run. Stage 3 differs from run eco-1: it removes every
signal wire and routes the whole block again from new global guides, with the frozen flow's layers,
adjustments, fill and iterations, and a new stage, ``3_hold``, mends hold on the extracted wires by Vt swaps.
The machine also ran a frozen flow at 10 threads for most of the trial, so the times below are long.

==============  ==============  ======  =====================================================================
Script          Output          Time    Work
==============  ==============  ======  =====================================================================
0_frozen.tcl    0_frozen.spef   91 s    frozen block extracted with the updated rules and timed
1_replace.tcl   1_replace.odb   21 s    1,757 banned cells replaced by 4,006, legalized with the rest locked
2_repair.tcl    2_repair.odb    126 s   slew, capacitance, setup and hold repair with the updated Liberty
3_route.tcl     3_route.odb     195 min every signal wire removed, global route, fill, detailed route
3_hold.tcl      3_hold.odb      142 s   extraction with the updated rules, hold by Vt swaps
4_final.tcl     6_final.odb     237 s   checks, DEF, netlist, extraction, reports
flow/gds.py     6_final.gds     11 s    GDS
==============  ==============  ======  =====================================================================

2 Changes
---------

The banned instances and their replacements were the same as in run eco-1, since the two frozen runs share
their synthesis:

===================  ======  =====  ==========================================
Banned cell          Before  After  Replacement
===================  ======  =====  ==========================================
XOR2x2_ASAP7_75t_L   498     0      AOI21x1 (A, B, NOR2x1 (A, B))
XNOR2x2_ASAP7_75t_L  766     0      OAI21x1 (A, B, NAND2x1 (A, B))
XNOR2x1_ASAP7_75t_L  1       0      OAI21x1 (A, B, NAND2x1 (A, B))
MAJx2_ASAP7_75t_L    492     0      NAND2x2 (NAND2x1 (A, B), OAI21x1 (A, B, C))
Total                1,757   0
===================  ======  =====  ==========================================

Stage 1 added 4,006 cells, removed 1,757 and rewired 5,557 nets. Stage 2 inserted 9 slew buffers (12 nets)
and 31 hold buffers and moved 20 cells in legalization; it found no setup violation. Stage 3_hold swapped 6
cells to RVT. The block holds 32,098 cells without taps and fill, against 29,809 in run signoff-2. No cell
was resized and no macro, port, pin or supply wire moved (``make check-eco`` on this database: no banned
instance, 24 macros in place, VDD and VSS special wiring unchanged).

3 Route
-------

Stage 3 removed 29,019 signal wires. The global route took 41 s with no overflow, and the detailed route
11,646 s at 4 threads: 49, 67, 42 and 25 minutes for iterations 0 to 3 (11,204, 1,604, 979 and 7
violations), then 0 violations after iteration 6, with 421,028 um of wire. No antenna rule failed. The frozen
block's own route of run signoff-3 took 84 minutes at 10 threads.

4 Timing
--------

Setup is at SS and hold at FF, with 5% OCV and the specification's uncertainties, in the final stage's
functional setting, except the columns of stages 2 and 3_hold, which time ``scan_en`` free as the repairs
do. Before the route the changed nets carry placement estimates at the updated layer RC and the others the
frozen wires extracted with the updated rules.

================  ==========  ==============  ==============  ==============  ==========
WNS (ps)          signoff-2   frozen, update  after repair    routed          final
================  ==========  ==============  ==============  ==============  ==========
SS setup          +60.3       +26.4           +20.4           +18.2           +18.2
SS hold           +16.7       +20.8           +20.8           +4.4            +12.6
FF hold           +5.0        +4.9            +10.0           -9.0            +0.4
================  ==========  ==============  ==============  ==============  ==========

The worst setup path of each pipeline stage at SS, in ps:

=========================  ==========  ==============  ==============  ==========
Pipeline stage             signoff-2   frozen, update  after repair    final
=========================  ==========  ==============  ==============  ==========
t    R1 header             415.3       409.6           409.6           408.1
t+1  tag read              169.1       150.0           150.0           157.6
t+2  R3 tag compare        489.2       472.1           463.2           452.9
t+3  line read, R4         375.9       358.1           353.0           336.1
t+4  R5 range compare      103.9       70.1            20.4            18.2
t+4  landing, count read   313.3       292.6           284.4           305.0
t+5  R6 landing select     124.4       67.8            66.5            36.8
t+6  R7 64-bit add         64.9        26.4            83.5            32.0
t+6  count loop            160.0       144.4           105.0           105.5
t+7  R8 assembly           793.2       786.5           786.5           789.1
t+8  R9 output             844.7       835.7           835.7           812.3
=========================  ==========  ==============  ==============  ==========

The range compare, the landing select and the 64-bit add feel the update most, as the plan expected: the
comparators' XNOR cells and the adder's XOR and majority cells now take two or three levels each. Run
signoff-2 kept less than the plan's 118 ps on two of them, and run signoff-3, whose guard keeps 135.2 and
139.4 ps there, is the database that the ECO is meant to start from.

The final stage found four slew violations on the landing select's inputs, 324 to 356 ps against 320 ps
(``_32706_/B`` and ``_32701_/Y`` among them): ``AO32x1`` cells driving 40 um from the landing banks, whose
slew rose with the new capacitance and the new route. Stage 2 repaired slew with a 10% margin on estimates; it
now uses the frozen flow's 20% global route margin, since every net is routed again after it.

5 Sign-off
----------

``signoff run`` on a copy of ``signoff/orc_cache_eco.toml`` whose files and frozen start point at this
trial's databases (not committed):

::

  FAIL  electrical   11 of 13 items passed, 921 s
        fail slew/func/SS: 4 pins over; worst _32706_/B 0.3561 ns (at most 0.32), _32701_/Y 0.3376 ns (at most 0.32)
        fail slew/shift/SS: 4 pins over; worst _32706_/B 0.3561 ns (at most 0.32), _32701_/Y 0.3376 ns (at most 0.32)
  FAIL  ir           1 of 2 items passed, 1640 s
        fail drop/VSS: 2.1476 % (at most 2), 15 mV at macro_clock_buffer_count_2 (222.588, 149.58)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for eco_trial: run once with --record, and commit it
  SIGNOFF FAIL eco_trial (not signed off): 27 passed; failed: ir, electrical, record; not applicable: antenna, rebuilt, levels, faults

Twenty-seven checks passed, among them equivalence against the frozen synthesized netlist, the frozen items
(ports, pins, pin order, outline, M8 and M9), slack (setup +18.2 ps at SS, hold +0.4 ps at FF), clocks,
routing, DRC, LVS, power (144.4 mW at TT on the workload, against 144.1 mW for the frozen block of run
signoff-3) and the mutants. The static IR miss is the grid of run signoff-2 (2.1426% before the ECO, 2.1476%
after), which runs signoff-3 and later no longer use (1.25% on VSS). The record error follows from the trial's
configuration name, which has no row in ``runs/signoff.csv`` by design.

6 Not run or not checked
------------------------

- The ECO has not run on a signed-off frozen database, and ``make signoff-eco`` has not run.
- The slew margin of stage 2 was changed after this trial and has not been run.
- The scan shift simulation and the SLVT share were not run on this database.
- Timing figures rest on the SRAMs' typical-only views and are estimates.
