Run signoff-11: all five levels from a clean clone
==================================================

1 Run
-----

A clean clone of commit ``1722bdb``, which holds the locked limits of the next release beside the others, the
constraints that take the core period from ``CORE_PERIOD`` and every stage of the five released levels, with an
empty build folder outside the project's working tree and the locked files beside it, went through::

  make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5

on the machine's 15 cores, with nothing done by hand, from 09:07:55 to 11:46:25 UTC on 2026-12-23 (2 hours 39
minutes), on a machine that had replaced the one of run signoff-10. Make ended with no error. The 1 GHz grade's
trial ran in the working tree at the same time, with 4 threads. At this commit ``make signoff`` builds the five
released levels; the grade joins it at a later commit.

2 Verdicts
----------

Within ``make signoff`` every own check of every level passed::

  own check floorplan: pass           own check s6_floorplan: pass
  own check slvt_share: pass          own check s6_slvt_share: pass
  own check scan_shift: pass          own check s6_scan_shift: pass
  own check xcheck: pass              own check s6_banned: pass
  own check latency: pass             own check s6_xcheck: pass
  own check kit_update: pass          own check s6_latency: pass
  own check eco_map: pass             own check s6e_floorplan: pass
  own check eco_database: pass        own check s6e_slvt_share: pass
  own check eco2_database: pass       own check s6e_scan_shift: pass
  own check eco2_scan_shift: pass     own check s6e_banned: pass
  own check eco2_frozen_fails: pass   own check s6e_xcheck: pass
  own check eco2_xcheck: pass         own check s6e_frozen_fails: pass
                                      own check s6e_latency: pass

and ``signoff run --record`` gave, in the order they ended::

  SIGNOFF PASS orc_cache_s6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache_s6_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed at every level (3 of 3 items where the configuration includes a locked limits file of the
derivative's, 2 of 2 elsewhere), since the locked files stood beside the clone. ``record`` was not applicable
because each run wrote its figures to the clone's ``runs/signoff.csv``; the file came out unchanged against the
commit, so every recorded figure is the one that the project holds.

3 Databases
-----------

Every database came out byte for byte that of run signoff-10 or run s6e-1 (first ten digits of the MD5 sum).

==============================================  ==========  ==============================================
File                                            MD5         Same as
==============================================  ==========  ==============================================
``build/orc_cache/1_synth.v``                   04b68d5d99  signoff-10
``build/orc_cache/4_2_cts.odb``                 92f870d68b  signoff-10
``build/orc_cache/5_1_global_route.odb``        bf08f05790  signoff-10
``build/orc_cache/5_2_route.odb``               e843408bb5  signoff-10
``build/orc_cache/6_final.odb``                 f1fd7e3fbd  signoff-10
``build/orc_cache_eco/2_repair.odb``            220df5d2f8  signoff-10
``build/orc_cache_eco/3_route.odb``             2e0f8b4553  signoff-10
``build/orc_cache_eco/6_final.odb``             57d9bd4af1  signoff-10
``build/orc_cache_eco2/synth/1_synth.v``        3b95ae6957  signoff-10
``build/orc_cache_eco2/2_repair.odb``           08f9b377d4  signoff-10
``build/orc_cache_eco2/3_route.odb``            55874caadd  signoff-10
``build/orc_cache_eco2/3_hold.odb``             e4134c3cd7  signoff-10
``build/orc_cache_eco2/6_final.odb``            7d479c7994  signoff-10
``build/orc_cache_s6/1_synth.v``                ec896de8fb  signoff-10
``build/orc_cache_s6/4_2_cts.odb``              4adf24413d  signoff-10
``build/orc_cache_s6/5_1_global_route.odb``     780c366a9c  signoff-10
``build/orc_cache_s6/5_2_route.odb``            0ffa5f10c0  signoff-10
``build/orc_cache_s6/6_final.odb``              dd34e50e46  signoff-10
``build/orc_cache_s6_eco/1_connect.odb``        a2df11e3f7  s6e-1
``build/orc_cache_s6_eco/2_guides.odb``         f0db2ad3b6  s6e-1
``build/orc_cache_s6_eco/2_route.odb``          4c74c69322  s6e-1
``build/orc_cache_s6_eco/6_final.odb``          4c74c69322  s6e-1
==============================================  ==========  ==============================================

Release 1.3's route went through the same four checked rounds as in run s6e-1::

  route check: box 0.1 90.8 30.5 139.5 um, 3 violations on changed nets, 3 kept nets in them, 6 among kept nets only
  route check: box 0.1 90.8 30.5 139.5 um, 1 violations on changed nets, 1 kept nets in them, 6 among kept nets only
  route check: box 0.1 90.8 30.5 139.5 um, 3 violations on changed nets, 2 kept nets in them, 6 among kept nets only
  route check: box 0.1 90.8 30.5 139.5 um, 0 violations on changed nets, 0 kept nets in them, 6 among kept nets only

and took 376 s here against 676 s in run s6e-1. The six markers among kept nets only are the false reports of the
second session's check that the plan's section 12.6 names.

The constraints at this commit take the core period from ``CORE_PERIOD`` with a default of 1,176 ps, where run
signoff-10's wrote 1,176 ps into the file. Every database above is the same, so the constraints that the flow
read were the same.

4 Release and hand-off
----------------------

``make -j3 release SIGNOFF_JOBS=3`` on the clone's build, from 12:29:05 to 13:23:37 UTC, ran the five release
bars three at a time and ended with no error::

  SIGNOFF PASS orc_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_s6_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff -j4 THREADS=2`` on the same build, beside the release bars from 12:29:05 to 13:17:27 UTC, wrote the
views of all five databases, each Liberty model in a session of its own corner, and checked every model against
its block: ``model_accuracy.txt`` of every level reads ``0 failures``. The 1 GHz grade's trial ran in the working
tree at 4 and 8 threads during both.
