Run eco-1: kit update ECO on the routed block
=============================================

1 Change
--------

The kit update bans every XOR2, XNOR2, MAJ, MAJI, FA and HA cell and the INVxp33 and INVxp67 inverters in all
three Vt flavors, and raises wire capacitance on M1 to M7 by 12% in the placement RC and in the extraction
rules. Run eco-1 takes the update by ECO on the routed database of run signoff-1, with outline, macros, pins and
power grid unchanged. The stages are scripts in ``eco/`` on a copy of that database, run by hand at 4 threads;
``make eco`` runs the same scripts from ``eco/eco.mk`` and was only dry-run (``make -n``).

The stages and their outputs are listed below.

==============  ===============  =====================================================================
Script          Output           Work
==============  ===============  =====================================================================
0_frozen.tcl    0_frozen.spef    frozen block extracted with the updated rules, timed, no database
1_replace.tcl   1_replace.odb    banned cells replaced, new cells legalized with the rest locked
2_repair.tcl    2_repair.odb     slew, capacitance, setup and hold repair with the updated Liberty
3_route.tcl     3_route.odb      incremental global route, detailed route of the changed nets, fill
4_final.tcl     6_final.odb      checks, DEF, netlist, extraction with the updated rules, reports
==============  ===============  =====================================================================

2 Replacement
-------------

The frozen database holds four of the banned cells. Each instance is replaced by cells of the same Vt flavor at
its own place, and the old cell and the wires of its nets are removed, as the table shows.

===================  ======  =====  ==========================================
Banned cell          Before  After  Replacement
===================  ======  =====  ==========================================
XOR2x2_ASAP7_75t_L   498     0      AOI21x1 (A, B, NOR2x1 (A, B))
XNOR2x2_ASAP7_75t_L  766     0      OAI21x1 (A, B, NAND2x1 (A, B))
XNOR2x1_ASAP7_75t_L  1       0      OAI21x1 (A, B, NAND2x1 (A, B))
MAJx2_ASAP7_75t_L    492     0      NAND2x2 (NAND2x1 (A, B), OAI21x1 (A, B, C))
Total                1,757   0
===================  ======  =====  ==========================================

The table in ``eco/cell_map.tcl`` also maps MAJI, FA, HA and the two inverters, which the block does not use.
``eco/check_map.tcl`` proves each of the 39 banned masters of ``banned.txt`` equal to its replacement with a
Yosys miter and SAT, from the functions in the kit's typical Liberty:

::

  eco map: pass XOR2x2_ASAP7_75t_L, 2 cells: NOR2x1_ASAP7_75t_L, AOI21x1_ASAP7_75t_L
  eco map: pass MAJx2_ASAP7_75t_L, 3 cells: NAND2x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L, NAND2x2_ASAP7_75t_L
  eco map: 39 of 39 banned masters proven equal to their replacement

The same check on ``tests/cases/eco_wrong_map.tcl``, whose XOR2 ends in an OAI21 and whose HA leaves out CON,
fails 12 masters (every XOR2 and HA) and exits with an error, as the ``eco-map`` target requires.

The sign-off command's equivalence check, run with a copy of the ECO's sign-off configuration pointed at this
run's files (``--only equiv,routing``), proves the final netlist equal to the frozen synthesized one:

::

  PASS  equiv        6 of 6 items passed, 48 s
          note: compared only with scan_en = 0

Stage 1 added 4,006 cells, removed 1,757 and rewired 5,540 nets in 24 s, its incremental global route
included. Legalization moved only the new cells, by 7.1 um at most. Stage 0 took 2.0 minutes.

3 Repair
--------

Extraction drops the router's patches from the wires of the database that it runs on: in the first 3,000 nets
of the frozen database 1,234 patches were counted, and none after a stage had extracted and saved. The first
attempt saved such databases, so stage 0 now extracts the frozen block without writing a database, and stage 2
reads its SPEF for the nets that kept their wires. Reading a SPEF clears every placement estimate, so the
5,540 nets without wires are estimated one by one after it, at the updated layer RC.

Without a slew margin ``repair_design`` found 11 violations and left the scan_en tree's SE pins at up to
383 ps against the Liberty limit of 320 ps. With a margin of 10% it found 33 and left none on the estimate,
but section 5 shows that this did not hold on extracted wires. Hold is repaired to 10 ps to cover the changed
nets' move from estimate to extraction. The stage took 2.5 minutes; its changes are listed below.

======================  ========  ======  ==============
Stage 2 change          Cells     Nets    Tool line
======================  ========  ======  ==============
Slew buffers            34        33      RSZ-0038
Hold buffers            241               RSZ-0032
Resized                 1                 RSZ-0039
Setup repair            0                 RSZ-0098
Moved by legalization   30
Nets rewired                      537
======================  ========  ======  ==============

4 Route
-------

The frozen block's full detailed route took 101.8 minutes at 8 threads (stage 5_2 of run signoff-1), and the
route repair of that run, after 208 changed cells, was as slow. Its log shows why: pin access ran for every
instance (3:43), track assignment took every guide of the block (154,864 vertical wires, as in the full route),
and the first iteration reached 10% after 3:34, the full route's pace.

The router's own options limit little: ``-droute_end_iter`` stops after a given iteration and
``-no_pin_access`` skips pin access, but no option restricts the nets or the area. Four probes on the frozen
database at 4 threads, with the wires of 21 nets removed, found what dominates:

======  ==============================================  ==============================================
Probe   Other nets                                      Result
======  ==============================================  ==============================================
1       as routed                                       154,674 wires assigned, 10% of iteration 0 at 5:10
2       global guides removed                           108 wires assigned, 10% of iteration 0 at 5:34
3       made special, no copy of their wires            iteration 0 in 8 s, their wires not seen, crash
4       special, cell pins disconnected                 72 s, no crash
======  ==============================================  ==============================================

Each iteration rips up and routes again every regular net in every window of the block, whatever its guides or
wires, so the cost of an ECO follows the block's size and not the change. Stage 3 therefore holds every net
that did not change: it is made special for the run, its wires are copied as special wires (path shapes from
the wire, patches from a DEF of the block), its own wires are detached and its cell pins disconnected, and all
of it is put back after the route. Each of these steps answers a failure seen in run eco-1: the router rejects
guides on a special net (DRT-0218), crashes writing access points for pins on special nets (signal 11 in
``drt::io::Writer::updateDbAccessPoints``), and destroys the wires of every special net (35,459 wires before a
probe, 21 after).

The global router routes only nets that change in its own session, so nets created by stages 1 and 2 got no
guides in stage 3 and were left unrouted. Stages 1 and 2 now run between ``global_route -start_incremental``
and ``-end_incremental`` themselves. The incremental global route also removes the wires of nets that it
routes again: marking the 57 nets of pass 2 by moving their cells left 1,549 more nets without wires, which
pass 2 then routed.

Violations against held wires do not clear in later iterations (14 left after iteration 4, and the stubborn
tile iterations then took about 7 minutes each), so a pass stops after iteration 5. The nets that the router's
report names, held ones too, get new guides and are routed again in a second pass.

The run that produced the final database held 31,948 nets (531,340 shapes and 46,131 patches) and routed
6,056 changed nets. Its router lines at 4 threads were:

==================  ==========  ===========  =====================================
Step                Minutes     Violations   Note
==================  ==========  ===========  =====================================
Pass 1 pin access   6.5                      every instance, as in a full route
Iteration 0         8.6         3,479        32,439 vertical wires assigned
Iteration 1         11.9        681
Iterations 2 to 5   4.1         39
Pass 2 pin access   5.7
Pass 2 iterations   17.4        5            57 report nets and the nets whose wires
                                             the global router removed, 11,779 wires
==================  ==========  ===========  =====================================

Pass 1 took 31.9 minutes in all, against 101.8 for the frozen full route at twice the threads, and the second
session 23 minutes to pass 2's checkpoint. Stage 4 took 3.6 minutes and the GDS 6 s. Pin access
and the first two iterations dominate: both iterations still sweep every window of the block, and pin access
runs for every instance each pass. The five violations after pass 2 (one short on M3 between ``_05998_`` and
``net6874``, three end-of-line keep-outs and one end-of-line spacing) are left in the database, and the
sign-off routing check finds many more (section 6).

A third pass stopped with DRT-0218 on clock buffer nets, whose guides the incremental global router had
replaced, and its fallback left nets unrouted, so the stage ended with an error; the script now stops after
two passes. A fault in the script's second pass (ODB-0359, a move of a fixed macro while marking nets) had
already stopped the full run after pass 1; the script now skips fixed cells. Passes 2 and 3 were run from pass 1's checkpoint with the same code, and the
database was finished (fill, supply connection, antenna check, all nets routed) from pass 2's checkpoint.

5 Timing
--------

Setup is at SS and hold at SS and FF, with 5% OCV and the specification's uncertainties, in the final stage's
functional setting. Run signoff-1 is the frozen block as it was signed off. The other columns are run eco-1:
the frozen block extracted with the updated rules and its banned cells still in place, stage 2 before and after
repair on extracted wires for kept nets and placement estimates for changed ones, and stage 4 on wires
extracted with the updated rules.

==================  ==========  ==============  ==============  ==============  ==========
WNS / TNS (ps)      signoff-1   frozen, update  after replace   after repair    final
==================  ==========  ==============  ==============  ==============  ==========
SS setup            +27.3 / 0   +1.1 / 0        -14.5 / -14.5   +13.1 / 0       +3.4 / 0
SS hold             -10.7       -10.5           -10.5           +23.2           +19.7
FF hold             -11.8       -8.3            -8.3            +10.0           +5.4
FF setup            +179.8      +159.4          +159.4          +207.7          +207.2
==================  ==========  ==============  ==============  ==============  ==========

Stage 2 times ``scan_en`` free for hold repair, as the frozen route repair did, so its hold figures include
shift paths that case analysis hides in the other columns.

The worst setup path of each pipeline stage at SS is listed below, in ps. As expected the range compare and
the 64-bit add lose most, since their XOR and majority cells now take two or three levels.

=========================  ==========  ==============  ==============  ==========
Pipeline stage             signoff-1   frozen, update  after repair    final
=========================  ==========  ==============  ==============  ==========
t    R1 header             454.8       450.4           450.4           449.8
t+1  tag read              110.9       88.7            88.5            90.7
t+2  R3 tag compare        497.6       481.7           475.3           454.3
t+3  line read, R4         365.4       353.2           349.8           337.9
t+4  R5 range compare      126.9       92.5            19.9            50.2
t+4  landing, count read   299.4       279.1           272.5           268.9
t+5  R6 landing select     75.4        11.2            66.1            120.9
t+6  R7 64-bit add         135.4       104.9           75.3            31.2
t+6  count loop            188.3       176.8           123.4           117.3
t+7  R8 assembly           755.4       745.9           745.9           743.3
t+8  R9 output             833.3       820.9           820.9           835.0
=========================  ==========  ==============  ==============  ==========

The frozen block at the updated kit kept 116 slew and capacitance violations (99 of them SE pins), and stage
2 left none on its estimate. The final extraction shows 169 again, SE pins up to 388 ps, so the slew repair
on estimated wires did not hold once the scan_en nets were routed. The block holds 35,454 cells without taps and
fill after stage 2, against 32,930 in run signoff-1.

6 Not run or not checked
------------------------

The following failed, was not run, or rests on an estimate:

- The database keeps 5 router violations, one of them a short, so the sign-off routing and DRC checks
  cannot pass on it. The stage script as it stands did not run end to end: pass 2 was run from pass 1's
  checkpoint with the same code, and a pass that the router refuses still loses the wires that the global
  router removed (section 4).
- Slew: 169 violations on extracted wires, SE pins of the scan_en tree up to 388 ps against 320 ps.
- FF hold is +5.4 ps and SS setup +3.4 ps on the flow's own extraction; sign-off's own figures were not
  taken. The range compare (50.2 ps) and the 64-bit add (31.2 ps) keep less than the plan's 118 ps.
- The sign-off routing check on the final database fails 11 of its 15 items where run signoff-1 passed: 459
  corner spacing violations on M2 to M5, 24 end-of-line keep-outs, 7 end-of-line spacings and the one short
  (``_05998_`` to ``net6874`` on M3). The router reported only 5, so it likely does not check new wires by every rule
  against the held special wires; the held-wire route is not yet fit for sign-off.
- ``make eco`` was dry-run only. The DRC and LVS decks, IR drop, the scan shift simulation and the SLVT share
  were not run on the ECO database. Timing figures rest on the SRAMs' typical-only views and are estimates.
- The held-wire route relies on undocumented router behaviour (special nets as fixed shapes); a router
  version that changes it will route every net again.

7 After this run
----------------

The held-wire route of stage 3 is not kept. Stage 3 now removes every signal wire and routes the block again
from new global guides with the frozen flow's settings, and a new stage 3_hold mends hold on the extracted
wires by Vt swaps, as the frozen route repair does (run eco-2, ``eco_2.rst``). The stage 3 script described in
section 4 is not in the repository.

