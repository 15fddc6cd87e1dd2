Scan runs 1: scan_en tree and chain order by clock leaf
=======================================================

1 Runs
------

Every run started from the placed database of run signoff-1 (``3_place.odb``) in a build folder of its own, at
one to three threads. The scan stage ran as ``flow/scan_stitch.tcl`` with the ``scan_en`` tree of section 2. The
clock tree stage then ran from its result as a copy of ``flow/cts.tcl`` with the calls of ``flow/scan_order.tcl``
added ahead of repair, once without the restitch (runs ending in a) and once with it (runs ending in b). Each
went on through ``flow/global_route.tcl``, with a report of the SE slew on the global route's parasitics added at
its end. Runs scan-0a and scan-0b used the clock tree and global route scripts of run signoff-1. Runs scan-1a and
scan-1b used them with the wide-leaf splits and a hold margin of 22 ps at global route. Run scan-1c repeated
scan-1b with the final rule for clock gate enables (section 2.2) and the 10 ps hold margin that global route now
takes. Runs scan-0a and scan-0b left the clock gate enables as the tree stage left them. Detailed routing,
extraction and sign-off were not run on any of them.

2 scan_en tree
--------------

2.1 Cause
~~~~~~~~~

In run signoff-1 the scan stage left ``scan_en`` to ``repair_design``, which built 92 buffers, most of them
``BUFx24`` driving 60 to 90 SE pins. On estimated wires no SE pin exceeded 0.32 ns. On the final database with
its SPEF read in OpenROAD, one corner a session, 47 SE pins exceeded it at SS and 75 at FF. The gap grows with the
fanout of the net, as the table below shows for the 92 nets of that tree (worst load slew of each net, ps).

==========  ======  ==============  ==============  ================  ================
Loads       Nets    Estimated, SS   Extracted, SS   Worst ratio, SS   Worst ratio, FF
==========  ======  ==============  ==============  ================  ================
1 to 39     16      262.4           248.8           1.37              1.61
40 to 59    16      270.1           356.4           1.95              2.24
60 to 99    60      179.6           354.7           2.33              2.81
==========  ======  ==============  ==============  ================  ================

On the nets of 60 to 99 loads the driver's own slew fell after extraction (87 to 63 ps on ``net6501``) while the
slew along the wire rose from 54 to 264 ps, so the estimate misses the resistance of a routed net with many
branches, not its load.

2.2 Design
~~~~~~~~~~

The scan stage now builds the tree from the SE pins up. The pins are halved at the median across the wider side
until each part holds at most the level's fanout within its span, and the part's buffer is placed at the SE load
nearest its centroid. The same is done for each level above. The spine buffers are pulled 35% of the way toward
the port. In trials a root that drove four buffers at the centroids of their regions read 317.5 ps at their
inputs, and one that drove seven was buffered again by ``repair_design``. The port buffer is resized to be the
root. The stage's report (``4_1_scan_enable.txt``) on placement parasitics reads:

::

  level    cell                 buffers   loads most_loads  span_um   slow_ps   fast_ps
  leaf     BUFx4f_ASAP7_75t_L       344    5390         24     24.9     107.1      56.8
  region   BUFx8_ASAP7_75t_L         64     344          8     49.4      45.2      30.6
  trunk    BUFx12f_ASAP7_75t_L       13      64          6    108.8     112.8     107.0
  spine    BUFx16f_ASAP7_75t_L        4      13          4    147.9     164.2     161.7
  root     BUFx16f_ASAP7_75t_L        1       4          4    173.4     148.9     144.7

The slew columns are the worst at the loads of each level, so the leaf row is the SE pins. Sessions with one
corner each gave the same 107.1 and 56.8 ps. ``repair_design`` in the scan stage then touched no net of the tree.

The clock tree stage splits wide clock gates and moves them to their registers, and each clone kept the SE net
of its original, up to 172 um from the leaf buffer (120 of 135 gates beyond 25 um in run scan-0a). On the global
route of run scan-0b that put 231.6 ps at SS on ``u_address.u_r7_gate.u_gate_part_2/SE``. The flow moves each
gate to its nearest leaf (``scan_order::gate_enables``), which moved 134 gates in runs scan-1a and scan-1b and
hung 18 of them on one leaf (42 loads). A variant that takes the nearest leaf with fewer than 24 loads moved 72
gates in run scan-1c. It was not taken into the flow, because run signoff-2, with the nearest leaf alone, kept
every SE pin at 131.5 ps or less at SS on extracted wires, after global route had repaired slew with its 20%
margin.

2.3 Margin for routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf drives at most 24 loads and every net above it at most 8, the range in which the signoff-1 nets kept
within 1.37 times their estimate at SS and 1.61 times at FF. The worst estimate in the tree, 164.2 ps at a spine
load at SS and 161.7 ps at FF, would then reach 225 and 260 ps, and the SE pins 147 and 91 ps. Even if the whole
slew grew by the 12% of wire capacitance that the kit update adds, the worst would be 291 ps, 29 ps below
0.32 ns. On the global route's parasitics of run scan-1c the tree read:

::

  global route parasitics: 5435 SE loads, 426 buffers on the scan_en tree
    slow  worst SE slew  130.1 ps (u_line_manager.set_state\[25\].u_gate.u_gate/SE), SE pins over 320 ps 0, worst tree buffer input  175.1 ps
    fast  worst SE slew   72.9 ps (u_line_manager.set_state\[4\].u_gate.u_gate/SE), SE pins over 320 ps 0, worst tree buffer input  171.8 ps

Hold repair added no buffer to the tree (426 is the 425 tree buffers and the root).

3 Chain order
-------------

3.1 Cause
~~~~~~~~~

A shift path runs from a flop's QN to the next flop's SI with no logic between, so its hold slack is the clock
skew between the two flops, with 5% OCV on the part of the tree they do not share. Chains stitched by location
before the tree put only 1,272 of 5,291 consecutive pairs on one clock leaf. The pairs of run scan-0a, by how many
branch points of the tree lie between the launching leaf and the branch that both flops share, needed hold
buffers at the tree stage at these rates:

===============================  =======  ==============================
Branch points apart              Pairs    SI behind a hold buffer
===============================  =======  ==============================
0 (same leaf)                    1,272    0%
1                                377      6%
2                                413      56%
3 or more                        3,229    92%
===============================  =======  ==============================

3.2 Method
~~~~~~~~~~

After the tree, the balance delays and the macro clock taps, and before timing repair, ``flow/scan_order.tcl``
traces each chain from its ``scan_in`` port, keeps its head net and the port buffer of its ``scan_out``, and
restitches the flops of each clock. They are cut west to east into strips of equal count by the centroid of
their leaf, one for each chain, so a strip takes whole leaves except at its edges. Each chain then runs leaf by
leaf from its ``scan_in`` pin, next to the leaf that holds the flop nearest to the last one, and through each
leaf by nearest neighbour. A synchronizer's first stage that would end a chain changes places with the flop
before it, as at stitching. Buffers left without a load are removed (6 in these runs).

The leaves of this tree are wide (half perimeter 33 um at the median for up to 15 flops in run scan-0a), so
chains that keep each leaf together are longer: 33,497 um of Manhattan chain length against 11,249 um stitched
by location. A model of the alternatives on the flop positions of run scan-0a showed no order that kept leaves
or their parent branches together with less wire.

3.3 Result
~~~~~~~~~~

The figures of the runs are given below. Hold buffers are the instances that ``repair_timing -hold`` added, and SI
paths count those from which an SI pin is reached through buffers.

=============================================  ==========  ==========  ==========  ==========
Figure                                         scan-0a     scan-0b     scan-1a     scan-1b
=============================================  ==========  ==========  ==========  ==========
Consecutive flops on one leaf (of 5,291)       1,272       4,708       1,271       4,681
Chain length, Manhattan (um)                   11,249      34,276      11,249      33,497
Hold endpoints before repair, tree stage       4,060       1,189       4,073       1,177
Hold buffers, tree stage                       6,380       2,564       6,462       2,649
Cells added by repair, global route            1,191       384         5,188       3,573
Hold buffers in all                            7,571       2,948       11,650      6,222
Hold buffers on SI paths                       5,416       695         8,846       3,166
SI pins driven by a hold buffer                3,285       401         4,631       2,492
Placed cells, global route                     32,634      28,014      36,804      31,382
Design area, global route (um2)                24,467      24,131      24,775      24,381
Setup WNS at SS, global route (ps)             +17.6       +32.5       +33.5       +47.2
Hold WNS at SS, global route (ps)              +16.7       +21.7       +31.2       +40.8
Hold WNS at FF, global route (ps)              +5.2        +7.2        +15.8       +20.0
Global route wire (um)                         456,961     476,472     454,054     473,858
Global route overflow                          0           0           0           0
=============================================  ==========  ==========  ==========  ==========

Run scan-1c, with the 10 ps margin, added 498 cells at global route (3,147 hold buffers in all, 764 on SI paths)
and ended at +46.5 ps of setup, +20.1 ps of hold at SS and +9.2 ps at FF, with 28,302 placed cells.

The chain report of run scan-1b (``4_2_scan_chains.txt``) reads, in part:

::

  chain  clock     length   wire_um  leaves  first and last flop
  0      clk          650      2639      78  u_apb_regs.read_hold\[24\]$_DFF_P_ u_lookup.r1_psn\[6\]$_DFF_P_
  7      clk          649      2596      99  u_address.r6_slot_select\[2\]$_DFF_P_ u_address.r9_data\[112\]$_DFF_P_
  8      apb_clk      104       355      16  u_apb_regs.read_data\[26\]$_SDFF_PN0_ u_apb_regs.request_data\[16\]$_DFFE_PP_

The order pays. The restitched chains reach global route with 4,620 (scan-0) and 5,422 (scan-1) fewer placed
cells and end with better setup and hold there, for 4% more global-route wire and no overflow. At the 10 ps
margin every SI pin still behind a hold buffer follows a leaf change (394 in run scan-0b and 399 in scan-1c, of
583 and 610 changes). The 22 ps margin of run scan-1b also buffered 1,948 shift paths inside a leaf, whose slack
lies below that margin.

4 Checks and what was not run
-----------------------------

``scripts/check_floorplan.tcl`` with ``CHECK_CHAINS=1`` passed on the global route of runs scan-1b and scan-1c (9
of 9 chains hold 5,300 scan flops, ``scan_en`` reaches 5,435 SE pins). The scan shift bench, built with Verilator
from the netlist of run scan-1c and the lengths of its ``4_2_scan_chains.txt``, printed ``SCAN SHIFT PASSED`` with
no wrong bit on any chain, and ``SCAN SHIFT FAILED`` with the length of chain 4 given one too long. Its first
build, on run scan-1b, stopped because a tree buffer and its net had the same name, which Verilator rejects, so
the buffers now carry ``buffer`` in their names.

Detailed routing, extraction and sign-off were not run on these runs. Run signoff-2 routed the tree of section
2.2 (``runs/signoff_2.rst``).
