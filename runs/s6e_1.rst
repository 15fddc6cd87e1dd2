Run s6e-1: release 1.3, a metal-only ECO on the derivative
==========================================================

1 Run
-----

Run s6e-1 took release 1.3 (``STATUS.fault``, plan section 12) through its stages in the working tree, on the
derivative's database of run s6-5 (``build/orc_cache_s6/6_final.odb``, ``dd34e50e46``), with ``THREADS=6
ROUTE_THREADS=10``. The connect, guide, route and final stages of commit ``2905c2b`` built the database, and
``make signoff-s6e SIGNOFF_JOBS=5`` at the same commit ran the own checks and ``signoff run --record`` from 05:09
to 05:27, beside the release run of the four other levels (run signoff-10). Nothing of the derivative was built
again.

2 Spares and nets
-----------------

The connect stage scored every cluster whose cone gates and flop were free by the sum of Manhattan distances from
its flop to the tap nets and to ``read_hold[2]``, and chose cluster 17 at the west edge::

  cluster  sum of distances to the taps (um)
  17       124.3
  18       400.8
  9        449.8
  10       504.6

The cone took seven gates of cluster 17 and its flop, as the table below gives (places in um).

====================  =======================  =============  =========================================
Cell                  Master                   Place          Output
====================  =======================  =============  =========================================
``spare_17_nor2x1``   ``NOR2x1_ASAP7_75t_L``   20.41, 117.18  ``any_event``
``spare_17_aoi22x1``  ``AOI22x1_ASAP7_75t_L``  21.38, 117.45  ``held``
``spare_17_and2x2``   ``AND2x2_ASAP7_75t_L``   20.74, 117.18  ``fault_next``, to the flop's ``D``
``spare_17_invx2``    ``INVx2_ASAP7_75t_L``    19.28, 117.45  ``not_read``
``spare_17_nand2x1``  ``NAND2x1_ASAP7_75t_L``  20.09, 117.18  ``not_select``
``spare_17_or2x2``    ``OR2x2_ASAP7_75t_L``    21.06, 117.45  ``not_fault``
``spare_17_oai22x1``  ``OAI22x1_ASAP7_75t_L``  21.92, 117.45  ``status_bit``, to ``read_hold[2]`` ``D``
``spare_17_flop``     ``SDFHx1_ASAP7_75t_L``   22.46, 117.45  ``QN`` = ``~fault``
====================  =======================  =============  =========================================

Seventeen nets changed their pins: the seven new nets (``u_apb_regs.fault_eco.*``), the two counter enables of
``ERRORS`` and ``OVERRUNS``, ``net5159`` (``~counter_zero``), the request index ``QN`` nets ``_02918_``,
``_02919_`` and ``_06964_``, ``u_apb_regs.read_value[2]``, ``spare_17_flop_qn``, the cluster's low net and
``net5893``, the tie net that held the flop's ``D`` and now keeps only its tie cell. The sign-off equivalence
check passed on the connected database before any route (6 of 6), pairing the spare flop with the synthesized
``u_apb_regs.fault``.

3 Route
-------

A plain ``detailed_route`` after the incremental global route was tried first and stopped: it read 306,373
guides, as many as the derivative's full route, and its first pass took 17 minutes at 4 threads and left 48
violations, so it was routing the whole block again. The route stage therefore holds every other net as special
wiring of its own shapes (``eco/route_held.py``, 30,435 nets and 602,012 shapes) and routes only the changed nets.
The first such route ended with 0 violations in 3 iterations, but a sign-off run on it failed the routing and DRC
checks on three corner spacings of M2 and M3 between a changed and a kept wire::

  Corner Spacing/M2: scan_enable_leaf_68 and u_apb_regs.event_counter[4].u_gate.enable at 13.446 113.805 um
  Corner Spacing/M3: _02908_ and _02918_ at 21.411 120.990 um
  Corner Spacing/M3: _08670_ and net5159 at 19.395 100.542 um

The router keeps the minimum spacing to the held shapes but not the corner spacing, and its own check in the same
session, on its own view of the held wires, found nothing. A second session now reads the restored block as
sign-off does and checks the box of the changed nets, and the kept nets in a violation are routed again with the
changed ones in the next round (``eco/s6_eco/route.sh``). The rounds gave::

  route check: box 0.1 90.8 30.5 139.5 um, 3 violations on changed nets, 3 kept nets in them, 6 among kept nets only
  route check: box 0.1 90.8 30.5 139.5 um, 1 violations on changed nets, 1 kept nets in them, 6 among kept nets only
  route check: box 0.1 90.8 30.5 139.5 um, 3 violations on changed nets, 2 kept nets in them, 6 among kept nets only
  route check: box 0.1 90.8 30.5 139.5 um, 0 violations on changed nets, 0 kept nets in them, 6 among kept nets only

The six violations among kept nets only are reported alike on the derivative's database in the same box. A
read-only study of both final databases found each within 27 nm of an edge of the checker's 3.99 um tiles, where
the checker sees a via's M2 enclosure without the wire that continues it, and gone when the tiles move by half a
cell. Sign-off's routing check (17, 21.3 and 13.1 um tiles) reports none of them, and its KLayout deck run on
5 um clips of the three places in both GDS files gives no M2, V2 or M3 marker. They are false reports of the
second-session check, not errors that sign-off lets through (plan, section 12.6), and are listed below.

=====  =======================  =====  ================================  ====================
Place  Rule (router's name)     Layer  Nets                              Marker at (um)
=====  =======================  =====  ================================  ====================
A      Corner Spacing           M2     ``_03110_``, ``_03111_``          17.16, 125.69
B      Lef58EolKeepOut          M2     ``_04847_``                       21.97, 120.09
C      Lef58EolKeepOut (x3),    M2     ``scan_enable_leaf_104``          29.12, 125.70
       Metal Spacing
=====  =======================  =====  ================================  ====================

The stage routed 22 nets in its last round and took 676 s. Sign-off counts 23 nets
rerouted (the tie net's wire is gone), against the plan's estimate of 40.

4 Sign-off
----------

Every own check passed::

  own check s6e_floorplan: pass
  own check s6e_slvt_share: pass      (cells 28567, SLVT 131, SLVT share 0.5%)
  own check s6e_scan_shift: pass      (s6e scan: every chain keeps the derivative's length)
  own check s6e_banned: pass
  own check s6e_xcheck: pass
  own check s6e_latency: pass         (2118 and 688 descriptors, 9 to 9 cycles)
  own check s6e_frozen_fails: pass    (+test=status_fault fails on the release 1.2 RTL, as it must)

``signoff run --record`` of ``signoff/orc_cache_s6_eco.toml`` gave ``SIGNOFF PASS orc_cache_s6_eco: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0, ``nets_rerouted`` 23 (at most 40), and 0 changes to ports, pins, pin
order, outline, clock tree, base layers, M8 and M9. The bench ran 12 runs with ``registers,status_fault``
among them, coverage was 100% of lines and branches, and 29 of 30 mutants and 20 of 20 control mutants were
caught (the survivor is the allocator's CAPTURE term of release 1.2).

``make views-s6e`` (``-j3 THREADS=2``) wrote the views into ``build/orc_cache_s6_eco/views/``, each Liberty
model in a session of its own corner, and ``make model-accuracy-s6e`` passed with 0 failures: 854 input and 602
output times a corner, at most 1.0 ps optimistic, at 40 fF.

The two mutants that the review named (design review, S6E-1) were built by hand into the release 1.3 bench and
both fail ``status_fault``: with the overrun left out of the next state at cycle 2001 (``fault clear after an
error or overrun counted since the last clear``), and with the clear left out at cycle 1193 (``fault set with no
error or overrun counted since the last clear``).

``make release-s6e`` on the same build gave ``SIGNOFF PASS orc_cache_s6_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults``.

The chain length comparison of ``make s6e-scan-shift`` was seen to fail on a bad input: with chain 1 of the
derivative's report raised by one, it printed ``s6e scan: chain lengths differ from the derivative's`` and the
differing line.

5 Against release 1.2
---------------------

The table below sets the ECO's sign-off figures beside those of run s6-5. Slack is at SS with OCV and uncertainty,
hold at FF and SS, and stage figures are the final stage's reports on extracted wires.

==================================  ==========================  ==========================
Figure                              Release 1.2 (run s6-5)      Release 1.3 (run s6e-1)
==================================  ==========================  ==========================
Setup, SS                           +49.6 ps                    +49.9 ps
Hold, FF and SS                     +5.0 and +23.5 ps           +5.0 and +23.5 ps
Port-register skew, SS, TT, FF      27.8, 22.1, 19.0 ps         27.8, 22.1, 19.0 ps
Clock slew, TT                      52.4 ps                     52.4 ps
Data slew, SS                       240.1 ps                    240.1 ps
IR drop, VDD and VSS                1.42% and 1.36%             1.42% and 1.36%
Power, TT, workload                 118.5 mW                    118.5 mW
SLVT share                          0.5% (131 cells)            0.5% (131 cells)
Range compare, landing select       167.2 and 256.6 ps          167.2 and 256.6 ps
64-bit add, byte-count loop         186.2 and 155.6 ps          186.2 and 155.6 ps
Wire length, vias                   344,514 um, 309,012         344,572 um, 309,092
Placed cells                        28,567                      28,567
==================================  ==========================  ==========================

The new paths on extracted wires keep +443.5 ps of setup into the new flop, +631.5 ps into ``read_hold[2]``
and +541.0 ps on the request index's max delay, and +38.7 ps of hold at FF on the flop's own loop, +34.4 ps into
``read_hold[2]`` and +20.2 ps from the flop to its scan successor's ``SI`` (``reports/6_final_changed.txt``). In
shift mode the worst setup path at SS is now the request index into ``read_hold[2]``, with +541.0 ps of 10 ns.

6 Not checked
-------------

The eight-slot block's ``STATUS`` bit 2 reading 0 is not tested by this bench, which runs only the derivative.
``fault`` staying at 1 when a counter wraps to 0 is not tested, since it takes 2^32 events. The Murphi models were
not run, as for release 1.2.
