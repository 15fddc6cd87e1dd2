Sign-off run 3: stage guard and the signoff-1 grid
==================================================

1 Run
-----

Run signoff-3 took a clean clone of commit ``a748abb`` with ``make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=6``, from an empty build folder, and ran to the end with nothing done by hand. It carried two
changes since run signoff-2:

- the supply grid of run signoff-1 again, with M5 at 5.4 um over the whole core, since M5 at 10.8 um over the
  standard cells had failed static IR on VSS (2.14%) in run signoff-2 and routed no faster;
- a stage guard: the tree, global route and route repair stages repair setup with 120 ps added to the setup
  uncertainty at the clock pins of the registers and macros that end the range compare, the 64-bit add and the
  byte-count loop (176 pins), so that those stages keep the plan's 118 ps.

The flow's figures are given below, next to run signoff-2.

==================================  ==========  ==========
Figure                              signoff-2   signoff-3
==================================  ==========  ==========
Hold buffers after the tree         3,868       3,858
Cells added at global route         777         802
Placed cells at global route        29,809      29,821
Setup WNS at global route, SS       +39.3 ps    +57.7 ps
Hold WNS at global route, FF        +10.0 ps    +9.1 ps
Global route overflow               0           0
Router violations at the end        0           0
Detailed route                      103 min     84 min
Route repair, Vt swaps              8           7
Setup WNS extracted, SS             +60.3 ps    +57.1 ps
Hold WNS extracted, FF              +5.0 ps     -2.9 ps
==================================  ==========  ==========

Detailed routing ran at 10 threads here and at 8 in run signoff-2, so its time does not compare the grids.
Each of the first two iterations took about half an hour at 10 threads, as at 8.

The worst setup path at SS on extracted wires of the three guarded stages and the landing select (final stage
report), in ps:

=========================  ==========  ==========  =========================================================
Pipeline stage             signoff-2   signoff-3   Worst path in signoff-3
=========================  ==========  ==========  =========================================================
t+4  R5 range compare      103.9       135.2       ``u_line_ram[0]`` ``rd_out[96]`` to ``u_lookup.match_offset[7]``
t+5  R6 landing select     124.4       156.1       ``u_lookup.match_slot[0]`` to ``u_address.r6_length[4]``
t+6  R7 64-bit add         64.9        139.4       ``u_address.r6_byte_offset[2]`` to ``u_address.r7_address[62]``
t+6  count loop            160.0       168.2       ``u_address.r6_count[0]`` to ``u_count_ram[0]`` ``wdata_in[27]``
=========================  ==========  ==========  =========================================================

2 Sign-off
----------

The own checks passed on the final database (floorplan and scan targets, SLVT share 0.1%, the scan shift
through all nine chains, the four-state check and the latency). ``signoff run`` gave ``SIGNOFF FAIL`` with 26
checks passed and two failed:

::

  FAIL  slack        34 of 36 items passed, 269 s
        fail hold/func/FF: -0.002915 ns (at least 0), u_lookup.r4_opcode[5]$_DFF_P_/QN to u_lookup.match_opcode[5]$_DFF_P_/D; 1 of 13513 endpoints miss, by 0.002915 ns in all
        fail hold/shift/FF: -0.002915 ns (at least 0), u_lookup.r4_opcode[5]$_DFF_P_/QN to u_lookup.match_opcode[5]$_DFF_P_/D; 1 of 13513 endpoints miss, by 0.002915 ns in all
  FAIL  ir           2 of 3 items passed, 1128 s
        fail pending/drop/*: nothing fails under the pending row orc_cache:ir:drop/*: remove the row

Static IR drop is 1.39% on VDD and 1.25% on VSS, as in run signoff-1, so the grid item is closed and its
pending row is removed. Routing, DRC (0 violations) and LVS pass, as do setup (+40.0 ps at SS, on an input
port path), clocks (clock slew 47.1 ps, port skew 56.7 ps), electrical, power (144.1 mW at TT on the
workload), mutants and the rest.

3 Cause of the hold miss
------------------------

OpenSTA keeps uncertainty set on a pin in place of the clock's for both checks, and a check that the pin's
setting leaves out reads zero. The stage guard set only setup uncertainty at its 176 pins, so every repair
after it saw no hold uncertainty there, and repaired hold on those registers 8 ps short. The route repair
stage read +5.1 ps after 7 swaps, and the final stage -2.9 ps at ``u_lookup.match_opcode[5]``, a guarded
register. On the final database of this run, applying and removing the stage guard moved that endpoint's hold
from -2.9 to +5.1 ps.

The hold guard of run signoff-2 had the same fault the other way: it set only hold uncertainty at macro clock
pins and port registers, so that after it setup at those pins was read without its 35 ps in the rest of the
tree and global route sessions. Sign-off times its own constraints and was not affected. Both guards now set
both values (commit ``7e2038b``), and the same session on this database reads the same hold and setup with the
guards applied and removed as without them.
