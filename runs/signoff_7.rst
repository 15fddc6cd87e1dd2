Sign-off run 7: both databases again on a replaced machine, and the release runs
================================================================================

1 Run
-----

Run signoff-6's release runs were lost when the machine was replaced, with its build folder. Run signoff-7 took
a clean clone of commit ``d68b224`` on the new machine through ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=5`` from an empty build folder, with nothing done by hand, from 13:00 to 17:18 (4 hours 17
minutes), and then ``make release`` on its build. Since commit ``a4edcaf`` (run signoff-6) the commits added ``make model-accuracy`` and
records; no input of the flow or the ECO changed. Trial D of ``route_time_3.rst`` (4 threads) ran beside its
detailed route, and was set to a lower priority during that route's third iteration.

Every database is the same file, byte for byte, as in run signoff-6 (first ten digits of the MD5 sum):

======================  ===========  ===========
Database                signoff-6    signoff-7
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

The stages took these times:

=====================  ==========  ==========
Stage                  signoff-6   signoff-7
=====================  ==========  ==========
Synthesis to scan      9.5 min     8.6 min
Clock tree             6.7 min     4.9 min
Global route           13.2 min    11.3 min
Detailed route         78.3 min    94.4 min
Repair, final, GDS     4.6 min     5.3 min
ECO route stage        84 min      91.8 min
=====================  ==========  ==========

Detailed routing ran beside trial D's 4 threads: its iterations 0, 1 and 2 took 25, 29 and 23 minutes. The
ECO's route ran beside the frozen block's sign-off, its release run and trial D's second iteration at a lower
priority.

2 Results
---------

The frozen block's own checks passed, and ``signoff run --record`` gave ``SIGNOFF PASS orc_cache: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the same 18 figures as run signoff-6:
setup +66.5 ps at SS, hold +5.3 ps at FF, power 144.08 mW, cell area 4,572.9 um2, wire length 417,080 um.

Once the frozen GDS was written, the kit update and the ECO's stages ran beside the frozen block's sign-off.
The ECO's own checks passed (kit update against the installed kit, the replacement table's proof, the ECO
database against the frozen one), and ``signoff run --record`` of ``signoff/orc_cache_eco.toml`` gave ``SIGNOFF
PASS orc_cache_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with the same 18
figures as run signoff-6: setup +30.1 ps at SS, hold +3.4 ps at FF, power 144.35 mW, cell area 4,745.1 um2,
wire length 420,810 um. ``make signoff`` exited 0, and the record left ``runs/signoff.csv`` as it was.

3 Release runs
--------------

``make release`` ran on run signoff-7's build, each configuration into its own folder. The frozen block's,
``make release-frozen SIGNOFF_JOBS=5``, started once its sign-off had ended and ran beside the ECO's route,
from 15:56 to 16:34; the ECO's, ``make release-eco SIGNOFF_JOBS=10``, ran alone after it, from 17:19 to 17:38.
Both compared their figures with ``runs/signoff.csv`` (record, 20 of 20 items passed) and gave::

  SIGNOFF PASS orc_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS orc_cache_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The DRC step, the longest, took 2,270 s in the frozen block's release run and 1,138 s in the ECO's.

4 Views
-------

``make views-frozen THREADS=1`` built the frozen block's hand-off views from run signoff-7's database in 367 s,
and ``make model-accuracy THREADS=1`` compared its Liberty models with the block in 107 s. The sixteen rows of
the integration notes' accuracy table at SS, and the ranges of its frozen-block table at SS, TT and FF, which came
from run signoff-5's views, read the same in run signoff-7's ``model_accuracy.txt``. ``make views-eco THREADS=1`` built the ECO
database's views in 499 s and ``make model-accuracy-eco THREADS=1`` compared them in 109 s; the ranges at each
corner equal those of the notes' ECO table. The views stay under the build folder and are not committed.
