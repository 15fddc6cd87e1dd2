Sign-off run 6: both databases from one make signoff
====================================================

1 Run
-----

Run signoff-6 took a clean clone of commit ``a4edcaf`` through ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=5`` from an empty build folder, with nothing done by hand, from 08:48 to 12:47. Since run
signoff-5 (commit ``dc8908a``) the commits changed the ECO's hold stage (the slew swaps of commit ``1466c27``),
added ``make release``, removed the stale pending row and updated records and documents. No input of the
frozen flow changed.

The flow repeats exactly at a pinned thread count. Every database of the frozen block and of the ECO is the same
file, byte for byte, as the one that run signoff-5's build gave (the ECO's with commit ``1466c27``):

======================  ===========  ===========
Database                signoff-5    signoff-6
======================  ===========  ===========
``1_synth.v``           04b68d5d99   04b68d5d99
``4_2_cts.odb``         92f870d68b   92f870d68b
``5_1_global_route``    bf08f05790   bf08f05790
``5_2_route.odb``       e843408bb5   e843408bb5
``6_final.odb``         f1fd7e3fbd   f1fd7e3fbd
ECO ``2_repair.odb``    220df5d2f8   220df5d2f8
ECO ``3_route.odb``     2e0f8b4553   2e0f8b4553
ECO ``6_final.odb``     57d9bd4af1   57d9bd4af1
======================  ===========  ===========

The table gives the first ten digits of each file's MD5 sum. Every figure of the two databases is therefore the
one that ``signoff_5.rst`` gives, and the 103 figures of the frozen block's report match those of run
signoff-5's release run except the bench's simulation time.

The stages took these times, with a detailed-route trial of 4 threads beside the route (``route_time_2.rst``):

=====================  ==========  ==========
Stage                  signoff-5   signoff-6
=====================  ==========  ==========
Synthesis to scan      9.3 min     9.5 min
Clock tree             7.0 min     6.7 min
Global route           13.6 min    13.2 min
Detailed route         91.5 min    78.3 min
Repair, final, GDS     6.0 min     4.6 min
Frozen GDS written     127 min     112 min
ECO stages to route    5.0 min     3.8 min
ECO route stage        102 min     84 min
ECO hold, final, GDS   6.4 min     5.9 min
=====================  ==========  ==========

2 Frozen block
--------------

The own checks passed (floorplan and scan targets, SLVT share, scan shift through all nine chains, four-state
check, latency), and ``signoff run --record`` gave:

::

  PASS  clocks       16 of 16 items passed, 968 s
  PASS  ir           2 of 2 items passed, 1217 s
  PASS  drc          3 of 3 items passed, 1993 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS orc_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +66.5 ps at SS, hold +5.3 ps at FF and +20.9 ps at SS, clock slew 49.5 ps at TT, port skew 54.7 ps at
SS, 43.4 ps at TT and 36.8 ps at FF against 58.8 ps, static IR 1.39% on VDD and 1.25% on VSS, DRC 0
violations, power 144.1 mW, 30,018 placed cells. The record left ``runs/signoff.csv`` as it was, since every
recorded figure is unchanged.

3 Kit update ECO
----------------

Once the frozen GDS was written, the kit update script, the replacement table's proof and the ECO's stages ran
on the frozen final database beside the frozen block's sign-off. The replacement took out all 1,757 banned
instances (498 XOR2x2, 766 XNOR2x2, 1 XNOR2x1 and 492 MAJx2, every one LVT) and added 4,006 permitted cells.
The repair stage added 89 cells, the route stage rerouted every signal wire with 0 violations, and the hold stage
made its one hold swap and its six slew swaps, as in section 5 of ``signoff_5.rst``.

The ECO's own checks passed (kit update against the installed kit, the replacement table's proof, the ECO
database against the frozen one), and ``signoff run --record`` on ``signoff/orc_cache_eco.toml`` gave:

::

  PASS  frozen       6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed, 1784 s
  SIGNOFF PASS orc_cache_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +30.1 ps at SS (the 64-bit add), hold +3.4 ps at FF and +16.5 ps at SS, clock slew 46.5 ps, port skew
47.6 ps at SS, 35.9 ps at TT and 29.4 ps at FF, static IR 1.39% on VDD and 1.26% on VSS, DRC 0 violations,
power 144.4 mW, 32,356 placed cells, and 0 changes to ports, pins, pin order, outline, M8 and M9. The stage
slacks are those of ``signoff_5.rst``, section 5: range compare 57.0 ps, landing select 51.4 ps, 64-bit add
30.1 ps, count loop 110.8 ps on extracted wires. Its 108 figures match those of the ECO's sign-off at commit
``1466c27`` on run signoff-5's build except the bench's simulation time.

``make signoff`` exited 0 at 12:47, 3 hours 59 minutes after it started. It is the first run in which one
``make signoff`` from an empty build folder gives SIGNOFF PASS for both configurations with every own check
passing.

4 Release runs
--------------

``make release`` started on run signoff-6's build at 12:50, both configurations side by side. The machine was
replaced before either finished, and both results were lost with the build folder. Run signoff-7 rebuilds both
databases for the release runs.

Before run signoff-6, the ECO configuration's release run was made on a copy of run signoff-5's build at commit
``a4edcaf``, whose ECO database is the same file as run signoff-6's. It ran from 08:48 to 09:25 and gave::

  SIGNOFF PASS orc_cache_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

5 Not checked
-------------

Nothing was done by hand to the flow or the ECO. The views were not built again in this run, because the
databases are those of run signoff-5, whose views the integration notes describe.
