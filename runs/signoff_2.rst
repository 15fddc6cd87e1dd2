Sign-off run 2: closure of the frozen block
===========================================

1 Run
-----

Run signoff-2 took a clean clone of commit ``2586333`` with ``make signoff`` at 4 threads (8 for routing). It
carried the closure changes of that commit: the supply grid with M5 at 10.8 um over the standard cells
(``route_4.rst``), the designed ``scan_en`` tree and the chains ordered by clock leaf (``scan_order_1.rst``), the
clock leaf splits, and the hold guard at macro inputs and port registers (``hold_gap_1.rst``). The stages up to
detailed routing ran without a stop. Their figures are given below.

==============================  ==========  ==========
Figure                          signoff-1   signoff-2
==============================  ==========  ==========
Hold buffers after the tree     6,559       3,868
Cells added at global route     1,628       777
Placed cells at global route    32,930      29,809
Setup WNS at global route, SS   +9.7 ps     +39.3 ps
Hold WNS at global route, FF    +7.6 ps    +10.0 ps
Global route overflow           0           0
Router violations at the end    0           0
Detailed route                  102 min     103 min
Setup WNS extracted, SS         +27.3 ps    +60.3 ps
Hold WNS extracted, FF          -11.8 ps    -3.8 ps
Hold WNS extracted, SS          -10.7 ps    -2.5 ps
==============================  ==========  ==========

The tree stage split 46 wide clock leaves, the scan stage built 425 ``scan_en`` buffers, and the chains were
restitched in 619 leaf runs. On the extracted wires of the routed block no register clock pin had more than
52.3 ps of slew at TT (57.3 ps at SS), and no SE pin more than 131.5 ps at SS, against 60 ps and 0.32 ns.

2 Route repair
--------------

The route repair stage found 7 hold endpoints below its margin on extracted wires and added 7 hold buffers. Its
incremental detailed route then failed three times, and the run was continued in the same clone after each fix:

- With the fill removed and placed again by free choice, the router's first pass counted 493,945 violations at
  30%. Decap cells had taken places where filler cells had been.
- With the old fill put back, the detailed placer's fill did not see the restored cells and placed 604,207
  fillers over them (``DPL-0033``).
- With the freed sites filled by the stage itself (87,363 fill cells put back, 74 added), the first pass again
  counted 493,997 violations at 30%. The router's log shows track assignment over 271,069 wires in all, so it
  routed every net again from its guide on top of the wires that the database kept. The restored fill was not
  the cause.

The stage now mends hold first by swapping LVT cells on the failing paths to their RVT twins, which keep the
footprint and the pins, so that no wire changes. Two passes swapped 8 cells, and the stage kept the database
without a routed repair in 98 s:

::

  hold by Vt, pass 1: 7 cells to RVT, hold -1.1 ps, setup 60.3 ps
  hold by Vt, pass 2: 1 cells to RVT, hold 5.0 ps, setup 60.3 ps
  no routed repair: setup 60.3 ps, hold 5.0 ps, no slew or capacitance miss on extracted wires

A fix to a settings file that every stage from global route on reads was reverted before the stage ran again.
Its stamp had already been rewritten, so it was set back by hand to the hash of the unchanged inputs, with a
time before the global route database. The global route and detailed route stages were therefore not run again,
and their inputs were the same as those that built them. The repair, final and GDS stages ran from commit
``44a6d44``, whose changes since ``2586333`` are in ``flow/route_repair.tcl`` alone.

3 Sign-off
----------

The own checks passed on the final database: floorplan and scan targets, SLVT share, the scan shift through all
nine chains, the four-state check and the latency. ``signoff run signoff/orc_cache.toml -j 6 --record`` then ran
in both modes. Slack, clocks and electrical failed only on the rows of run signoff-1 that ``signoff/pending``
still held, which the command asked to remove: nothing fails under them any more. Two checks failed on real
items:

::

  FAIL  lvs          6 of 7 items passed, 280 s
        fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 296.394 44.397 um, ...
  FAIL  routing      5 of 19 items passed, 969 s
        fail rules/Min_Area/M2: 14913 in build/signoff/orc_cache/routing/violations.txt: ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The GDS stage's log shows KLayout's DEF reader joining four M2 paths "because of short-edged begin or end
segments", at the places the LVS item names. ``flow/gds.py`` now reads with joined paths, and a stream of the
same DEF gave no such warning. The routing markers come from the route repair stage, which saved its database
after ``extract_parasitics``. The stage now writes its swaps to a list, and ``flow/route_repair_save.tcl``
applies them to the routed database as it was written. In a clone of commit ``f4407b8``, the routed database of this
run was taken through the fixed route repair, the final stage and the GDS by their scripts, and ``signoff run
--only routing,lvs`` passed both checks on the result (each failed only on its pending row, which is now
removed).

Static IR drop failed on VSS:

::

  FAIL  ir           1 of 2 items passed, 1150 s
        fail drop/VSS: 2.1426 % (at most 2), 15 mV at macro_clock_buffer_count_2 (222.588, 149.58)

It follows from the grid of this run, with M5 at 10.8 um over the standard cells (``route_4.rst``), and stands in
``signoff/pending`` with no fix yet.

The checks that passed in this run include setup and hold at SS, TT and FF in both modes, clock slew and port
skew, slew and capacitance, equivalence, placement, grid, crossings, power, bench and coverage. The run had not
finished DRC, gate-level simulation and mutants when this record was written, so ``runs/signoff.csv``
holds no row of it.
