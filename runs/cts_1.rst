Clock tree runs 1 to 3: macro clocks, trunk rule and the post handshake
=======================================================================

1 Runs
------

Three runs took the placed design through scan stitching, the clock tree and global routing with
``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and ``flow/global_route.tcl``, at 4 threads. Run cts-1 used the RTL of
commit ``c5678a9``. Run cts-2 added the queue-pair release of the second design review. Run cts-3 also took the
post handshake from the allocator's state alone. Slack is at SS for setup and FF for hold, with 5% OCV, estimated
wires and the tree's own clock arrivals.

2 Scan stitching
----------------

Stitching by location after placement gave eight chains of 643 or 644 flops on ``clk`` and one on ``apb_clk``
(82 flops in run cts-1, 104 after the release registers). Every chain starts and ends at a port buffer, and none
ends on a synchronizer's first stage. The chain report of run cts-1 reads, in part:

::

  chain  clock     length   wire_um  first and last flop
  0      clk          644      1375  u_apb_regs.read_hold\[29\]$_SDFF_PN0_ u_lookup.r4_psn\[22\]$_DFF_P_
  7      clk          643      1837  u_address.r6_slot_select\[2\]$_DFF_P_ u_address.r8_data\[105\]$_DFF_P_
  8      apb_clk       82       282  u_apb_regs.read_data\[31\]$_SDFF_PN0_ u_apb_regs.scratch_lane\[1\].lane_value\[6\]$_DFF_P_

3 Run cts-1: macro clocks against the count loop
------------------------------------------------

An earlier trial, in which the builder gave the macros a tree of their own with 465 ps of insertion and clocked
them ahead of the registers, broke the byte-count loop by 280 ps, since the count banks' write data comes from
R6 flops and must arrive before the banks' clock. Run cts-1
takes the macro clock pins off the builder's tree and hangs them on the ungated register tree in four groups.
The range and landing banks run 40 ps ahead at FF for their input hold, the tag banks run at the mean, and the
count banks no earlier than the latest register that drives them at SS. The flow's report:

::

  macro clock pins ahead of the registers that drive them, ps
    group      target     from       slow       fast       pins    drivers
    tag           0.0 mean fast       17.3       10.6          4         36
    range        40.0 mean fast       67.4       41.0          4        732
    landing      40.0 mean fast       80.5       44.6          8        135
    count         0.0 latest slow       10.5        6.9         16        145

Setup ended at +2.3 ps and hold at +9.1 ps after repair, with the count loop at 171.1 ps and the range compare at
85.1 ps. Global routing had no overflow and ended at +3.4 ps and +10.0 ps.

4 Run cts-2: the release slows the set-state gates
--------------------------------------------------

With the release engine in the line manager, setup fell to -13.6 ps (TNS -151.6 ps) on the enables of the 64
set-state clock gates:

::

  u_line_manager.set_state[50].u_gate.u_gate/ENA (ICGx1_ASAP7_75t_R) 1324.65 1338.20  -13.56 (VIOLATED)

The path starts at ``post_valid`` with its 590 ps input budget and runs through the allocator's commit term, the
set write select and the gate enable. A gate sits above its registers in the tree, so its clock arrives 137 ps
before theirs and the enable has that much less time. A trial that delayed the clock of each gate with less than
25 ps of enable slack, as far as its registers' launch slack allowed, delayed 72 gates, widened the register
arrival spread at SS from 81 to 173 ps and put port registers 86 ps from the mean, outside the sign-off window.
It was dropped.

The cause is in the RTL. The interface requires ``post_valid`` to stay high until ``post_ready``, and the
allocator enters its ready state only after taking a valid post, so the handshake term ``post_ready &
post_valid`` equals ``post_ready`` under the contract. Run cts-3 takes the commit from the state alone.

5 Run cts-3
-----------

The port input no longer reaches the set-state gates, and the registers on port paths fell from 3,328 to 632.
The figures of the three runs are given below.

==========================================  ===========  ===========  ===========
Figure                                      cts-1        cts-2        cts-3
==========================================  ===========  ===========  ===========
Setup WNS after the tree, SS                +2.3 ps      -13.6 ps     +9.0 ps
Hold WNS after the tree, FF                 +9.1 ps      +9.6 ps      +5.8 ps
clk insertion, mean at SS and FF            374, 227 ps  384, 237 ps  393, 244 ps
clk register arrival spread at SS and FF    43, 30 ps    81, 52 ps    84, 61 ps
Port registers from the mean, SS            -18 to +22   -34 to +22   -12 to +48
Hold buffers                                5,386        not counted  6,420
Placed cells without taps                   29,244       not counted  30,936
Setup and hold WNS at global route          +3.4, +10.0  -10.3, +6.5  +0.1, -4.8
Global route overflow                       0            0            0
==========================================  ===========  ===========  ===========

Of the 5,386 hold buffers of run cts-1, 3,066 drive a scan input, 395 a flop's D pin, and the rest drive other
hold buffers and macro inputs. The scan flop's SI pin needs more hold than its neighbour's clock-to-output gives
at FF. Ordering each chain along the tree's leaves would save most of the first group, and was not tried.

Run cts-3's global route ended with 4.8 ps of hold missing at FF on two endpoints after repair, and went on to
detailed routing (run record ``route_1.rst``).
