orc_cache release notes
=======================

1 Design and releases
---------------------

``orc_cache`` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while the bytes landed
are counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link, and software
can release a queue pair whose reads will never complete.

The block is hardened flat on ASAP7 at 850 MHz with 24 SRAM macros. It was taken through a late kit update by an
ECO on its routed database, and given a late functional fix by a second ECO on the kit update's database. Its
six-slot derivative ``orc_cache_s6`` is a layout of its own with 20 SRAM macros, built on the kit update's views
from its first synthesis, with spare cells for a metal-only fix. That fix, ``orc_cache_s6_eco``, adds ``STATUS``
bit 2 (``fault``) and keeps every cell and every base layer of the derivative.

The releases are listed below with the level that each adds, its commit and its sign-off configuration.

=======  ======================  =========  ===========================================  ==============================
Release  Level                   Commit     Contents                                     Configuration
=======  ======================  =========  ===========================================  ==============================
1.0      ``orc_cache``,          d68b224    Frozen block and kit update ECO, both        ``signoff/orc_cache.toml``,
         ``orc_cache_eco``                  signed off, with one Liberty model a corner  ``signoff/orc_cache_eco.toml``
1.0.1    ``orc_cache``,          4034d8b    View scripts only, with min and max Liberty  as for 1.0
         ``orc_cache_eco``                  models measured from the block
1.1      ``orc_cache_eco2``      594c1dd    Functional ECO on the kit update's database  ``signoff/orc_cache_eco2.toml``
1.2      ``orc_cache_s6``        041200e    Six-slot derivative                          ``signoff/orc_cache_s6.toml``
1.3      ``orc_cache_s6_eco``    2905c2b    Metal-only ECO on the derivative             ``signoff/orc_cache_s6_eco.toml``
=======  ======================  =========  ===========================================  ==============================

Every figure in these notes names the run that gave it, except two run times in section 7.2 that no run record
holds. The runs that gave the released figures are listed below. Each has a record of its own, which the run table names.

============  =========================  ===============================================  ===========================
Run           Commit                     What was run                                     Figures it gives
============  =========================  ===============================================  ===========================
signoff-7     d68b224                    ``make signoff`` of a clean clone on a replaced  Frozen block and kit
                                         machine, then ``make release``                   update
handoff-2     4034d8b                    ``make handoff`` on a copy of run signoff-7's    Liberty models of
                                         build                                            release 1.0.1
eco2-2        09a0cdd, then 594c1dd      ``make eco2`` from an empty build folder, then   Release 1.1
                                         the setup stage of ``594c1dd``
signoff-9     594c1dd                    ``make signoff`` of a clean clone                Three levels again
eco2-3        working tree, held by      ``make eco2`` from an empty build folder on a    Release 1.1 stage figures,
              041200e                    replaced machine                                 four-state test, bench
s6-5          041200e                    ``make signoff-s6`` in the working tree          Release 1.2
signoff-10    9896a50                    ``make signoff`` of a clean clone                Four levels again
s6e-1         2905c2b                    ECO stages and ``make signoff-s6e`` in the       Release 1.3
                                         working tree, on run s6-5's database
signoff-11    1722bdb                    ``make signoff`` of a clean clone on a replaced  Five levels again
                                         machine, then ``make release`` and
                                         ``make handoff``
signoff-12    01b70ff, then 523dfad      ``make signoff`` of a clean clone, then          Six levels with ``scan_en``
                                         ``make signoff`` again on its build              timed in shift mode
============  =========================  ===============================================  ===========================

A level is signed off only when the ``signoff`` command gives ``SIGNOFF PASS`` for it. The verdicts of the runs
that signed off each level are given below, as ``signoff run --record`` within the build and as the release bar
(``signoff run --release``) on the same build.

=================  ===========  ========================  ===========================
Level              Run          ``--record``              ``--release``
=================  ===========  ========================  ===========================
orc_cache          signoff-7    PASS, 28 passed           PASS, 29 passed
orc_cache_eco      signoff-7    PASS, 29 passed           PASS, 30 passed
orc_cache_eco2     eco2-2       PASS, 29 passed           PASS, 30 passed
orc_cache_eco2     eco2-3       PASS, 30 passed           PASS, 30 passed
orc_cache_s6       s6-5         PASS, 28 passed           PASS, 29 passed
orc_cache          signoff-10   PASS, 27 passed           PASS, 28 passed
orc_cache_eco      signoff-10   PASS, 28 passed           PASS, 29 passed
orc_cache_eco2     signoff-10   PASS, 28 passed           PASS, 29 passed
orc_cache_s6       signoff-10   PASS, 27 passed           PASS, 28 passed
orc_cache_s6_eco   s6e-1        PASS, 29 passed           PASS, 30 passed
orc_cache          signoff-11   PASS, 28 passed           PASS, 29 passed
orc_cache_eco      signoff-11   PASS, 29 passed           PASS, 30 passed
orc_cache_eco2     signoff-11   PASS, 29 passed           PASS, 30 passed
orc_cache_s6       signoff-11   PASS, 28 passed           PASS, 29 passed
orc_cache_s6_eco   signoff-11   PASS, 29 passed           PASS, 30 passed
orc_cache          signoff-12   OPEN, 27 passed           not run (open item)
orc_cache_eco      signoff-12   OPEN, 28 passed           not run (open item)
orc_cache_eco2     signoff-12   OPEN, 28 passed           not run (open item)
orc_cache_s6       signoff-12   OPEN, 27 passed           not run (open item)
orc_cache_s6_eco   signoff-12   OPEN, 28 passed           not run (open item)
=================  ===========  ========================  ===========================

In run eco2-3 the first verdict is that of ``signoff run`` with the strengthened bench, which left the record
unchanged. In run signoff-10 ``lock`` was not applicable, because a clone's folder has no locked limits beside it,
so each level passed one check fewer than in the working tree, where ``lock`` passes. In run signoff-11 the locked files stood beside the clone, and ``lock`` passed at every level. Run signoff-12 times ``scan_en`` in shift mode, and its one open item at each level is the setup of ``scan_en``'s legs into the other clock's domain (section 6.4); the release bar refuses an open item. The checks reported as not
applicable in the other runs are ``frozen`` (frozen block and derivative only), ``antenna``, ``rebuilt``,
``levels``, ``faults`` and, within a build, ``record``.

The hand-off views are build products, and none is committed. ``make handoff`` builds them from the signed-off
databases and checks their Liberty models.

2 Release 1.0: frozen block and kit update
------------------------------------------

2.1 Frozen block
~~~~~~~~~~~~~~~~

Release 1.0 is the flow input that run signoff-7 built. Run signoff-7 took a clean clone of commit ``d68b224``
through ``make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5`` from an empty build folder, with nothing done
by hand, in 4 hours 17 minutes, and then ran ``make release`` on its build. At a pinned thread count the flow
repeats exactly. Run signoff-7, on a replaced machine, rebuilt every database of runs signoff-5 and signoff-6 byte
for byte, so the stage figures recorded for run signoff-5 hold for it.

Within ``make signoff``, ``signoff run --record`` of ``signoff/orc_cache.toml`` gave ``SIGNOFF PASS orc_cache: 28
passed``, and every own check passed. These are the floorplan and scan targets, the SLVT share, scan shift through
all nine chains, the four-state check and the latency. The release run, ``signoff run --release`` by ``make
release-frozen`` on the same build, gave ``SIGNOFF PASS orc_cache: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

.. figure:: images/orc_cache_routed.png
   :alt: orc_cache routed

   The frozen block as routed in run signoff-5.

The picture is drawn from the GDS of run signoff-5 by ``flow/routed_picture.py`` (``make routed-picture``), and
runs signoff-6 and signoff-7 rebuilt the same database byte for byte. Macros are light blue, signal wires are M2
blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal, and the supply grid is faint grey. Headers enter west
and descriptors leave east. The twelve 256x128 macros form the middle row in mirrored pairs, with the range banks
west and the landing banks east, the tag banks at the west edge and the count banks along the north edge. The
line manager's flop arrays sit in the north-west.

2.2 Kit update
~~~~~~~~~~~~~~

The kit update is an ECO on the frozen routed database. In the same ``make signoff`` of run signoff-7, the ECO's
own checks passed and ``signoff run --record`` of ``signoff/orc_cache_eco.toml`` gave ``SIGNOFF PASS
orc_cache_eco: 29 passed``. Its release run, by ``make release-eco``, gave ``SIGNOFF PASS orc_cache_eco: 30
passed; not applicable: antenna, rebuilt, levels, faults``. The ECO replaced all 1,757 banned instances (XOR2,
XNOR2 and MAJ) by 4,006 proven cells and routed the block again with no violation. It keeps the outline, macros,
pins and supply grid of the frozen database.

2.3 Release 1.0.1
~~~~~~~~~~~~~~~~~

Release 1.0.1 changes the view scripts only. Each corner gets a min and a max Liberty model measured from the
block's own timing, with the derates in, at four transitions on the pins and twelve loads. ``make
model-accuracy`` compares every port and edge and fails beyond 2 ps optimistic or 30 ps pessimistic, and ``make
handoff`` builds the views and checks the models of both databases. No stage that builds a database changed, so
both databases are those of release 1.0 byte for byte and the recorded sign-off figures are unchanged. Between
``d68b224`` and ``4034d8b`` the commits ``45586f7`` and ``4034d8b`` changed the view scripts, and the others
records and documents.

The figures of the Liberty models come from run handoff-2, ``make handoff -j6 THREADS=2`` in a clean clone of
commit ``4034d8b`` with a copy of run signoff-7's build folder, in 27 minutes. The frozen block's models were
compared at 4,124 times a corner and read at most 1.2 ps optimistic and 1.4 ps pessimistic, both at 40 fF, and
within 0.1 ps at 10 fF. The kit update's read at most 1.2 ps optimistic and 1.3 ps pessimistic.

3 Release 1.1: functional ECO
-----------------------------

3.1 Contents
~~~~~~~~~~~~

Release 1.1 is a functional ECO on the kit update's database (``build/orc_cache_eco2/``), after which a header
gets ``duplicate`` only from a held read of its own queue pair. The RTL, bench and model patches are kept in
``eco/eco2/`` and applied to a copy. The frozen RTL, bench, constraints and flow stay as they are, so ``make``
still builds the release 1.0 databases byte for byte.

The ECO copied the fan-in cones of the 8 changed and 8 new registers from the resynthesized netlist (687 logic
cells, 98 leaf buffers and 8 scan flops) into the kit update's database, removed one dead hold buffer and moved
no kept cell. It spreads the new cells before repair and routes every signal net again from new global guides.
Hold and slew are mended by Vt swaps, and three cells of one path of the 64-bit add get a faster flavor for setup
after the route. The 8 new scan flops join chains 3 and 4, which hold 656 and 651 flops. The patched bench passes
on the patched RTL, and its release 1.1 test fails on the frozen RTL, as it must (run eco2-1).

3.2 Run eco2-2
~~~~~~~~~~~~~~

Run eco2-2 ran ``make eco2 THREADS=6 ROUTE_THREADS=10`` from an empty build folder at commit ``09a0cdd``, which
rebuilt both release 1.0 databases byte for byte (MD5 sums in its record), and then the setup stage of commit
``594c1dd`` on that build. The route was clean after 9 iterations, in 40 minutes at 10 threads. ``signoff run
--record`` of ``signoff/orc_cache_eco2.toml`` gave ``SIGNOFF PASS orc_cache_eco2: 29 passed``, and ``make
release-eco2`` on the same build gave ``SIGNOFF PASS orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. ``make check-eco2`` and the scan shift test through all nine chains passed. The Liberty models
(``make model-accuracy-eco2``) read at most 1.1 ps optimistic and 1.2 ps pessimistic, both at 40 fF.

3.3 Run signoff-9
~~~~~~~~~~~~~~~~~

Run signoff-9 took a clean clone of commit ``594c1dd`` through one ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=5`` from an empty build folder in 3 hours 4 minutes. All three databases came out byte for byte those
of run eco2-2, and the release 1.0 databases those of run signoff-7. Every own check passed, and all three
configurations gave ``SIGNOFF PASS`` within ``make signoff`` and in ``make release``. ``make handoff`` on its build
built the views of the three databases and passed their model checks. The release 1.1 GDS differs only in its date
records.

3.4 Run eco2-3
~~~~~~~~~~~~~~

Run eco2-3 rebuilt all three databases once more on a replaced machine (``make eco2 THREADS=6 ROUTE_THREADS=8``
from an empty build folder), byte for byte, and completed release 1.1 on the same database. Commit ``041200e``
holds this completion. The four-state test now runs on the patched RTL as one of its own checks and passes with
596 samples. The stage figures that it gave on extracted wires are listed below.

========================  ==========
Stage path                Slack
========================  ==========
Range compare (t+4)       44.3 ps
Byte-count loop (t+6)     121.5 ps
Landing select (t+5)      158.1 ps
========================  ==========

The bench now fails all 64 stage-and-slot versions of the old held mask's compare and checks ``RELEASE``'s count in
the release-hold case (mutant run 7). ``signoff run`` of ``signoff/orc_cache_eco2.toml`` with that bench gave
``SIGNOFF PASS orc_cache_eco2: 30 passed`` with its record unchanged, and ``make release-eco2`` gave ``SIGNOFF PASS
orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``. Every own check passed.

4 Release 1.2: six-slot derivative
----------------------------------

4.1 Contents
~~~~~~~~~~~~

Release 1.2 is the six-slot derivative ``orc_cache_s6`` (``build/orc_cache_s6/``). Its RTL is that of release 1.1
at ``SLOTS = 6``, made by ``s6/rtl.patch`` on a patched copy. It is laid out from its first synthesis on the kit
update's views, with its own outline, floorplan, clock tree and 264 spare cells. Its configuration is
``signoff/orc_cache_s6.toml``, with the locked limits of ``signoff/orc_cache_s6.limits.toml``.

.. figure:: images/orc_cache_s6_routed.png
   :alt: orc_cache_s6 routed

   The derivative as routed in run s6-5 (``make s6-routed-picture``), in the colours of section 2.1.

Its 20 macros keep the data flow of the frozen block. The tag banks sit at the west edge, the range and landing
pairs form one row, and the six count banks form a strip flush with the north edge, with a row of logic just
below it.

4.2 Run s6-5
~~~~~~~~~~~~

Run s6-5 ran ``make signoff-s6 THREADS=6 ROUTE_THREADS=10`` in the working tree at commit ``041200e``. Its tree and
earlier stages were built at 6 threads from commit ``52946fc``, which differs only in the route settings. The route
was clean after 4 iterations (1,333 s at 10 threads). The die is 280.80 x 142.56 um (40,031 um2) against the
derivative's own limits of 38,770 to 40,100 um2, with 50.5% utilization at floorplan and 53% at global route. The
block has 28,567 placed cells, 264 of them spare cells, and 116,212 with taps and fill, against a ceiling of
58,000.

Every own check passed. These are the floorplan and scan targets, the SLVT share, scan shift through all nine
chains, no banned cell (``make s6-banned``), the four-state test and the latency. ``signoff run --record`` of
``signoff/orc_cache_s6.toml`` gave ``SIGNOFF PASS orc_cache_s6: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and ``make release-s6`` on the same build gave ``SIGNOFF PASS orc_cache_s6: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make views-s6`` built its views, each
Liberty model in a session of its own corner, and ``make model-accuracy-s6`` passed with 0 failures. The six-slot
RTL, bench, coverage and mutants also passed on their own (``signoff run --only
lock,design,bench,coverage,mutants``).

A second build of the derivative, in a clean clone of commit ``6c68c01`` with an empty build folder, gave every
database byte for byte (MD5 sums in the record of runs s6-3 to s6-5).

5 Run signoff-10: four levels from a clean clone
-------------------------------------------------

Run signoff-10 took a clean clone of commit ``9896a50`` with an empty build folder through one ``make signoff
THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5``, with nothing done by hand, in 3 hours 10 minutes. The changes of
``9896a50`` since ``041200e`` lie in the own-check targets, the stamps and the view scripts, not in a stage. The run
signed off all four levels of release 1.2 with the verdicts of section 1, and every own check of every level
passed. Every database came out byte for byte that of runs signoff-9 and eco2-3, and the derivative's that of run
s6-5, and the figures that it recorded are those that the project's sign-off record holds.

The release bars of all four levels (``make release-frozen``, ``release-eco``, ``release-eco2`` and
``release-s6``) on the same build gave ``SIGNOFF PASS`` with 28, 29, 29 and 28 passed. ``make handoff`` on that
build then wrote the views of all four databases from the committed scripts and passed every model check with 0
failures.

6 Release 1.3: metal-only ECO on the derivative
-----------------------------------------------

6.1 Contents
~~~~~~~~~~~~

Release 1.3 (``build/orc_cache_s6_eco/``) adds ``STATUS`` bit 2, ``fault``, which reads 1 once an ``error`` or
``overrun`` descriptor has left since the counters were last zeroed. The RTL and bench patches are kept in
``eco/s6_eco/`` and applied to a copy of the derivative's sources. Seven gates and the flop of spare cluster 17
are wired on M2 to M5, with 0 cells added, removed, resized or moved, and the derivative's database, sources and
flow are unchanged.

.. figure:: images/orc_cache_s6_eco_changes.png
   :alt: orc_cache_s6_eco changed nets

   The changed nets of release 1.3 over the derivative's routing (run s6e-1, ``make s6e-picture``).

The picture shows the west edge of the die (x 4 to 44 um, y 88 to 141 um), drawn from the ECO's GDS by
``eco/s6_eco/picture.py``. Every kept signal wire is light grey. The changed nets are drawn in full colour, M2
blue, M3 red, M4 green and M5 orange. They are the seven new nets inside spare cluster 17 at y 117 um, the taps on
the counter enables, ``~counter_zero`` and the request index, the new net up to ``read_hold[2]`` at y 133 um, and
the kept nets that the route's checked rounds routed again.

6.2 Run s6e-1
~~~~~~~~~~~~~

Run s6e-1 ran the stages of commit ``2905c2b`` on the derivative's database of run s6-5 at ``THREADS=6
ROUTE_THREADS=10``, and then ``make signoff-s6e SIGNOFF_JOBS=5`` at the same commit. Run signoff-10 later rebuilt
that derivative database byte for byte.

Every own check passed. These are the floorplan and scan targets, the SLVT share, scan shift through all nine
chains with the derivative's lengths, no banned cell (``make s6e-banned``), the four-state test with 596 samples,
the latency, and the release 1.3 test failing on the release 1.2 RTL. ``signoff run --record`` of
``signoff/orc_cache_s6_eco.toml`` gave ``SIGNOFF PASS orc_cache_s6_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, and ``make release-s6e`` on the same build gave ``SIGNOFF PASS
orc_cache_s6_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``. The bench passed 16 of 16 items
with ``status_fault`` among the runs.

The frozen check kept the ports, pins, pin order, outline, clock tree, base layers, M8 and M9 of the derivative.
It counted 0 cells added, removed, resized or moved and 23 nets rerouted against the plan's estimate of 40. The
used spare flop stays in its scan chain, so every chain keeps the derivative's length, and the SLVT share is
unchanged because no cell changed. The equivalence check proved the database against the patched RTL's own
synthesis, pairing spare flop ``spare_17_flop`` with the new register.

A plain detailed route would have routed the whole block again, so the route holds the wires of every other net
and checks each round in a second session (plan, section 12.6). The 23 nets were rerouted among the held wires in
four checked rounds, in 676 s. The new paths keep +443.5 ps of setup and more at SS, and +20.2 ps of hold and
more at FF. ``make views-s6e`` built its views, each Liberty model in a session of its own corner, and ``make
model-accuracy-s6e`` passed with 0 failures.

6.3 Release 1.4: the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``orc_cache_s6_1ghz`` is the derivative with release 1.3's RTL, unchanged, laid out again from synthesis at a
1.000 ns core clock (plan, section 13). Run s6g-3 gave ``SIGNOFF OPEN orc_cache_s6_1ghz: 24 passed; open: bench,
coverage, mutants, gatesim`` with every own check passing. The table below gives its sign-off figures beside the
derivative's.

=================================  =================================  =================================
Figure                             Grade, run s6g-3 (1,000 ps)        Derivative, run s6-5 (1,176 ps)
=================================  =================================  =================================
Setup at SS                        +16.0 ps                           +49.6 ps
Hold at FF and SS                  +5.3 ps, +13.4 ps                  +5.0 ps, +23.5 ps
Port-register skew at SS           35.0 ps (window 50 ps)             27.8 ps (window 58.8 ps)
Clock slew at TT                   54.4 ps                            52.4 ps
SLVT cells                         533 of 29,064 (1.8%)               131 of 28,567 (0.5%)
Power at TT, workload              139.0 mW                           118.5 mW
Static IR drop at TT               VDD 1.66%, VSS 1.59%               VDD 1.42%, VSS 1.36%
=================================  =================================  =================================

The open items are one run of the locked bench, ``registers,status_fault``, which stops on the bench's own
schedule at 1.0 ns: its clear sweep spaces trials by one ``apb_clk`` cycle there, shorter than a trial. The grade
is therefore not signed off, and ``signoff/pending`` lists the four items with the cause. The run record is
``runs/s6g_1.rst``; the routed picture is in the plan, section 13.7.

6.4 Shift mode times scan_en (run signoff-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to commit ``920849f`` both constraint files held ``scan_en`` by case analysis, so no path from it was timed in
any mode. From commit ``457bf08`` shift mode times it as data against each clock, with the shift budget of 2,000
ps, and functional mode still holds it at 0. No stage reads the shift constraints, so no database changes. At
every level each domain's SE pins meet setup and hold against their own clock. The clocks are asynchronous in
shift mode too, so each clock's delay on ``scan_en`` also reaches the other domain's SE pins as a crossing, which
the constraints bound to one core period; with a 2,000 ps budget those legs miss setup by up to 1.71 ns at SS.
``signoff/pending`` lists them at every level, and the own check ``scan_enable`` fails on any other setup miss of
shift mode. Run signoff-12 signed every level off again at commit ``523dfad``: ``SIGNOFF OPEN`` at all six, open
on those legs alone at the five released levels, whose databases came out byte for byte as released
(``runs/signoff_12.rst``). The five released levels were signed off before this change (run signoff-11).

7 RTL freeze and run times
--------------------------

7.1 RTL freeze
~~~~~~~~~~~~~~

The RTL is frozen at commit ``9f13f45``. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. None has been made. Release 1.1 changes the RTL only through
``eco/eco2/rtl.patch``, release 1.2 through ``s6/rtl.patch`` and release 1.3 through ``eco/s6_eco/rtl.patch``,
each of which make applies to a copy.

7.2 Run times
~~~~~~~~~~~~~

The times that the longer targets take are given below, each with the run that measured it, or said plainly
where no record holds it.

==============================================  ===================================  ============================
Work                                            Time                                 Source
==============================================  ===================================  ============================
``make signoff-frozen`` at 6 threads, 10 for    about 2 h 50 min                     estimate given since run
routing                                                                              signoff-5, not a run record
``.ci/run`` on a clean clone, beside other      13 minutes                           CI on a clean clone of
runs                                                                                 commit ``aad7ed3``
Build of the patched bench (release 1.1)        13 minutes, one compiler process     run eco2-1
Build of the six-slot bench (release 1.2)       13 minutes                           not in a run record
==============================================  ===================================  ============================

Because the patched and six-slot benches take so long to build, they run in ``make eco2-bench`` and ``make
s6-bench`` and in the sign-off runs of ``make signoff-eco2`` and ``make signoff-s6``, not in CI. Release 1.3's
bench, ECO stages and sign-off need the derivative's routed database and run in ``make signoff-s6e``, not in CI.

8 Open items
------------

8.1 Frozen block and kit update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port-register skew passes with 4.1 ps to spare at SS. The widest register, ``u_lookup.match_mtu[2]``, is the last
flop of scan chain 6 and drives ``scan_out[6]``, which sign-off counts as a port in functional mode. The tree
stage's port-register pass leaves scan ports out, and the chains are ordered after it (run signoff-5).

Across the runs of the route-time records, detailed routing takes 78 to 99 minutes at 10 threads, and the ECO's
full route 84 to 102 minutes. Run signoff-7 took 94 and 92 minutes beside other runs, and run eco2-2 on an idle
machine 30 and 32 minutes. Two thirds of the router's violations lie in the north-west, where the line manager's
flop arrays sit five times as densely as the rest of the free area. A sparser grid gained a tenth of the first
iteration but broke the IR limit (route time 2). Spreading the flop arrays on a trial copy (placement density
0.30 for 0.62) cut the violations left after iteration 1 from 1,594 to 980, but iterations 0 and 1, over half of
the route, took no less time, and setup at global route fell from +40.7 to +1.9 ps (route time 3). The frozen
database keeps its placement, and padding on the line manager's flops alone is untried.

After the kit update the range compare keeps 57.0 ps, the landing select 51.4 ps and the 64-bit add 30.1 ps on
extracted wires (run signoff-7). All stay positive, as the plan asks, but the add and the landing select lost
about 80 and 65 ps between the ECO's repair and its route (run signoff-5, section 5).

With the constraints' driving cell (``BUFx4_ASAP7_75t_L``) on every input and clock pin, the Liberty models read up
to 6.9 ps optimistic at SS against the block, on input setup and early clock-to-output (run handoff-2). The
driver's delay into the model's clock pin is that into a lumped capacitance, while in the block it drives the RC
wire to the first clock buffers, so the model's clock arrives 3 to 4 ps late. The check holds the zero-transition
reading to its limits and reports this one beside it. The integration notes (section 11.2) give a top 7 ps of
margin for it, and boundary timing done flat, with the netlist and SPEF, has no such error. The models hold
functional mode only.

The line manager's flop arrays sit in the north-west, not in the south band that the plan names, and no fence
holds them (plan, section 7.2).

29 of 30 mutants are caught (mutant run 6). The one left, the allocator's CAPTURE term stuck at 1, is proved by
``make mutant-proofs`` to change no port, but the sign-off command still lists it.

A release started by the block itself on an error response is not built. Software releases a queue pair by APB
after an ``error`` or ``overrun`` descriptor (interface document, section 4.2).

In the release 1.0 databases a stray header of a newly refilled queue pair inside the held range of the evicted
one reads ``duplicate`` rather than ``miss``. It needs a release and a context store that answers with no wait,
and in-contract traffic cannot reach it. Release 1.1 gives ``miss``, and the item is closed there (plan, section
10.5).

8.2 Release 1.1
~~~~~~~~~~~~~~~

Release 1.1 is routed by a full reroute from new global guides, not by the incremental route that the plan first
asked for. A route of the changed nets among the kept wires, and one of every net near the change, left thousands
of violations in the channel where the new cells sit (run eco2-1). Spreading the new cells, which let the full
route close, was not tried before such a route.

Release 1.1's worst data slew is 315.5 ps at SS against the limit of 320 ps, at ``_32589_/D`` (run eco2-2). Its
driver is already SLVT, and the hold stage neither sizes nor buffers. The setup stage swaps flavors only, and the
route, which is not timing driven, took one path of the 64-bit add from +101.9 to -26.0 ps before that stage.

In the release 1.1 bench the stale marks of hold stages 1 to 4 cannot change an outcome, so their mutants would
survive. In the release-hold case the new queue pair's slot is printed but not checked, because the ports cannot
show whether the release hold still ran at the slot choice (mutant run 7). All 64 single stage-and-slot versions
of the old held mask's compare now fail the bench, and ``RELEASE``'s count in the release-hold case is checked.
The patched pipeline model takes 263 s of its 300 s limit on a loaded machine.

8.3 Release 1.2
~~~~~~~~~~~~~~~

The line manager has no place of its own (runs s6-1 and s6-2). Padding on its flop arrays is ignored by global
placement, a fence of its own made global placement diverge, and a density cap over a box moved the clump. A cap
over the whole north band spread each gated set so far that one gated branch gained 206 ps at the global route.
The derivative places at a target of 0.45 for every cell, which holds the densest 10 um square to 0.45 after
global placement.

After the tree the byte-count loop keeps 6.1 ps, because hold buffers for the count banks' write data sit on nets
that the loop shares. The global route's guarded repair takes it to 123.7 ps, and it ends at 155.6 ps on extracted
wires (runs s6-3 to s6-5). The second port-register pass moves two functional clock gates of R6, and the tree
stage's port-skew lines are written before it. No spare cluster lies wholly in the east zone, and the range
comparators and R5 sit outside the compare gap (design review, S6-3, S6-5 and S6-6).

8.4 Release 1.3
~~~~~~~~~~~~~~~

Run signoff-11, one ``make signoff`` of a clean clone of commit ``1722bdb`` with an empty build folder, built and
signed off all five levels with every own check passing, the four earlier levels' databases byte for byte those of
run signoff-10 and release 1.3's connect, guides, route and final databases those of run s6e-1, with the same route
rounds; ``make release`` and ``make handoff`` followed on its build (``runs/signoff_11.rst``). The item is closed.

The detailed router keeps minimum spacing to the held wires but not M2 and M3 corner spacing, and its check in the
same session does not see it. The stage therefore checks each round in a second session and routes the kept
neighbours again. Run s6e-1 was clean in the fourth of its four allowed rounds, with 3, 1, 3 and 0 violations on
changed nets. A plain detailed route after the incremental global route routes the whole block again (306,373
guides, 17 minutes for its first pass at 4 threads), which a metal-only fix cannot take.

The release 1.3 bench does not test ``fault`` for a ``CONTROL`` write during a core reset, nor for a counter that
wraps to 0 (2^32 events). The eight-slot bench masks ``STATUS`` bit 2, so its reading 0 on the eight-slot block is
not tested. The Murphi models were not run for release 1.3, as for release 1.2, because their slot count is 2, not
the design's (plan, section 11.1).

8.5 scan_en in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The legs of ``scan_en`` into the other clock's domain miss the crossings' bound of one core period in shift mode
at every level (section 6.4). The bound is the longest ``set_max_delay`` that the limits allow, and a shift-mode
input must have at least 2,000 ps, so no layout and no ECO meets it. A ``set_max_delay`` of 10 ns on the legs
breaks the limit, a false path on them leaves crossings unbounded for sign-off, and one shift clock on both pins
brings the functional crossings' hold into shift mode, where the first APB-to-core paths missed by up to 200.4 ps
at FF on the derivative's tree database (``runs/signoff_12.rst``, section 1). ``make release`` cannot pass at any
level while the row stands.

