Runs s6-1 and s6-2: the derivative's placement and the line manager
===================================================================

1 Start
-------

Run s6-1 took the six-slot derivative from its first synthesis to the global route with the flow of commits
``b23a2df`` to ``7194858`` (``make s6-global_route``, 4 to 6 threads), beside the rebuild of the released
databases. Synthesis of the release 1.1 RTL at ``SLOTS = 6`` with the kit update's Liberty gave 21,859 cells, 20
of them macros, in 20 s. The floorplan script gave the outline below.

====================================  ======================
Item                                  Value
====================================  ======================
Standard-cell area after scan swap    3,234.1 um2
Macro area                            16,081.3 um2
Core                                  276.48 x 138.24 um
Die                                   280.80 x 142.56 um (40,031 um2)
Utilization at floorplan              50.5%
====================================  ======================

2 Line manager
--------------

At the frozen placement target of 0.62, global placement put 2,095 of the line manager's 2,648 flops in the
north-west corner (x 30 to 100 um, y 100 to 142 um), and the densest 10 um square (``scripts/cell_density.py``)
held 0.60 of its free area in cells. Setup after placement was +122.3 ps. Four ways to give the arrays a place of
their own were tried on that database, each judged at global placement:

=============================================  ============================================================
Trial                                          Outcome
=============================================  ============================================================
``set_placement_padding`` of 6 sites on the    Densest square 0.59 with and without; the legalizer's total
flops, global placement and legalizer          displacement was 4,001 um both times
Exclusive region and group for                 ``[ERROR GPL-0305] RePlAce diverged during gradient descent``,
``u_line_manager.*``                           with the region's overflow stuck at 101.47%
Density cap of 35% over a box sized for the    The clump moved west of the box, densest square 0.60 at
flops alone (83.3 x 33.7 um), target 0.62      x 30 to 40 um
Density cap of 35% over the whole north band   Densest square 0.43 after global placement and 0.48 after
west of the count strip, target 0.45           placement, setup +122.8 ps
=============================================  ============================================================

The last trial went on to the tree and the global route. After the tree, setup was +1.1 ps and hold +9.8 ps at
FF. The global route had no overflow (19.5% of the tracks in use), but its repair found 1,416 hold misses at FF,
the worst -196.0 ps at ``u_line_manager.set_state[11].set_order[0]/SI``. The capture clock of that flop read
289.6 ps on placement parasitics and 495.5 ps on the global route's:

::

    clkbuf_1_1_0_u_line_manager.set_state[11].set_clock/Y (BUFx12f)   70.0 fF
    clkbuf_2_2__f_u_line_manager.set_state[11].set_clock/A   slew 600.2   wire 200.0   423.0

The cap had spread each gated set of the arrays across the band, so their gated trees ran up to 140 um, and one
branch took a wire of 70 fF. The run was stopped in the hold repair.

3 Run s6-2
----------

Run s6-2 dropped the cap and kept the target of 0.45 for the whole block. The arrays then stay compact under their
gates in the north band west of the strip. The densest square after global placement held 0.45 (x 50 to 60 um,
y 110 to 120 um), and setup after placement was +124.6 ps. The run also clocked the count banks 40 ps after the
latest register that drives them, to give the byte-count loop room. That made the write data's hold harder, and
the loop kept 25.9 ps after the tree with six hold buffers on its worst path, against 31.5 ps with five in run
s6-1, so the offset went back to the frozen setting.

At the global route the tracks in use fell from 19.5% to 15.4% and the wire length from 490,223 to 402,333 um. The
repair found 456 hold misses, the worst -32.2 ps, against 1,416 and -196.0 ps in run s6-1.

=====================================  ==============  ==============
Figure                                 s6-1 (cap)      s6-2 (0.45)
=====================================  ==============  ==============
Densest 10 um square, placement        0.48            0.45 (global)
Setup after placement                  +122.8 ps       +124.6 ps
Global route, tracks in use            19.5%           15.4%
Global route, wire length              490,223 um      402,333 um
Hold misses before repair, worst       1,416, -196.0   456, -32.2
Setup after global route repair        stopped         +14.1 ps
Hold after global route repair         stopped         +3.9 ps
=====================================  ==============  ==============

The stage figures of run s6-2 at the global route: range compare 121.4 ps, landing select 210.7 ps, 64-bit add
120.8 ps and byte-count loop 48.2 ps.

4 Port registers on scan_out
----------------------------

In run s6-1 the tree's port-register pass took the registers behind ``scan_out``, but the scan reorder by clock
leaf, which follows it, put other flops at the chain ends. The flop that then ended chain 2,
``u_line_manager.set_state[62].set_live[22]``, arrived 85.8 ps before the port registers' mean at SS, outside the
window of 58.8 ps. The tree stage now runs the pass again after the reorder when a block asks for it (commits ``118b22c`` and
``9829d4e``). The frozen block does not ask, and its tree stage, run again with the new script at 6 threads, gave
``4_2_cts.odb`` with the MD5 sum ``92f870d68b`` of runs signoff-7 to signoff-9.
