orc_cache runs
==============

1 Run table
-----------

Every run that reached a stage of the flow is listed below, newest last. Slack is at the slow corner with 5% OCV
and 35 ps uncertainty, and hold at the fast corner with 8 ps. Before the clock tree both use ideal clocks. Areas
are standard cells without taps.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 8 10 9 7 10 10

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - place-1
     - first full RTL, stock ABC script
     - placement
     - +3.6
     - 0
     - -14.2
     - n/a
     - n/a
     - 21,435
     - place_1.rst
   * - place-2
     - own ABC script
     - placement
     - +35.1
     - 0
     - -13.1
     - n/a
     - n/a
     - 22,931
     - place_1.rst
   * - place-3
     - select and offset in t+4, repair margin 0
     - placement
     - +13.5
     - 0
     - -12.9
     - n/a
     - n/a
     - 22,616
     - place_3.rst
   * - place-4
     - as place-3, repair margin 120 ps (commit c5678a9)
     - placement
     - +119.1
     - 0
     - -12.9
     - n/a
     - n/a
     - 22,619
     - place_3.rst

   * - cts-1
     - RTL of c5678a9, first clock tree scripts
     - global route
     - +3.4
     - 0
     - +10.0
     - 0
     - n/a
     - 29,244
     - cts_1.rst
   * - route-1
     - after cts-1, trunk rule at double width
     - detailed route, stopped after its first iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 17,369
     - 29,244
     - route_1.rst
   * - cts-2
     - queue-pair release in the RTL
     - global route
     - -10.3
     - -121.3
     - +6.5
     - 0
     - n/a
     - not counted
     - cts_1.rst
   * - route-2
     - after cts-2, trunk rule at double spacing only
     - detailed route, stopped after its first iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 10,016
     - not counted
     - route_1.rst
   * - cts-3
     - post commit from the allocator state
     - detailed route, stopped after its third iteration
     - +0.1
     - 0
     - -4.8
     - 0
     - 878
     - 31,736
     - cts_1.rst, route_1.rst
   * - signoff-1
     - clean clone of 23d70bd, ``make signoff``
     - GDS and full sign-off run, route repair stopped
     - +9.7
     - 0
     - +7.6
     - 0
     - 0
     - 32,930
     - route_1.rst, signoff_1.rst
   * - route-4
     - signoff-1's global route, M5 and M6 straps at half density
     - detailed route trial, two iterations
     - n/a
     - n/a
     - n/a
     - 0
     - 1,162
     - 32,930
     - route_4.rst
   * - gr-1
     - working tree: new grid, scan_en tree, leaf splits, 22 ps hold margin at global route
     - global route, stopped in hold repair after 30 minutes
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 31,582 before repair
     - hold_gap_1.rst
   * - gr-2
     - as gr-1 with chains by clock leaf and the hold guard, 10 ps margin
     - global route
     - +39.3
     - 0
     - +10.0
     - 0
     - n/a
     - 29,809
     - hold_gap_1.rst
   * - signoff-2
     - clean clone of 2586333, ``make signoff``; route repair from 44a6d44
     - GDS and full sign-off run
     - +39.3
     - 0
     - +10.0
     - 0
     - 0
     - 29,809
     - signoff_2.rst
   * - signoff-3
     - clean clone of a748abb, ``make signoff``
     - GDS and full sign-off run
     - +57.7
     - 0
     - +9.1
     - 0
     - 0
     - 29,821
     - signoff_3.rst
   * - eco-2
     - kit update ECO on signoff-2's database, 08bf06e, full route; slack and hold extracted
     - GDS and sign-off on a copy of the ECO configuration
     - +18.2
     - 0
     - +0.4
     - 0
     - 0
     - 32,098
     - eco_2.rst
   * - signoff-4
     - clean clone of 7e2038b, ``make signoff-frozen``
     - GDS and full sign-off run
     - +56.2
     - 0
     - +9.1
     - 0
     - 0
     - 29,894
     - signoff_4.rst
   * - port-skew-1
     - tree stage alone on signoff-4's scan database, port-register pass (three attempts)
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - port_skew_1.rst
   * - eco-3
     - kit update ECO on signoff-4's database, scripts of 9aaa027, 5 threads
     - detailed route, stopped in its fourth iteration to free the cores for run signoff-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,222
     - none; its ECO repair stage placed 32,222 cells
   * - signoff-5
     - clean clone of dc8908a, ``make signoff``
     - GDS, full sign-off and release run; ECO to GDS and sign-off
     - +40.7
     - 0
     - +5.5
     - 0
     - 0
     - 30,018
     - signoff_5.rst
   * - signoff-5 ECO
     - ECO of signoff-5 again from its hold stage at 1466c27 (slew swaps); slack and hold extracted
     - GDS and ECO sign-off: SIGNOFF PASS
     - +30.1
     - 0
     - +3.4
     - 0
     - 0
     - 32,356
     - signoff_5.rst
   * - signoff-6
     - clean clone of a4edcaf, ``make signoff``; every database equal to signoff-5's
     - GDS and sign-off of both databases in one run: SIGNOFF PASS twice; release runs lost
     - +40.7
     - 0
     - +5.5
     - 0
     - 0
     - 30,018
     - signoff_6.rst
   * - route-time-2
     - copies of signoff-5's global route: violations mapped; V2 to V4 stacks halved
     - detailed route iterations 0 and 1, 4 threads; IR of the sparser grid
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,594
     - 30,018
     - route_time_2.rst
   * - route-time-3
     - clean clone of d68b224, placement density 0.30 for 0.62
     - global route; detailed route iterations 0 and 1, 4 threads
     - +1.9
     - 0
     - +10.0
     - 0
     - 980
     - 30,125
     - route_time_3.rst
   * - signoff-7
     - clean clone of d68b224 on a replaced machine, ``make signoff``; every database equal to signoff-6's
     - GDS and sign-off of both databases: SIGNOFF PASS twice; release runs
     - +40.7
     - 0
     - +5.5
     - 0
     - 0
     - 30,018
     - signoff_7.rst
   * - signoff-8
     - clean clone of 7e0633c, ``make signoff``, stopped after the frozen block's GDS; its databases equal to
       signoff-7's
     - frozen block's GDS
     - +40.7
     - 0
     - +5.5
     - 0
     - 0
     - 30,018
     - eco2_1.rst
   * - eco2-1
     - release 1.1 ECO on the kit update's database (d45585d), full route; slack and hold of the repair stage
     - detailed route, iteration 21
     - +30.1
     - 0
     - +3.4
     - 0
     - 7
     - 33,149
     - eco2_1.rst
   * - eco2-2
     - release 1.1 ECO with the new cells spread before repair (09a0cdd) and the setup stage after hold (594c1dd),
       from an empty build folder; slack and hold of the final stage
     - final, GDS and sign-off
     - +25.8
     - 0
     - +3.5
     - 0
     - 0
     - 33,149
     - eco2_2.rst
   * - eco2-3
     - all three databases again on a replaced machine, byte for byte; release 1.1's own checks with the four-state
       test, its strengthened bench; slack and hold of the final stage
     - final, GDS and sign-off
     - +25.8
     - 0
     - +3.5
     - 0
     - 0
     - 33,149
     - eco2_3.rst
   * - s6-1
     - six-slot derivative, first layout; density cap of 35% over the north band, target 0.45
     - global route, stopped in its hold repair
     - +0.3
     - n/a
     - -196.0
     - 0
     - n/a
     - n/a
     - s6_1.rst
   * - s6-2
     - no cap, target 0.45, count banks 40 ps behind their latest driver
     - global route
     - +14.1
     - 0
     - +3.9
     - 0
     - n/a
     - 28,348
     - s6_1.rst
   * - s6-3
     - count banks back to the frozen setting, port pass again after the scan reorder (118b22c)
     - final; GDS stopped on the top cell's name
     - +37.7
     - 0
     - +2.8
     - 0
     - 0
     - not kept
     - s6_2.rst
   * - s6-4
     - tag column on the straps, count banks at their drivers' mean, spares off channels and chain ends
       (52946fc), 4 threads
     - route; route repair stopped on checkConnectivity
     - +12.7
     - 0
     - +10.0
     - 0
     - 0
     - 28,540
     - s6_2.rst
   * - s6-5
     - route settings of 041200e (slew margins 35% at global route, 8% at route repair) on the s6-4 flow;
       slack and hold of the sign-off command
     - final, GDS and sign-off
     - +49.6
     - 0
     - +5.0
     - 0
     - 0
     - 28,567
     - s6_2.rst
   * - s6e-1
     - release 1.3 metal-only ECO of 2905c2b on the s6-5 database: spare cluster 17, held-wire route in four
       checked rounds; slack and hold of the sign-off command
     - final, GDS and sign-off
     - +49.9
     - 0
     - +5.0
     - 0
     - 0
     - 28,567
     - s6e_1.rst

Overflow and DRC counts start at global and detailed routing. From run cts-1 on, slack and hold are those of
global routing with the built tree, and DRC is the detailed router's violation count at the last iteration that
ended. Cells are counted after the tree, hold buffers included.

2 Other records
---------------

Runs outside the flow that decided something have their own records, listed below.

=====================  ==========================================================
Record                 Run
=====================  ==========================================================
models_1.rst           Message model error and the held-post fix
mutants_1.rst          Mutant rounds and the bench traffic that raised them
own_checks_1.rst       The project's own checks, each seen to fail on a bad input
signoff_1.rst          First full sign-off run on the routed block
signoff_2.rst          Closure run of the frozen block
signoff_3.rst          Stage guard and the signoff-1 grid; the guards' uncertainty fault
signoff_4.rst          Both guards fixed; port skew miss at one register
signoff_5.rst          Port-register pass; release run of the frozen block and the kit update ECO
port_skew_1.rst        Cause of run signoff-4's port skew miss and the tree-stage trials
route_time_1.rst       The global and detailed router's reports read for the route time
route_time_2.rst       Router violations mapped; rail stacks halved on a copy; IR of that grid
signoff_6.rst          Both databases signed off from one make signoff
route_time_3.rst       Flop arrays spread by a lower placement density; detailed-route trial
signoff_7.rst          Both databases rebuilt on a replaced machine; release runs of both
liberty_model_1.rst    Release 1.0 models' optimism traced; models measured from the block (release 1.0.1)
eco_1.rst              Kit update ECO, changed nets routed among held wires
eco_2.rst              Kit update ECO with a full route, signed off on a trial configuration
route_4.rst            Detailed route trial on a sparser supply grid
hold_gap_1.rst         Hold slack on estimated against extracted wires, by endpoint
kit_update_1.rst       Kit update views and their check
scan_order_1.rst       scan_en tree and scan chains ordered by clock leaf (runs scan-0a to scan-1c)
eco2_1.rst             Release 1.1 functional ECO; held-wire route trials; clean rebuild of the frozen block
eco2_2.rst             Release 1.1 spread, routed, mended for setup and signed off; rebuild from an empty folder
signoff_9.rst          All three databases from a clean clone by one make signoff, byte for byte
mutants_3.rst          Release 1.1 bench: every slot of the neighbour-way test, the release-hold count
s6_1.rst               Derivative placement: line manager trials, density cap, port pass on scan_out
s6_2.rst               Derivative layout to sign-off: tree, route, route repair, sign-off and views
s6e_1.rst              Release 1.3: spare wiring, held-wire route in checked rounds, sign-off against release 1.2
signoff_10.rst         All four levels from a clean clone by one make signoff, byte for byte; own checks build nothing
signoff_11.rst         All five levels from a clean clone by one make signoff, byte for byte; release bars and hand-off
s6g_1.rst              1 GHz grade: first trial lost with its machine, second trial, scan tail fault found by equiv, rerun
signoff_12.rst         Every level signed off again with scan_en timed in shift mode; thread counts pinned by chain
=====================  ==========================================================
