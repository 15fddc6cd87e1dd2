Run signoff-10: all four levels from a clean clone
==================================================

1 Run
-----

A clean clone of commit ``9896a50``, the commit that makes own checks build nothing and views follow their
scripts' content, with an empty build folder outside the project's working tree, went through::

  make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5

on the machine's 15 cores, with nothing done by hand, from 03:07:51 to 06:17:58 UTC (3 hours 10 minutes). Make ended
with no error. The derivative ran beside the other three levels from the start, as ``make signoff`` gives,
and the work of release 1.3 ran in the working tree at the same time. ``make release-frozen``, ``release-eco``
and ``release-s6`` (``SIGNOFF_JOBS=3``, side by side) ran on the clone's build once those levels were signed off,
while release 1.1 signed off, and ``make release-eco2`` after ``make signoff`` ended. ``make handoff -j4
THREADS=2`` followed on the same build.

2 Verdicts
----------

Within ``make signoff`` every own check of every level passed::

  own check s6_floorplan: pass        own check floorplan: pass
  own check s6_slvt_share: pass       own check slvt_share: pass
  own check s6_scan_shift: pass       own check scan_shift: pass
  own check s6_banned: pass           own check xcheck: pass
  own check s6_xcheck: pass           own check latency: pass
  own check s6_latency: pass          own check kit_update: pass
  own check eco_map: pass             own check eco_database: pass
  own check eco2_database: pass       own check eco2_scan_shift: pass
  own check eco2_frozen_fails: pass   own check eco2_xcheck: pass

and ``signoff run --record`` gave, in the order they ended::

  SIGNOFF PASS orc_cache_s6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS orc_cache_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` was not applicable in the clone, which has no locked limits beside it to compare with, as in run
signoff-9. In the working tree it passes (run s6e-1: 2 of 2). ``record`` was not applicable because each run wrote
its figures to the clone's ``runs/signoff.csv``; the file came out unchanged against the commit,
so every recorded figure is the one that the project holds.

3 Databases
-----------

Every database came out byte for byte that of the runs named below (first ten digits of the MD5 sum).

==============================================  ==========  ==============================================
File                                            MD5         Same as
==============================================  ==========  ==============================================
``build/orc_cache/1_synth.v``                   04b68d5d99  signoff-9, eco2-3
``build/orc_cache/4_2_cts.odb``                 92f870d68b  signoff-9, eco2-3
``build/orc_cache/5_1_global_route.odb``        bf08f05790  signoff-9, eco2-3
``build/orc_cache/5_2_route.odb``               e843408bb5  signoff-9, eco2-3
``build/orc_cache/6_final.odb``                 f1fd7e3fbd  signoff-9, eco2-3
``build/orc_cache_eco/2_repair.odb``            220df5d2f8  signoff-9, eco2-3
``build/orc_cache_eco/3_route.odb``             2e0f8b4553  signoff-9, eco2-3
``build/orc_cache_eco/6_final.odb``             57d9bd4af1  signoff-9, eco2-3
``build/orc_cache_eco2/synth/1_synth.v``        3b95ae6957  the working build's
``build/orc_cache_eco2/2_repair.odb``           08f9b377d4  signoff-9, eco2-3
``build/orc_cache_eco2/3_route.odb``            55874caadd  signoff-9, eco2-3
``build/orc_cache_eco2/3_hold.odb``             e4134c3cd7  signoff-9, eco2-3
``build/orc_cache_eco2/6_final.odb``            7d479c7994  signoff-9, eco2-3
``build/orc_cache_s6/1_synth.v``                ec896de8fb  s6-5, and its clean-clone rebuild
``build/orc_cache_s6/4_2_cts.odb``              4adf24413d  s6-5, and its clean-clone rebuild
``build/orc_cache_s6/5_1_global_route.odb``     780c366a9c  s6-5, and its clean-clone rebuild
``build/orc_cache_s6/5_2_route.odb``            0ffa5f10c0  s6-5, and its clean-clone rebuild
``build/orc_cache_s6/6_final.odb``              dd34e50e46  s6-5, and its clean-clone rebuild
==============================================  ==========  ==============================================

The kit update and release 1.1 are ECOs on a routed database and have no tree or global route of their own, so
their rows give their repair, route, hold and final databases, and release 1.1's synthesis.

4 Release and hand-off
----------------------

The release bars on the same build, ``make release-frozen``, ``release-eco`` and ``release-s6`` side by side from
05:57 to 06:27 and ``make release-eco2`` from 06:19 to 06:47 (``SIGNOFF_JOBS=3``), gave::

  SIGNOFF PASS orc_cache_s6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make handoff -j4 THREADS=2`` on the same build, from 06:30 to 07:04, wrote the views of all four databases, 24
Liberty models each in a session of its own corner, and checked every model against its block with 0 failures
at every level: at most 1.2 ps optimistic for the frozen block and the kit update, 1.1 ps for release 1.1 and
1.0 ps for the derivative, each at 40 fF.

5 Own checks build nothing
--------------------------

Before this commit an own-check target rebuilt what it read when its stamps disagreed with the thread count on
the command line. Every level's own-check target now checks each stage's stamp against its inputs' content under
the settings that the stage ran with, which ``flow/stamp.sh`` keeps beside the stamp, and fails with a line that
names the missing or stale file. On a copy of the working build (the frozen, kit update and release 1.1 levels,
built at 6 threads) in a clean clone:

- ``make THREADS=4 eco2-fresh`` passed in 1.9 s.
- With one line added to ``eco/eco2/3_setup.tcl``, ``make THREADS=4 eco2-own-checks`` stopped at once, and no
  file under the build folder changed::

    stale: build/orc_cache_eco2/3_setup.odb (the content of its inputs changed since the stage ran; stamp build/orc_cache_eco2/stamps/eco2_setup)
    own checks of orc_cache_eco2: the build is missing or stale, nothing was started; run make eco2

- With ``build/orc_cache_eco2/6_final.odb`` moved away, it stopped with ``stale:
  build/orc_cache_eco2/6_final.odb (missing)``.
- With the file back, ``make THREADS=4 eco2-own-checks`` ran all four checks, which passed, and started no stage.
  At commit ``04182a3`` it still copied release 1.1's patched sources again, whose stamp held the thread count;
  from commit ``3ebac1b`` that stamp does not, and the same command, run once more, wrote nothing under the build
  folder outside the checks' own output folders.

6 Views from the committed scripts
----------------------------------

The views' stamp now holds the content of the database, its GDS, the extraction rules and every script that
writes a view or a Liberty model, so a view is written again whenever one of them changes and never from a date
alone. ``make handoff`` in this run built every level's views from the scripts of commit ``9896a50``, the frozen
block's and the kit update's among them, which had last been built before the timing-model script began to name
the design's top module.
