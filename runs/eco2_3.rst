Run eco2-3: release 1.1 completed on the same database
=====================================================

1 Start
-------

The machine was replaced again and its build folder went with it. ``make eco2 THREADS=6 ROUTE_THREADS=8`` in the
working tree rebuilt the kit update's files, the frozen flow, the kit update's ECO and the release 1.1 stages from
an empty build folder, from 20:53 to 23:31, beside the derivative's runs. During the run the tree stage and the
scan scripts gained block settings that the frozen block does not use (the port-register pass as a procedure and
its second run after the scan reorder, and flops kept off the chain ends). The frozen scan and tree stages were run
again with the final scripts at 6 threads in a scratch folder, and gave ``4_1_scan.odb`` (``31660c1cfe``) and
``4_2_cts.odb`` (``92f870d68b``) byte for byte as the build holds them. Every database came out byte for byte that
of runs eco2-2 and signoff-9 (first ten digits of the MD5 sum):

==============================================  ==========
File                                            MD5
==============================================  ==========
``build/orc_cache/4_2_cts.odb``                 92f870d68b
``build/orc_cache/5_1_global_route.odb``        bf08f05790
``build/orc_cache/5_2_route.odb``               e843408bb5
``build/orc_cache/6_final.odb``                 f1fd7e3fbd
``build/orc_cache_eco/6_final.odb``             57d9bd4af1
``build/orc_cache_eco2/3_route.odb``            55874caadd
``build/orc_cache_eco2/6_final.odb``            7d479c7994
==============================================  ==========

Nothing in this run changed a release 1.1 stage, so its final database is that of run eco2-2.

2 Four-state check
------------------

The Icarus four-state test of the frozen block now runs on the patched RTL as an own check of release 1.1
(``make eco2-xcheck``, key ``eco2_xcheck``). It passed::

  xcheck: 596 samples, 0 with an unknown control output, reset applied
  xcheck: 3 posts taken, 5 hits, 1 misses, 8 APB accesses completed
  XCHECK PASS

3 Stage figures
---------------

The final stage's own report (``build/orc_cache_eco2/reports/6_final_timing.txt``) gives the worst setup path of
each pipeline stage at SS, with 5% OCV and 35 ps uncertainty, on wires extracted with the kit update's rules, as
for the frozen block and the kit update.

=========================  ============  ==========  ============  ==================================================
Stage                      Frozen        Kit update  Release 1.1   Worst path of release 1.1
=========================  ============  ==========  ============  ==================================================
t+4 R5 range compare       135.3 ps      57.0 ps     44.3 ps       ``r4_psn[7]`` to ``match_offset[7]``
t+5 R6 landing select      171.4 ps      51.4 ps     158.1 ps      ``match_slot[2]`` to ``r6_length[4]``
t+6 R7 64-bit add          129.1 ps      30.1 ps     25.8 ps       ``r6_byte_offset[11]`` to ``r7_address[63]``
t+6 byte-count loop        196.8 ps      110.8 ps    121.5 ps      ``r6_bytes[0]`` to ``u_count_ram[7]`` write data
=========================  ============  ==========  ============  ==================================================

All four stay positive. The range compare is 12.7 ps below the kit update's figure and the landing select 106.7 ps
above it. Both databases were routed in full from new global guides, and the paths were not compared further.

4 Bench gaps
------------

Mutant run 7 (``runs/mutants_3.rst``) closed two of the three gaps that release 1.1 listed and explains the third.
``neighbour_way`` now runs through every slot, and all 64 single stage-and-slot versions of the old held mask's
compare fail the bench, against 43 that passed before. A release-hold trial whose held read reads ``duplicate``
after its completion hold is over must read ``RELEASE`` found 1 and 1 slot, and a count that leaves out held
retires fails it. The allocator's slot choice in the release-hold case stays unchecked: the hold ends 15 or 17
cycles after the header by the phase of the APB crossing, with the same record at every port. The stale marks of
hold stages 1 to 4 still cannot change an outcome.

The patched bench passes its 12 runs on the patched RTL in 2.55 s and still fails on the frozen RTL::

  test=refill_hold   0.11  FAIL: BENCH FAIL refill_hold completion mode 0: header of the new qpn 00e4e1 inside ...
  eco2: +test=refill_hold fails on the frozen RTL, as it must

5 Sign-off
----------

The own checks of release 1.1 passed on the rebuilt database: ``CHECK ECO PASS`` (database against the kit
update's), ``SCAN SHIFT PASSED`` through all nine chains, the four-state test, and the release 1.1 test failing on
the frozen RTL. ``signoff run`` of ``signoff/orc_cache_eco2.toml`` on the same build, with the strengthened bench,
gave ``SIGNOFF PASS orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its record item
passing (20 of 20), so no main figure moved and the record was not written again. Bench, coverage, mutants and
gate-level simulation passed with the new checks.

The own-checks target itself was not run as one command in this run: its sub-make reached the release 1.1
synthesis stamp, which holds the thread count, and the run was stopped before any database was touched. Each check
was run by its own target instead, with the release 1.1 database held by ``make -o``.
