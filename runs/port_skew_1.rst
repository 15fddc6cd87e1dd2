Port skew 1: port registers held about their own mean in the tree stage
========================================================================

1 Miss
------

Run signoff-4 passed every sign-off check but one item of ``clocks``: the register
``u_lookup.match_mtu[2]``, which captures read data of ``u_line_ram[3]`` and sits on a port path, had its
clock 72.0 ps after the mean of the 643 port registers at SS (59.4 ps at TT, 51.7 ps at FF), against a window
of 5% of the period, 58.8 ps. Run signoff-3 read 56.7 ps at most.

The clock path at SS, read with OpenSTA on run signoff-4's final database, SS parasitics and the functional
constraints (``report_checks -format full_clock_expanded``), in ps:

=====================================================  =======  ==================================================
Point                                                  Arrival  Note
=====================================================  =======  ==================================================
``clkbuf_leaf_29_clk/Y``                               280.4    leaf buffer of the ungated tree
``clock_leaf_split6506/Y``                             317.8    leaf split with one load: the gate clone below
``u_lookup.u_r5_gate.u_gate_part_1/GCLK``              351.9    a clone of the R5 clock gate
``clkbuf_0_u_lookup.r5_clock_part_1/Y``                384.4    the clone's own tree, three levels
``clkbuf_2_1_0_u_lookup.r5_clock_part_1/Y``            426.7
``clock_leaf_split6534/Y``                             479.6    leaf split with one load, 0.6 fF: 36 ps cell,
                                                                17 ps wire ahead of it
``u_lookup.match_mtu[2]/CLK``                          479.7    its neighbour ``match_mtu[1]`` on
                                                                ``clkbuf_2_0_0`` reads 428.8
=====================================================  =======  ==================================================

The cause lies in the tree stage, not in routing. The balance step delays early leaves up to the upper
quartile of all 5,196 registers and leaves late branches as built; a gate clone with a tree of its own, reached
through a leaf split, is such a late branch, and a far register on it gets one more split. Nothing in the flow
measured the port registers against their own mean, which is what sign-off judges; the tree stage's report of
run signoff-4 gave them from -25.3 to +57.5 ps against the mean of all registers at the slow corner.

2 Change
--------

A pass after the balance step (``flow/cts.tcl``, section Port registers; settings in
``flow/orc_cache/cts.tcl``) takes the registers on port paths of ``clk`` and their mean arrival at the slow
corner, and for each clock gate, or register without one, whose port registers lie more than 30 ps off that mean:

- moves the gate's (or register's) clock input to the ungated tree's buffer whose arrival centres its port
  registers, within 60 um of a gate or 35 um of a register, at most twice;
- where the gate's own port registers spread over more than 60 ps, moves each register off the window to a
  buffer of the gate's tree instead, and gives early registers that find none a chain of balance buffers, shared
  by the registers of one leaf net;
- removes a tree buffer that a move leaves without loads.

It repeats until no gate or register is off, four passes at most. The tree stage's clock report now gives the
port registers against their own mean at both corners, as sign-off measures port skew. The 30 ps target is about
half of the window, and leaves the rest to routing and extraction.

3 Trial
-------

Each attempt ran the tree stage alone (``flow/cts.tcl`` at 6 threads, about 7 minutes) on the scan-stage
database of run signoff-4's clone, into a scratch folder. Port registers against their own mean at the slow
corner of the flow's estimate (which reads about 9% above sign-off's SS figure), in ps:

============================================  ==============  ===============  ==========================
Attempt                                       Slow corner     Fast corner      Result
============================================  ==============  ===============  ==========================
signoff-4 as built (from the mean of all)     -25.3 to 57.5   -16.9 to 39.3    72.0 ps at sign-off, SS
1: late gates moved to an earlier tap         -43.0 to 28.1   -26.9 to 19.9    early side left
2: late and early gates                       not reported    not reported     ``u_address.u_r9_gate.u_gate``
                                                                               moved back and forth
                                                                               (-53.6, +70.6, -48.2, +75.1)
3: spread checked, registers within a gate,   -22.5 to 23.7   -18.5 to 18.3    taken
   early registers delayed
============================================  ==============  ===============  ==========================

Attempt 2 failed because the registers below that gate spread over more than 60 ps (the balance step had
delayed some of its leaves), so no place of the gate could hold them all; attempt 3 checks that spread first.
Two runs of attempt 3 stopped on script faults (an ``insert_buffer`` with stale parasitics, and a misplaced
bracket) and were mended before the run in the table.

Attempt 3 made 21 moves in three passes: ten gates or gate clones (eleven moves) of the line manager's input
and output arrays, the allocator's post gate and the R9 output gate went to other taps, seven R9 output
registers moved within their gate's tree, and 15 early R9 output registers on three leaf nets got two balance
buffers a net; three idle tree buffers were removed. Against run signoff-4's tree stage, hold buffers fell from
3,868 to 3,652, the stage's worst hold slack after its repair rose from 8.1 to 9.3 ps, and the worst setup of
each pipeline stage was equal or better (landing select 221.7 to 252.8 ps).

The change is judged by sign-off on the routed block: run signoff-5 (``signoff_5.rst``).
