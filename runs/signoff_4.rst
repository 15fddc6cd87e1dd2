Sign-off run 4: both guards restate the other check
===================================================

1 Run
-----

Run signoff-4 took a clean clone of commit ``7e2038b`` with ``make signoff-frozen THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=6`` (the frozen half of ``make signoff``, which then was the whole target), from an empty build
folder, with nothing done by hand to the flow. Before its sign-off step the clone was fast-forwarded to commit
``62fce3f``, which changed only ``signoff/pending`` (the IR row removed) and two records; no stage reads those
files, so every stage ran on the inputs of ``62fce3f`` as well. The run's one change since run signoff-3 is the
fix of the guards' uncertainty (``signoff_3.rst``, section 3).

==================================  ==========  ==========
Figure                              signoff-3   signoff-4
==================================  ==========  ==========
Hold buffers after the tree         3,858       3,868
Cells added at global route         802         877
Placed cells at global route        29,821      29,894
Setup WNS at global route, SS       +57.7 ps    +56.2 ps
Hold WNS at global route, FF        +9.1 ps     +9.1 ps
Global route overflow               0           0
Router violations at the end        0           0
Detailed route, 10 threads          84 min      99 min
Route repair, Vt swaps              7           13
Setup WNS extracted, SS             +57.1 ps    +46.7 ps
Hold WNS extracted, FF              -2.9 ps     +5.1 ps
==================================  ==========  ==========

The route repair stage read +5.1 ps of hold at FF after its swaps, and the final stage read the same, so the
flow and its final report now agree. The machine also ran trial eco-2 and its sign-off during this run's
detailed route, which took 99 minutes against 84 in run signoff-3.

The worst setup path at SS on extracted wires (final stage report), in ps:

=========================  ==========  ==========  =========================================================
Pipeline stage             signoff-3   signoff-4   Worst path in signoff-4
=========================  ==========  ==========  =========================================================
t+4  R5 range compare      135.2       145.6       ``u_line_ram[0]`` ``rd_out[96]`` to ``u_lookup.match_offset[7]``
t+5  R6 landing select     156.1       60.1        ``u_lookup.match_slot[0]`` to ``u_address.r6_length[4]``
t+6  R7 64-bit add         139.4       106.1       ``u_address.r6_byte_offset[10]`` to ``u_address.r7_address[60]``
t+6  count loop            168.2       164.0       ``u_address.r6_count[0]`` to ``u_count_ram[0]`` ``wdata_in[27]``
=========================  ==========  ==========  =========================================================

The 64-bit add read 124.9 ps at global route and lost 18.8 ps to the extracted wires, below the plan's 118 ps.
The route repair now swaps the LVT cells of such paths to SLVT (commit ``9a19668``). On this run's routed
database, taken through that route repair, its save and the final stage in a scratch folder, 15 cells went to
SLVT and the add read 227.6 ps, with setup +46.7 ps and hold +5.1 ps unchanged. That database was not signed
off. The landing select, which the guard does not cover, fell to 60.1 ps.

2 Sign-off
----------

The own checks passed on the final database: floorplan and scan targets, SLVT share (21 cells, 0.1%), the scan
shift through all nine chains, the four-state check and the latency. ``signoff run`` then failed one check:

::

  FAIL  clocks       14 of 16 items passed, 910 s
        fail port_skew/func/SS/clk: 0.072023 ns (at most 0.0588), u_lookup.match_mtu[2]$_DFF_P_/CLK at 0.4459, mean 0.3739; 1 of 643 port registers over
        fail port_skew/func/TT/clk: 0.059394 ns (at most 0.0588), u_lookup.match_mtu[2]$_DFF_P_/CLK at 0.3433, mean 0.2839; 1 of 643 port registers over

Slack (36 of 36), electrical, static IR (VDD and VSS within 2%), routing, LVS, equivalence, power, bench,
coverage and the rest passed. One of the 643 port registers has its clock 72 ps after the mean at SS, against
a window of 58.8 ps; in run signoff-3 the widest was 56.7 ps. Its cause has not been analysed; the register's D
comes from a range bank's read data. The item stands in ``signoff/pending``.

The run ended ``SIGNOFF FAIL orc_cache (not signed off): 27 passed; failed: clocks``, before the row was added.
Sign-off's own figures: setup +28.0 ps at SS (an input port path, ``ctx_in_data[24]``), hold +5.1 ps at FF,
clock slew 48.9 ps, static IR 1.39% on VDD and 1.25% on VSS, DRC 0 violations (67,000 markers of rules that
stock blocks break too), power 144.2 mW at TT on the workload, 418,526 um of signal wire. ``runs/signoff.csv``
was written by this run's ``--record``.

While the sign-off ran, ``make views-frozen THREADS=2`` in the same clone remade the flow's stages from the
floorplan at 2 threads, since the stage stamps hold the thread count, and was stopped in detailed routing. It
did not reach the route repair, so the final database, DEF, netlist, SPEF and GDS that sign-off read were not
touched; the synthesis netlist that it wrote again is byte-equal to run signoff-3's, and the scan chain report
that the scan shift read is equal to it as well. The flow reports of the tree and global route stages in that
clone are therefore those of the stopped remake; the figures above were read before it.
