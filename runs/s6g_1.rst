Runs s6g-1 to s6g-3: the 1 GHz grade
====================================

The grade ``orc_cache_s6_1ghz`` is the derivative with release 1.3's RTL, laid out from synthesis on the kit
update's views at a core period of 1,000 ps (plan, section 13). Each run used ``THREADS=4``; the detailed route
used 4 threads in run s6g-2 and 8 in run s6g-3. Slack is at SS with 5% OCV and 35 ps uncertainty, hold with 8 ps;
the flow's figures before the final stage are on estimated wires, and the final stage's on the wires extracted
with the kit update's rules.

1 Run s6g-1: first trial
------------------------

The first trial's settings are those of plan section 13.6. Its placement, tree and global route figures are in
that section. It reached detailed routing with no overflow and +0.8 ps at global route, and its detailed route was
in its seventh iteration when the machine it ran on was replaced with its build folder. It has no routed database.

2 Run s6g-2: second trial from synthesis
----------------------------------------

The second trial (commit ``8f2ce90``, settings of plan section 13.7) ran ``make THREADS=4 s6-1ghz-global_route``
and then ``make THREADS=4 ROUTE_THREADS=4 s6-1ghz-gds`` in the working tree, beside run signoff-11.

==========================  ===========  ===========  ============  ===========
Stage or figure (ps)        Placement    Tree         Global route  Final
==========================  ===========  ===========  ============  ===========
t+4 R5 range compare        +24.0        +40.5        +40.0         +69.4
t+5 R6 landing select       +46.9        +40.7        +35.2         +66.4
t+6 R7 64-bit add           +49.0        +45.8        +93.2         +116.2
t+6 count loop              +43.6        +41.0        +55.0         +81.6
line write                  +62.9        +42.2        +41.1         +75.4
Worst setup at SS           +24.0        +6.1         +2.6          +1.3
Worst hold at FF            --           +10.0        +10.1         +5.2
Worst hold at SS            --           --           +15.0         +11.3
Placed cells                23,650       28,476       29,378        --
==========================  ===========  ===========  ============  ===========

Placement stopped short of its 40 ps margin (RSZ-0062) with 324 SLVT cells (1.4%). The tree added 3,049 hold
buffers. At global route the worst endpoint was the enable of the context link's input clock gate
``u_line_manager.u_in_gate.u_gate_part_1`` from ``ctx_in_valid`` (+2.6 ps): the gate's clock pin sits at 206.8 ps
against about 390 ps at the registers, and repair to 20 ps stopped there. The global route used 15.54% of the
tracks with no overflow (M2 23.7%, M3 25.0%). The detailed route was clean after its fifth iteration (8,926,
1,027, then 46 and 0 violations) in 3,231 s. The route repair found setup +1.3 ps and hold +5.2 ps on extracted
wires with no slew or capacitance miss, swapped no cell to SLVT and 16 to RVT, and ran no routed repair.

Sign-off (``make signoff-s6-1ghz``) failed ``equiv``: 24 registers (``u_line_manager.set_live_read[0]`` to
``[23]``) and one line-bank input (``u_line_ram[3]``, ``wd_in[109]``) differ from the synthesised netlist. The same
check on the stage databases (``signoff run --only equiv`` with the database path changed in a copy of the
configuration) passed on ``3_place`` and ``4_1_scan`` and failed on ``4_2_cts``, ``5_1_global_route`` and
``5_3_repair`` with the same points. A trace of ``set_live_read[0]``'s D cone, buffers left out, in both databases
found one input changed: an inverter that took ``u_line_manager.early_set[5]`` took ``u_allocator.range_hold[8]``
after the tree, and ``range_hold[8]`` is the last flop of chain 2 after the scan reorder. The reorder moves a
chain's tail by the input pin of the first buffer on the way to ``scan_out``, and here that buffer also drove the
old last flop's logic (design review, G-11). The run was stopped there; its timing figures above stand for a
database whose logic is wrong in those cones.

3 Run s6g-3: second trial with the scan tail fixed
--------------------------------------------------

Run s6g-3 took run s6g-2's placement and scan databases and ran the tree stage again with
``tail_stops_at_shared`` in the grade's scan settings (commit ``d194846``), then ``make THREADS=4 ROUTE_THREADS=8
s6-1ghz-gds`` and ``make THREADS=4 SIGNOFF_JOBS=6 signoff-s6-1ghz`` with the pending rows of the bench fault
(section 4). The scan database was rebuilt from the same inputs and the tree's timing is that of run s6g-2. Sign-off's
``equiv`` passed on the new tree database alone and then on the final database.

==========================  ===========  ============  ===========  =========================
Stage or figure (ps)        Tree         Global route  Final        Derivative at 1,176 ps
                                                                    (run s6-5, final)
==========================  ===========  ============  ===========  =========================
t+4 R5 range compare        +40.5        +41.1         +68.9        +167.2
t+5 R6 landing select       +40.7        --            +123.5       +256.6
t+6 R7 64-bit add           +45.8        --            +119.2       +186.2
t+6 count loop              +41.0        --            +75.8        +155.6
line write                  +42.2        --            +77.0        --
Worst setup at SS (flow)    +6.1         +20.5         +23.1        +52.4 (register paths)
Worst hold at FF (flow)     +10.0        +9.7          +0.4         --
Placed cells                28,476       29,064        29,064       28,567
==========================  ===========  ============  ===========  =========================

A dash is a figure that was not copied from the stage's report before the next stage overwrote it. The global
route had no overflow. The detailed route was clean after its seventh iteration (9,334, 1,025, 653, 34, 2, 2 and 0
violations) in 1,948 s at 8 threads, beside the release bars and hand-off of run signoff-11. The route repair read
setup +23.1 ps and hold +0.4 ps on extracted wires with no slew or capacitance miss, swapped 18 cells to RVT and
none to SLVT, and ran no routed repair.

Sign-off, ``make THREADS=4 SIGNOFF_JOBS=6 signoff-s6-1ghz`` from 13:41:08 to 13:52:51 UTC on 2026-12-23::

  own check s6g_floorplan: pass       own check s6g_xcheck: pass
  own check s6g_slvt_share: pass      own check s6g_latency: pass
  own check s6g_scan_shift: pass      own check s6g_fault_bracket: pass
  own check s6g_banned: pass
  SIGNOFF OPEN orc_cache_s6_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item is the locked bench's ``registers,status_fault`` run, which faults on its own schedule at 1.000 ns
(section 4). The run before it, without the gatesim rows, gave ``SIGNOFF FAIL`` with the same items and gatesim
failed on the same run of both netlists.

The grade against the derivative (sign-off figures; the derivative's from run s6-5 at 1,176 ps):

===================================  ======================================  ======================================
Figure                               Grade, run s6g-3 (1,000 ps)             Derivative, run s6-5 (1,176 ps)
===================================  ======================================  ======================================
Setup at SS                          +16.0 ps (``post_valid`` to the post    +49.6 ps
                                     gate's enable); +23.1 ps on register
                                     paths (flow)
Setup at TT and FF                   +124.1 ps, +186.5 ps                    --
Hold at FF, TT and SS                +5.3, +10.7 and +13.4 ps                +5.0 ps at FF, +23.5 ps at SS
SLVT cells                           533 of 29,064 (1.8%)                    131 of 28,567 (0.5%)
Placed cells, cell area              29,064; 4,177.6 um2 of standard cells   28,567
                                     in sign-off's count
Utilization                          53.6%                                   53% at global route
Power at TT, workload                139.0 mW, 132.1 mW of it the macros     118.5 mW, 112.7 mW the macros
Static IR drop at TT                 VDD 1.66% (11.6 mV), VSS 1.59%          VDD 1.42%, VSS 1.36%
                                     (11.1 mV), at ``u_count_ram[2]``
Clock slew at TT                     54.4 ps                                 52.4 ps
Worst data slew                      244.6 ps at SS                          240.1 ps at SS
Port-register skew (window 50 ps)    35.0 ps at SS, 26.2 at TT, 21.4 at FF   27.8, 22.1, 19.0 ps (window 58.8 ps)
Clock latency, mean at SS            348.7 ps                                346.7 ps
Detailed route                       7 iterations, 1,948 s at 8 threads      4 iterations, 1,333 s at 10 threads
DRC, LVS, routing                    0 violations; pass                      0 violations; pass
===================================  ======================================  ======================================

``make -j4 THREADS=2 views-s6-1ghz`` wrote the grade's views once the timing-model script dropped the second
table template that ``write_timing_model`` gives ``desc_valid`` here; ``make model-accuracy-s6-1ghz`` passed with
0 failures (at most 1.2 ps optimistic, at 40 fF). The routed picture is ``doc/images/orc_cache_s6_1ghz_routed.png``.

4 The locked bench at 1,000 ps
------------------------------

The grade's bench, built by ``make s6-1ghz-bench`` at 1.0 ns, passes 11 of its 12 runs. ``registers,status_fault``
stops on the bench's own schedule::

  step at cycle 8861: clear and descriptor in one cycle: a trial every 1 apb_clk cycles, 10 clk cycles
  ERROR cycle 9143: bench fault: apb_clk edge 889 already passed, now 914

The test spaces its trials by the shortest interval that holds whole numbers of both clock periods, 147
``apb_clk`` cycles at 1.176 ns and 1 at 1.0 ns, which is shorter than one trial. Sign-off's bench, coverage,
mutants and gatesim all run this test, so none of them can pass while the bench is locked. ``signoff/pending``
lists each with the cause. ``make s6-1ghz-fault-bracket`` runs the same test at 0.98 and 1.02 ns, where the
interval is 49 and 51 cycles and the sweep runs (the clear falls 9 cycles after its write begins, in both); with
``S6G_FAULT_PERIODS=1.0`` it fails as sign-off's bench does. The bench at other periods is given in the design
review's item G-10.

The slot swaps of item G-10 were traced with the bench's own trace, on the grade's bench binary built at commit
``01b70ff`` (``Vorc_cache_tb +test=short_reset +period_ns=0.99 +trace``). The read that fails first was offered
in cycle 2169, during a step whose three ``CONTROL`` writes toggle ``enable`` before its core reset pulse, and
taken in cycle 2236::

  step at cycle 2155: 3 CONTROL writes, then rst_n low for 30 ns from 1.5 ns after an apb_clk edge
  trace 2167: post read 92 (qpn 0514c3 psn 9711cb span 3 length 1089) slots 00000001 (start 2126)
  trace 2236: post read 93 (qpn 458185 psn 87ba49 span 8 length 8189) slots 00000001 (start 2169)
  ERROR cycle 2246: descriptor of header at cycle 2237
      expected addr=000073ddee3d1496 key=390bb2ab bytes=1024 slot=0 op=b4 hit=1 cpl=0 dup=0 miss=0 err=0 ovr=0 rsv=0
      seen     addr=000073ddee3d1496 key=390bb2ab bytes=1024 slot=1 op=b4 hit=1 cpl=0 dup=0 miss=0 err=0 ovr=0 rsv=0

The model gives the read slot 0, the lowest slot free at the handshake in cycle 2236. The design gives it slot 1,
the lowest free when the post's line was read, before enable fell and before slot 0 was freed, as the interface
document states (section 4.1). The run's 13 errors are descriptors of this read and of one read of the same kind
in a later step (step at cycle 6003 with three ``CONTROL`` writes; read 245 offered in cycle 6017 and taken in
cycle 6084), each with slots 0 and 1 swapped. The design's own slot choice was not traced in a waveform.
