Run signoff-9: all three databases from a clean clone
=====================================================

1 Run
-----

A clean clone of commit ``594c1dd`` with an empty build folder, outside the project's working tree, went through
``make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5`` at a lower priority, with nothing done by hand, from
15:28 to 18:32 (3 hours 4 minutes), beside run eco2-2's own sign-off, release and view runs. Make ended with no
error. ``make release-frozen`` and ``make release-eco`` (``SIGNOFF_JOBS=3``) ran on its build while the release
1.1 stages routed, then ``make release-eco2`` and ``make handoff`` after it.

2 Databases
-----------

Every database came out byte for byte that of the runs named (first ten digits of the MD5 sum):

==============================================  ==========  ======================================
File                                            MD5         Same as
==============================================  ==========  ======================================
``build/orc_cache/1_synth.v``                   04b68d5d99  signoff-7, signoff-8, eco2-2
``build/orc_cache/4_2_cts.odb``                 92f870d68b  signoff-7, signoff-8, eco2-2
``build/orc_cache/5_1_global_route.odb``        bf08f05790  signoff-7, signoff-8, eco2-2
``build/orc_cache/5_2_route.odb``               e843408bb5  signoff-7, signoff-8, eco2-2
``build/orc_cache/6_final.odb``                 f1fd7e3fbd  signoff-7, signoff-8, eco2-2
``build/orc_cache_eco/2_repair.odb``            220df5d2f8  signoff-7, eco2-2
``build/orc_cache_eco/3_route.odb``             2e0f8b4553  signoff-7, eco2-2
``build/orc_cache_eco/6_final.odb``             57d9bd4af1  signoff-7, eco2-2
``build/orc_cache_eco2/2_repair.odb``           08f9b377d4  eco2-2
``build/orc_cache_eco2/3_route.odb``            55874caadd  eco2-2
``build/orc_cache_eco2/3_hold.odb``             e4134c3cd7  eco2-2
``build/orc_cache_eco2/3_setup.odb``            7d479c7994  eco2-2
``build/orc_cache_eco2/6_final.odb``            7d479c7994  eco2-2
==============================================  ==========  ======================================

The release 1.1 GDS differs from run eco2-2's in 846 bytes. Read record by record, the two files hold the same
6,504,660 records, and the 141 that differ are the library's and the structures' date records (``BGNLIB`` once,
``BGNSTR`` 140 times). The 1.0 GDS files were not compared.

Stage times of the release 1.1 ECO beside the other runs: patch 342 s, repair 71 s, route 2,893 s (48 min), hold
67 s, setup 73 s, final 145 s.

3 Sign-off
----------

Within ``make signoff``, every own check passed: the frozen block's floorplan and scan targets, SLVT share, scan
shift, four-state check and latency; the kit update's files, replacement table and database check; release 1.1's
database check, scan shift through all nine chains, and its release 1.1 test failing on the frozen RTL, as it
must (``eco2: +test=refill_hold fails on the frozen RTL, as it must``). ``signoff run --record`` gave:

- ``SIGNOFF PASS orc_cache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS orc_cache_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS orc_cache_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``

``lock`` was not applicable here: from the clone's folder the sign-off command found no locked limits to compare
the configuration with, so nothing was compared. In the project's working tree it passed in every run (run
eco2-2: 1 of 1). The figures that
the three runs wrote to ``runs/signoff.csv`` are those that the file holds, so the clone's file was unchanged
against the commit that records run eco2-2.

``make release-frozen``: ``SIGNOFF PASS orc_cache: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``.

``make release-eco``: ``SIGNOFF PASS orc_cache_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``.

``make release-eco2``: ``SIGNOFF PASS orc_cache_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``.

4 Hand-off
----------

``make handoff -j4 THREADS=2`` on the same build, from 18:44 to 19:13, wrote the views of all three databases,
each Liberty model in a session of its own corner, and checked the models of each against its block: "0
failures" for the frozen block, the kit update and release 1.1. Release 1.1's accuracy report is the same file,
byte for byte, as that of run eco2-2.
