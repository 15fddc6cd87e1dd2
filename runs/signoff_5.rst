Sign-off run 5: the release run of the frozen block and the kit update
======================================================================

1 Run
-----

Run signoff-5 took a clean clone of commit ``dc8908a`` with ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=5`` from an empty build folder, with nothing done by hand to the flow or the ECO. The target built
the frozen block to GDS, then ran the frozen block's own checks and ``signoff run --record`` beside the kit
update's ECO stages, which start from the same final database, and then the ECO's own checks and sign-off. The
run's change since run signoff-4 is the port-register pass of the tree stage (``port_skew_1.rst``).

===================================  ==========  ==========
Figure                               signoff-4   signoff-5
===================================  ==========  ==========
Hold buffers after the tree          3,868       3,652
Cells added at global route          877         1,206
Placed cells at global route         29,894      30,018
Setup WNS at global route, SS        +56.2 ps    +40.7 ps
Hold WNS at global route, FF         +9.1 ps     +5.5 ps
Global route overflow                0           0
Router violations at the end         0           0
Detailed route, 10 threads           99 min      91.5 min
Route repair, Vt swaps               13          17 to RVT, 0 to SLVT
Setup WNS extracted, SS (flow)       +46.7 ps    +87.5 ps
Hold WNS extracted, FF (flow)        +5.1 ps     +5.2 ps
===================================  ==========  ==========

The flow's stages took 127 minutes from synthesis to GDS: 7.0 minutes for the tree, 13.6 for global route, 91.5
for detailed route, 2.2 for the route repair and 3.7 for the final stage.

The worst setup path at SS on extracted wires (final stage report), in ps:

=========================  ==========  ==========  =========================================================
Pipeline stage             signoff-4   signoff-5   Worst path in signoff-5
=========================  ==========  ==========  =========================================================
t+4  R5 range compare      145.6       135.3       ``u_line_ram[0]`` ``rd_out[96]`` to ``u_lookup.match_offset[7]``
t+5  R6 landing select     60.1        171.4       ``u_lookup.match_slot[2]`` to ``u_address.r6_length[4]``
t+6  R7 64-bit add         106.1       129.1       ``u_address.r6_byte_offset[10]`` to ``u_address.r7_address[63]``
t+6  count loop            164.0       196.8       ``u_address.r6_bytes[0]`` to ``u_count_ram[7]`` ``wdata_in[29]``
=========================  ==========  ==========  =========================================================

All three stages that the plan gives 118 ps for the kit update keep it. The route repair's SLVT step found no
guarded path below its guard and swapped no cell; 17 LVT cells went to RVT for hold.

2 Frozen block sign-off
-----------------------

The own checks passed on the final database: floorplan and scan targets, SLVT share (23 cells, 0.1%), the scan
shift through all nine chains, the four-state check and the latency. ``signoff run --record`` then passed every
check but one:

::

  FAIL  clocks       16 of 17 items passed, 1536 s
          fail pending/port_skew/*: nothing fails under the pending row orc_cache:clocks:port_skew/*: remove the row

Every port skew item passed. The row that run signoff-4's miss had put into ``signoff/pending`` had nothing
under it, and the command fails such a row. The run ended ``SIGNOFF FAIL orc_cache (not signed off): 27 passed;
failed: clocks``. The row was removed (commit ``49d1bd8``), the clone fast-forwarded to that commit, which
changes no input of the flow, and ``signoff run --release`` was run on the same build (section 4).

Sign-off's figures of this run: setup +66.5 ps at SS (an input path, ``post_valid`` to the allocator's post
gate enable), hold +5.3 ps at FF, clock slew 49.5 ps at TT, port skew 54.7 ps at SS, 43.4 ps at TT and 36.8 ps
at FF against 58.8 ps, static IR 1.39% on VDD and 1.25% on VSS, DRC 0 violations (66,641 markers of rules
that stock blocks break too), power 144.1 mW at TT on the workload, 417,079 um of signal wire, 30,018 placed
cells. ``runs/signoff.csv`` was written by this run's ``--record``.

The widest port register is again ``u_lookup.match_mtu[2]``, 54.7 ps after the mean at SS (72.0 ps in run
signoff-4), which the tree stage's pass did not move. It is the last flop of scan chain 6 and drives
``scan_out[6]``, and sign-off counts the scan outputs as ports in functional mode, while the tree stage's pass
leaves scan ports out, and the chains are ordered after that pass. Its clock path is the one of run signoff-4:
a leaf split, a clone of the R5 gate with its own tree, and a second leaf split of one load. The margin is 4.1
ps.

3 Kit update ECO
----------------

Once the frozen GDS was written, ``make signoff`` ran the kit update script, the replacement table's proof and
the ECO's stages on the frozen final database, beside the frozen block's sign-off. Banned instances before and
after, by cell:

===================  ======  =====
Banned cell          Before  After
===================  ======  =====
XOR2x2_ASAP7_75t_L   498     0
XNOR2x2_ASAP7_75t_L  766     0
XNOR2x1_ASAP7_75t_L  1       0
MAJx2_ASAP7_75t_L    492     0
Total                1,757   0
===================  ======  =====

The stages, their work and their run times at 6 threads (10 for the route), in the order run:

==============  ==========  =====================================================================================
Stage           Time        Work
==============  ==========  =====================================================================================
0_frozen        115 s       frozen block extracted with the updated rules and timed
1_replace       20 s        1,757 banned cells removed, 4,006 cells added, 5,539 nets rewired; nothing resized
                            or moved
2_repair        165 s       slew, capacitance, setup and hold repair with the updated Liberty: 89 cells added,
                            5 resized, 203 moved, 170 nets changed
3_route         6,109 s     every signal wire (29,189) destroyed, global route (51 s), fill, detailed route
                            (6,035 s), 0 violations, 0 antenna violations
3_hold          126 s       hold on extracted wires: 1 cell to RVT
6_final         243 s       checks, DEF, netlist, extraction, reports
6_gds           12 s
==============  ==========  =====================================================================================

Worst setup of each pipeline stage at SS, in ps: the frozen final database, the same database extracted with
the updated rules (stage 0), after the replacement and repair on estimated wires (stage 2), and after the route
on extracted wires (final stage):

=========================  ======  =========  ========  =====
Pipeline stage             Frozen  Update     Repair    Final
=========================  ======  =========  ========  =====
t+4  R5 range compare      135.3   104.8      60.9      57.0
t+5  R6 landing select     171.4   110.5      117.0     20.8
t+6  R7 64-bit add         129.1   94.6       107.2     30.1
t+6  count loop            196.8   185.3      120.3     110.8
=========================  ======  =========  ========  =====

Every stage stays positive. The range compare lost most of its slack to the replacement of its XNOR cells, as
the plan expected; the landing select and the add lost 96 and 77 ps between the repair's estimate and the
routed, extracted wires. The flow's worst at the end: setup +20.8 ps at SS (the landing select), hold +3.4 ps at
FF and +16.5 ps at SS, TNS 0 at both corners.

The ECO's own checks passed: the updated kit against the installed one, the replacement table's proof (39 of 39
banned masters, and the faulty table fails), and the ECO database check (no banned instance, every macro in
place and orientation, VDD and VSS special wires unchanged). ``signoff run --record`` on
``signoff/orc_cache_eco.toml`` then failed one check:

::

  FAIL  electrical   11 of 13 items passed, 280 s
          fail slew/func/SS: 3 pins over; worst _32711_/B 0.3319 ns (at most 0.32), _32643_/B 0.3262 ns (at most 0.32)

Every other check passed (28 in all): equivalence with the frozen synthesized netlist, the frozen items (ports,
pins, outline, M8 and M9), setup and hold at every corner in both modes (+20.8 ps at SS, +3.4 ps at FF), clock
slew 46.5 ps, port skew 47.6 ps at SS, static IR 1.39% on VDD and 1.26% on VSS, routing, LVS, DRC (0
violations), power 144.4 mW at TT, bench, coverage and mutants. The run ended ``SIGNOFF FAIL orc_cache_eco (not
signed off): 28 passed; failed: electrical``, and ``make signoff`` exited with an error after 4 hours 39 minutes
(03:23 to 08:02).

The three pins are the single loads of long nets of the landing select: an AO32x1 or AO22x1 driving an OR4x1
about 40 um away, with 22 to 24 fF of wire. The repair's 20% slew margin on estimated wires did not reach them.

4 Release run of the frozen block
---------------------------------

``signoff run signoff/orc_cache.toml -j 5 --release`` ran in the same clone at commit ``49d1bd8`` on the build
of section 1, beside the ECO's detailed route, from 06:27 to 07:03. It compares the main figures with the
record that section 2's run wrote, and fails any open item:

::

  PASS  clocks       16 of 16 items passed, 1027 s
  PASS  drc          3 of 3 items passed, 2151 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS orc_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen block is signed off. A release run cannot also record (the command refuses ``--release --record``),
so ``runs/signoff.csv`` holds section 2's figures.

The same clone then built the frozen block's hand-off views with ``make views-frozen THREADS=1`` in 520 s,
without running any stage of the flow again (section 11 of the integration notes).

5 The ECO again from its hold stage
-----------------------------------

Commit ``1466c27`` adds a slew step to the ECO's hold stage: on the extracted wires with the updated rules, which
read the same 331.9 ps at ``_32711_/B`` as sign-off, every net whose load pin tops 92% of the 320 ps limit gets
its driver in the next faster flavor (LVT to SLVT, RVT to LVT), which keeps footprint and pins, so that no wire
changes. A copy of this run's build (every stage file, the sign-off folders left out) in a clean clone of that
commit went through ``make signoff-eco THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=6``. The content stamps held
every frozen stage and the ECO's stages up to its route, so make ran the hold stage, the final stage, the GDS,
the own checks and ``signoff run --record`` again.

The hold stage listed 20 pins above 294 ps and swapped 6 drivers (three AO22x1/AO32x1 of the landing select, an
OR4x1, a BUFx2 and a scan flop) to SLVT, beside the one hold swap to RVT; the worst of them then read 294.6 ps.
The flow's figures after the final stage: setup +30.1 ps at SS, hold +3.4 ps at FF and +16.5 ps at SS, TNS 0;
the landing select rose from 20.8 to 51.4 ps, the other stages were unchanged (range compare 57.0, 64-bit add
30.1, count loop 110.8 ps). The hold stage took 120 s, the final stage 225 s.

The own checks passed again, and ``signoff run --record`` on ``signoff/orc_cache_eco.toml`` passed every check:

::

  PASS  frozen       6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS orc_cache_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after the kit update, sign-off's figures (the frozen block of section 2, and the ECO of this
section):

===============================  ==============================  ==============================
Figure                           Frozen block                    Kit update ECO
===============================  ==============================  ==============================
Banned instances                 1,757                           0
Cells (final netlist)            30,018                          32,356
Setup WNS, SS / TT / FF          +66.5 / +174.7 / +234.0 ps      +30.1 ps at SS (64-bit add)
Hold WNS, SS / FF                +20.9 / +5.3 ps                 +16.5 / +3.4 ps
TNS                              0                               0
Slew at SS, worst pin            passes                          294.6 ps (limit 320)
Clock slew, TT                   49.5 ps                         46.5 ps
Port skew, SS / TT / FF          54.7 / 43.4 / 36.8 ps           47.6 / 35.9 / 29.4 ps
Static IR, VDD / VSS             1.39% / 1.25%                   1.39% / 1.26%
DRC, LVS, routing                pass, 0 violations              pass, 0 violations
Power at TT, workload            144.1 mW                        144.4 mW
Frozen items                     n/a                             ports, pins, pin order, outline,
                                                                 M8, M9: 0 changes
Verdict                          SIGNOFF PASS (release run)      SIGNOFF PASS
===============================  ==============================  ==============================

The ECO's sign-off ran from 07:46 to 08:14. The same clone then built the ECO database's hand-off views with
``make views-eco THREADS=1`` in 475 s. ``signoff run --release`` on the ECO configuration, which needs this
run's record first, has not been run.
