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
