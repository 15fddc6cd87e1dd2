Runs s6-3 to s6-5: the derivative routed and signed off
=======================================================

1 Run s6-3
----------

Run s6-3 took the flow of commit ``118b22c`` (count banks clocked as in the frozen block, the port-register pass
run again after the scan reorder) from the tree to GDS, with ``make s6-gds THREADS=6 ROUTE_THREADS=6`` beside the
rebuild of the released databases. The global route had no overflow, with setup +37.7 ps and hold +2.8 ps after
its repair, and the byte-count loop at 44.2 ps. Detailed routing ended with 0 violations in 2,086 s (35 min at 6
threads on a loaded machine). The route repair swapped 24 cells to SLVT and 5 to RVT on extracted wires and
needed no new route. The final stage gave setup +63.0 ps and hold +5.2 ps, with the range compare at 145.6 ps,
the landing select at 225.4 ps, the 64-bit add at 229.8 ps and the byte-count loop at 155.2 ps.

The GDS stage stopped at once::

  gds: no cell orc_cache_s6 in build/orc_cache_s6/6_final.def

The stage named the cell by the block's name, which for the derivative is not the design's top module. The
Makefile now passes ``DESIGN_TOP``, which is the block's name unless a block gives its own.

The design review of the derivative (design review, section 8) read run s6-3's tree and global route and found,
among others, that the byte-count loop carried nine hold buffers of 414 ps at the global route (S6-1), that the tag
column met fewer straps than in the frozen block (S6-2), that a spare flop ended chain 1 (S6-4) and that 11 spare
clusters sat in macro pin channels (S6-5). Commit ``9e10d1f`` answered all four.

2 Run s6-4
----------

Run s6-4 took commit ``52946fc`` in a clone with a build folder of its own at 4 threads, and the same flow ran
in the working tree at 6 threads. A second make started by mistake in the clone was stopped before its route, and
the stages that it had touched were run again. The first scan stage stopped::

  Error: scan_stitch.tcl, 125 every flop of a chain is a synchronizer first stage

The swap that keeps a synchronizer off a chain's end moved only one flop, and with spare flops also kept off the
ends, two excluded flops met at the end of one chain. The scan scripts now move the last flop that may end a chain
to the end. The frozen scan and tree stages, run again with these scripts at 6 threads, gave ``4_1_scan.odb``
(``31660c1cfe``) and ``4_2_cts.odb`` (``92f870d68b``) as before.

At the global route the byte-count loop kept 123.3 ps (44.2 ps in run s6-3), setup was +12.7 ps and hold +10.0 ps.
Detailed routing ended with 0 violations in 1,866 s. The route repair then found one slew miss on extracted wires,
buffered it, and its incremental route stopped::

  Error: checkConnectivity break, net ctx_in_data[16]
  Segmentation fault

The working tree's run at 6 threads stopped in the same way. The slew miss
was on the landing select, at a net of 80 um from an ``AO22x1`` at x 161 um to an ``AO221x1`` at x 241 um::

  _31150_/C   limit 304.0 (8% below 320)   slew 337.4   slack -33.4
  net _14979_   wire capacitance 25.3 fF

The global route's repair now works to a slew margin of 35% for the derivative, so that such a net is buffered
before the detailed route, and the route repair holds the specification's 8% below the limit.

3 Run s6-5
----------

Run s6-5 is the working tree's run at 6 threads. Its stages up to the tree came from commit ``52946fc``, and the
global route on from commit ``041200e``, which changed only the derivative's route settings (``make s6-gds
THREADS=6 ROUTE_THREADS=10``). The global route had no overflow (15.4% of the tracks in use), setup +12.7 ps and
hold +10.0 ps after its repair, and the byte-count loop at 123.7 ps. Detailed routing ended with 0 violations
after 4 iterations (8,861, 1,138, 621 and 10 violations before them) in 1,333 s at 10 threads. The route repair
swapped 15 cells to SLVT and 9 to RVT on extracted wires and needed no new route::

  no routed repair: setup 52.4 ps, hold 5.0 ps, no slew or capacitance miss on extracted wires

``make signoff-s6`` then ran the own checks and the sign-off command::

  own check s6_floorplan: pass        (utilization at floorplan 50.5%, target 52%)
  own check s6_slvt_share: pass       (cells 28567, SLVT 131, SLVT share 0.5%)
  own check s6_scan_shift: pass       (chains 0 to 2 at 576, 3 to 7 at 575, chain 8 at 104)
  own check s6_banned: pass           (0 banned instances among 116212 cells)
  own check s6_xcheck: pass           (596 samples, 0 with an unknown control output)
  own check s6_latency: pass          (2118 and 688 descriptors, 9 to 9 cycles)
  SIGNOFF PASS orc_cache_s6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below sets the derivative against release 1.1 (eight slots, run eco2-2). Setup, hold, skew, slew, IR
and power are the sign-off command's; the stage figures and the densest square are the flow's own reports.

=====================================  ======================  ======================
Figure                                 Release 1.1             Derivative, run s6-5
=====================================  ======================  ======================
Setup at SS                            +23.6 ps                +49.6 ps
Hold at FF, at SS                      +3.5 ps, +12.6 ps       +5.0 ps, +23.5 ps
Port-register skew, SS, TT, FF         40.0, 29.4, 24.2 ps     27.8, 22.1, 19.0 ps
Clock slew at TT                       47.5 ps                 52.4 ps
Worst data slew at SS                  315.5 ps                240.1 ps
Static IR drop, VDD and VSS            1.39%, 1.26%            1.42%, 1.36%
SLVT share                             0.1% (40 cells)         0.5% (131 cells)
Power at TT, workload                  144.5 mW                118.5 mW
Utilization, floorplan and route       51.9%, 55%              50.5%, 53%
Placed cells, of them spare            33,149, none            28,567, 264
Densest 10 um square                   0.82 (repair stage)     0.44 (placement)
Range compare, landing select          44.3, 158.1 ps          167.2, 256.6 ps
64-bit add, byte-count loop            25.8, 121.5 ps          186.2, 155.6 ps
Route iterations, time                 9, 40 min at 10         4, 22 min at 10
                                       threads (full route)    threads
=====================================  ======================  ======================

The densest square of the derivative is that of its placed database (``scripts/cell_density.py``, x 20 to 30 um,
y 130 to 140 um), and release 1.1's is that of its repair stage after the new cells were spread (run eco2-2).

4 Second build
--------------

A clean clone of commit ``6c68c01`` with an empty build folder ran ``make s6-gds THREADS=6 ROUTE_THREADS=10``
from 00:58 to 01:35, with nothing done by hand. Every database came out byte for byte that of run s6-5 (first ten
digits of the MD5 sum):

==============================================  ==========
File                                            MD5
==============================================  ==========
``build/orc_cache_s6/1_synth.v``                ec896de8fb
``build/orc_cache_s6/4_2_cts.odb``              4adf24413d
``build/orc_cache_s6/5_1_global_route.odb``     780c366a9c
``build/orc_cache_s6/5_2_route.odb``            0ffa5f10c0
``build/orc_cache_s6/6_final.odb``              dd34e50e46
==============================================  ==========

The detailed route took 1,264 s at 10 threads with the same violation counts per iteration. The sign-off command
was not run on this build, since its databases are those that run s6-5 signed off.
