orc_cache integration
=====================

1 Design
--------

``orc_cache`` is the read-response context cache of the requester in a dual-port 800G RDMA NIC. It is hardened
flat on ASAP7 as one block with 24 SRAM macros and runs its core at 850 MHz. Its ports, data formats, registers
and resets are specified in the orc_cache interface document, and its internal organization in the orc_cache plan.

Every figure below names the run it comes from. Run signoff-5 is recorded in "Sign-off run 5: the release run
of the frozen block and the kit update". Run signoff-6, recorded in "Sign-off run 6: both databases from one make signoff",
rebuilt both databases byte for byte from an empty build folder and signed them off, so every figure of run
signoff-5 holds for it. Run signoff-7, recorded in "Sign-off run 7: both databases again on a replaced machine,
and the release runs", rebuilt them once more on a replaced machine, byte for byte, and gave the release runs. Pin and supply geometry were read
from the database of run signoff-1, the first full run on the routed block; the floorplan, pin and grid scripts
that place them have changed only in comments since, and the ECO's sign-off holds ports, pins, outline and the
M8 and M9 layers of the frozen database. The views and Liberty models of section 11 are those of release 1.0.1,
built by run handoff-2 (``make handoff`` on a copy of run signoff-7's build), recorded in "Liberty model 1: why
the release 1.0 models were optimistic, and models measured from the block".

2 Outline and pins
------------------

2.1 Outline
~~~~~~~~~~~

The block is a 2:1 rectangle, long from west to east. Its outline is given in the table below, in the block's own
coordinates with the origin at the south-west corner (database of run signoff-1).

==================  =====================================
Item                Value
==================  =====================================
Die                 302.40 x 153.36 um (46,376 um2)
Core                298.08 x 149.04 um, 2.16 um inside
Signal layers       M2 to M7
Supply layers       M1 and M2 rails, M5 to M7 straps,
                    M8 and M9 power only, pins on M9
==================  =====================================

The abstract LEF obstructs every layer from M1 to M9 over the whole outline, so the top routes nothing across the
block below the Pad layer.

2.2 Signal pins
~~~~~~~~~~~~~~~

The block has 759 signal pins, each 0.024 um wide and 0.084 um deep at the die edge. Their placement follows the
data flow: headers enter west, descriptors leave east, read posts and APB sit north and the context link sits
south. The groups are listed below with the span they occupy along their edge (database of run signoff-1).

=====  =====  ===========================================================  ======================
Edge   Layer  Ports                                                        Span (um)
=====  =====  ===========================================================  ======================
West   M4     ``hdr_valid``, ``hdr_data``                                  y 73.06 to 105.53
East   M4     ``desc_valid``, ``desc_data``                                y 60.00 to 79.32
North  M5     ``apb_clk``, ``apb_rst_n``, ``apb_p*``                       x 39.17 to 47.74
North  M5     ``clk``, ``rst_n``, ``post_*``, ``scan_en``, ``scan_in``,    x 126.72 to 144.22
              ``scan_out``
South  M5     ``ctx_in_valid``, ``ctx_in_data``, ``ctx_in_ready``          x 0.77 to 147.58
South  M5     ``ctx_out_valid``, ``ctx_out_data``, ``ctx_out_ready``       x 147.74 to 160.15
=====  =====  ===========================================================  ======================

The clock pins are ``clk`` at x = 128.46 um and ``apb_clk`` at x = 39.47 um, both on the north edge.

2.3 Supply pins
~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9 only. Each is a set of vertical straps over the whole core height, interleaved
so that a strap of one net or the other lies every 5.4 um, as the table below gives (database of run signoff-1).

=====  =====  ======  ========  ==================================  ======================
Net    Layer  Straps  Width     West edges (um)                     y extent (um)
=====  =====  ======  ========  ==================================  ======================
VSS    M9     28      1.6 um    2.36 + 10.8 k, k = 0 to 27          2.151 to 151.209
VDD    M9     28      1.6 um    7.76 + 10.8 k, k = 0 to 27          2.151 to 151.209
=====  =====  ======  ========  ==================================  ======================

M9 runs north to south in the kit, so the top can feed the straps from the Pad layer through V9, or continue
them on M9.

3 Power
-------

3.1 IR-drop budget
~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 2% per rail for the chip. The drops of the levels add, so the block's
share and what is left for the top are given below. The block's figures are the sign-off IR check of run signoff-5
(frozen block) at TT (0.70 V) with the workload's activity and the macro powers of section 3.2, the same as run
signoff-1's. They assume the supply ideal at every point of every M9 strap of section 2.3.

=====  ====================  ==============  ======================================
Rail   Block drop            Share of 2%     Left for the top, up to the M9 pins
=====  ====================  ==============  ======================================
VDD    9.7 mV (1.39%)        70%             4.3 mV (0.61%)
VSS    8.8 mV (1.25%)        63%             5.2 mV (0.75%)
=====  ====================  ==============  ======================================

The top's drop must be measured at the block's M9 pins, at the same corner and with the same macro powers, and
the top must connect every one of the 56 straps. The same sign-off run read 144.1 mW for the block at TT on the
workload, 138.0 mW of it in the macros. Because it rests on the macros' typical-only views, that figure is an
estimate.

3.2 Macro power
~~~~~~~~~~~~~~~

The IR check adds the specification's power for each macro, as listed below. These figures are assumptions of
the specification, not results of a characterization.

========================  =====  ==============  ==============
Macro                     Count  Per instance    Total
========================  =====  ==============  ==============
``fakeram_256x128``       12     3.5 mW          42.0 mW
``fakeregfile_128x64``    8      2.0 mW          16.0 mW
``fakeram7_64x28``        4      0.8 mW          3.2 mW
All macros                24                     61.2 mW
========================  =====  ==============  ==============

4 Clocks
--------

The block has two clocks, listed below. They are asynchronous to each other in every mode. Every crossing between
them is a toggle handshake through two-flop synchronizers, bounded inside the block to one core period, so the top
needs no phase relation between them and does not balance one against the other.

===========  ===========  ====================  ==================  ==================
Clock        Pin          Functional mode       Scan shift mode     Uncertainty
===========  ===========  ====================  ==================  ==================
``clk``      ``clk``      1,176 ps (850 MHz)    10 ns               35 ps setup,
                                                                    8 ps hold
``apb_clk``  ``apb_clk``  10 ns (100 MHz)       10 ns               35 ps setup,
                                                                    8 ps hold
===========  ===========  ====================  ==================  ==================

The block's own trees put its registers at the latencies in the table below. The mean arrival is the sign-off
figure of run signoff-5 (frozen block), over the port registers of each clock. The model range runs from the
least early to the greatest late clock-tree path of the Liberty models at the clock pin, over both clock edges,
with the block's derates in (views of run handoff-2). The port budgets of section 6 count from the mean arrival,
so the top's registers on port paths balance against it.

===========  ======  =================  ==================  ==================
Clock        Corner  Mean arrival       Model range         Pin capacitance
===========  ======  =================  ==================  ==================
``clk``      SS      374.2 ps           245.1 to 472.8 ps   14.9 fF
``clk``      TT      284.4 ps           190.4 to 376.4 ps   15.3 fF
``clk``      FF      234.3 ps           159.4 to 319.9 ps   15.8 fF
``apb_clk``  SS      123.5 ps           96.7 to 131.7 ps    5.7 fF
``apb_clk``  TT      91.6 ps            73.6 to 93.4 ps     6.0 fF
``apb_clk``  FF      73.7 ps            60.3 to 74.4 ps     6.6 fF
===========  ======  =================  ==================  ==================

5 Resets
--------

Each domain has its own asynchronous, active-low reset pin, listed below. Each pin is synchronized by two flops
into both domains, and a reset is taken two rising edges of the domain's clock after its pin falls and released
two edges after it rises. For an APB access, the core reset is released two rising edges of ``apb_clk`` after
``rst_n`` rises. Both clocks must run during a reset. What each reset does is specified in the
orc_cache interface document, section 7.

=============  ===========  ==================================  ==============================================
Pin            Domain       Minimum low time                    Timing at the pin
=============  ===========  ==================================  ==============================================
``rst_n``      ``clk``      30 ns (three ``apb_clk`` cycles)    Bounded to 1,176 ps, no hold check
``apb_rst_n``  ``apb_clk``  30 ns (three ``apb_clk`` cycles)    Bounded to 1,176 ps, no hold check
=============  ===========  ==================================  ==============================================

The minimum width makes both halves of every crossing reset before either is released (orc_cache plan, section
5.2). A shorter pulse can perform an APB access to a core register a second time.

6 Port budgets
--------------

The budgets of functional mode are given below. An input delay is the time taken outside the block before the
pin, and an output delay the time needed outside after it. Both count from the mean clock arrival at the block's
registers (section 4), and every minimum delay is 0. The budgets of the data ports are the specification's.

========================================================  ===========  ============  ============
Ports                                                     Clock        Input max     Output max
========================================================  ===========  ============  ============
``hdr_valid``, ``hdr_data``                               ``clk``      410 ps
``desc_valid``, ``desc_data``                             ``clk``                    470 ps
``post_valid``, ``post_data``, ``post_ready``             ``clk``      590 ps        590 ps
``ctx_*``                                                 ``clk``      650 ps        650 ps
``apb_p*``                                                ``apb_clk``  4,000 ps      4,000 ps
``scan_in[7:0]``, ``scan_out[7:0]``                       ``clk``      235.2 ps      235.2 ps
``scan_in[8]``, ``scan_out[8]``                           ``apb_clk``  2,000 ps      2,000 ps
========================================================  ===========  ============  ============

Every input is assumed driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. In scan shift mode
every port has 2,000 ps, which is 20% of the 10 ns period. In run signoff-5 (frozen block) the registers on port
paths lay within 54.7 ps of the mean arrival at SS, 43.4 ps at TT and 36.8 ps at FF, against a window of 58.8 ps
(5% of the period); the widest is the last flop of scan chain 6, on ``scan_out[6]``. Against these budgets the
outputs kept at least 203.9 ps of setup at SS and 43.3 ps of hold at FF, and the worst input setup path kept
66.5 ps at SS (``post_valid``).

``scan_en`` has no budget in functional mode, where the top holds it at 0 and no path from it is timed. In scan
shift mode it is timed as data: 2,000 ps at most and 0 at least, against each clock, from the pin to the SE pin of
every scan flop and clock gate, at SS, TT and FF. Against its own domain's clock every SE pin meets setup and hold
at every level (run signoff-12). The clocks are asynchronous in shift mode too, so the delay against one clock
also reaches the other domain's SE pins as a crossing, which the constraints bound like every crossing to one
core period. No budget of 2,000 ps meets that bound: at each level 4,842 to 5,443 such legs, the SE pins of
each domain reached from the other clock's delay, miss setup by up to 1.71 ns at SS, and ``signoff/pending``
lists them. A ``scan_en`` that changes 2,000 ps after an edge of one clock is therefore asynchronous to the other
domain's registers. The hand-off views model functional mode alone and hold no timing of ``scan_en``.

7 Scan
------

Scan is mux-D with nine chains. In scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. In functional
mode the top must hold ``scan_en`` at 0, and ``scan_out`` carries no meaning. The chains of run signoff-5 are
listed below.

=======  ===========  ======  ==================================
Chain    Clock        Flops   Ports
=======  ===========  ======  ==================================
0 to 3   ``clk``      650     ``scan_in[n]`` to ``scan_out[n]``
4 to 7   ``clk``      649     ``scan_in[n]`` to ``scan_out[n]``
8        ``apb_clk``  104     ``scan_in[8]`` to ``scan_out[8]``
=======  ===========  ======  ==================================

The release 1.1 ECO stitches its eight new flops into chains 0 to 7, each after a flop of its own module and
clock leaf (plan, section 10.3). In run eco2-2 its final stage traced chain 3 at 656 flops and chain 4 at 651,
the others as above, and the scan shift test passed through all nine.

The ASAP7 scan flop has only an inverting output, so data is inverted once for every flop of a chain. A chain of
odd length therefore delivers its input inverted. The chain lengths change with every layout run, and the
stitching report of the run that made the database is the one to use.

8 SRAM views
------------

The three SRAM macros have a typical Liberty view only. The block's timing uses that view at every corner with a
10% cell-delay derate, early and late, in place of the 5% on the cells. Every figure that rests on these views is
an estimate, namely the slow- and fast-corner timing of paths through the macros, the power of section 3.1 and the
IR drop that follows from it. The kit has no layout for these macros, so the GDS holds them as empty cells.

9 Instances in the NIC
----------------------

The NIC carries one instance per port, two in all. Both instances are the same block and take the same views.
Each needs its own clocks, resets and APB select, and each uses the IR-drop share of section 3.1 at its own pins.
Flat timing at the top reads the block's netlist for both instances and its SPEF once for each (``read_spef
-path``).

10 Database
-----------

The block has three routed databases, listed below. The ECO database is the frozen one with the late kit update
taken by ECO, and the release 1.1 database is the ECO database with the functional fix of release 1.1 (interface
document, section 3.3) taken by a second ECO. Outline, macros, pins and power grid are unchanged, so sections 2
and 3.2 hold for all three, while the netlists, SPEF, Liberty and GDS differ. The chip is to integrate the release 1.1
database, which signs off against the same limits; the frozen database's views served the top's early work.

================  =====================================  ======================================================
Database          File                                   Status
================  =====================================  ======================================================
Frozen block      ``build/orc_cache/6_final.odb``        Signed off: SIGNOFF PASS in ``make signoff`` of runs
                                                         signoff-6 and signoff-7, and in run signoff-7's
                                                         release run
ECO block         ``build/orc_cache_eco/6_final.odb``    Signed off: SIGNOFF PASS in ``make signoff`` of runs
                                                         signoff-6 and signoff-7, and in run signoff-7's
                                                         release run
Release 1.1       ``build/orc_cache_eco2/6_final.odb``   Signed off: SIGNOFF PASS in run eco2-2's ``signoff
                                                         run --record`` and its release run
================  =====================================  ======================================================

11 Views
--------

11.1 Building
~~~~~~~~~~~~~

The views are built by make from a routed database, with the targets listed below. Each step runs in an OpenROAD
or OpenSTA session of its own and logs to ``logs/`` beside the views with its runtime. A step that fails stops make
and leaves no view behind.

==================================================  ==============================================================
Target                                              Builds
==================================================  ==============================================================
``make handoff``                                    Both sets below, then the accuracy of both databases' Liberty
                                                    models (section 11.2), in one command; stops at the first
                                                    failure
``make views``                                      Both sets below, the frozen block first
``make views-frozen``                               Views of ``build/orc_cache/6_final.odb`` in
                                                    ``build/orc_cache/views/``, extracted with the kit's rules.
                                                    Never builds the database: it stops if the database is
                                                    missing, and follows its content by a stamp
``make views-eco``                                  Views of ``build/orc_cache_eco/6_final.odb`` in
                                                    ``build/orc_cache_eco/views/``, extracted with the kit
                                                    update's rules (``build/kit_update/rcx_patterns.rules``)
``make view-files VIEW_DB=... VIEW_RULES=...``      Views of any routed database, in ``views/`` beside it unless
                                                    ``VIEW_DIR`` is given
==================================================  ==============================================================

The files of one set are listed below.

=====================================  ==========================================================================
File                                   Contents
=====================================  ==========================================================================
``orc_cache.gds``                      Copy of the flow's GDS
``orc_cache.lef``                      Abstract, pins as in section 2, every used layer obstructed whole
``orc_cache.v``                        Netlist without taps, fill and decap
``orc_cache_physical.v``               Netlist with taps, fill, decap and supply pins, for LVS at the top
``orc_cache_ss.spef`` and so on        Extracted parasitics at SS, TT and FF
``orc_cache_ss_min.lib``,              Liberty timing models in functional mode at SS (0.63 V, 100 C), TT
``orc_cache_ss_max.lib`` and so on     (0.70 V, 25 C) and FF (0.77 V, 0 C): for each corner a min library
                                       (early clock-to-output) and a max library (late), read as a pair
``orc_cache_func.sdc``,                Constraints of each mode as read by the block's own timing and written
``orc_cache_shift.sdc``                back by ``write_sdc``
=====================================  ==========================================================================

The ECO views read the installed cell Liberty. The kit update only removes the banned cells from it, so the cells
that the ECO database holds are timed alike. The kit has one extraction model, so the three SPEF files carry the
same parasitics. The mode SDCs take the port budgets' reference register with all three corners loaded, and they
name that register's clock pin, so they serve timing of the block alone or flat, never a top that reads the
Liberty models.

Each corner's pair of models comes from one OpenSTA session on the view files (``flow/timing_model.tcl``),
because with several corners loaded the fast model takes the slow corner's clock-to-output. ``write_timing_model``
gives the pins and arcs, and every value is then replaced by the block's own time at the pin, measured on its
netlist and SPEF under the functional SDC of the views with its derates, without ``set_driving_cell`` (whose clock
port driver would count into every arc), with each input arriving at its clock's edge at the pin and without clock
uncertainty, which the top adds to the model's checks:

- Setup and hold of each input edge: the margin that the data needs before and after the clock's edge at the
  clock pin, at 0, 20, 60 and 180 ps of transition at the data pin and at the clock pin.
- The reset pins: for each clock, the arrival at its synchronizer plus the register's setup, so that the top's
  bound, which ignores clock latency as the block's does, reads the block's own.
- Clock-to-output and output transition of each output edge at the same four transitions at the clock pin and
  twelve loads from 2.88 to 184.32 fF, early in the min library and late in the max library. Each load is the
  load outside the block, so the output pins carry no capacitance.
- The clock-tree path of each clock: the least early and the greatest late arrival at its register clock pins,
  at a zero transition at the clock pin.

The derates are in every value, so the top applies none to the block. The model's area is the block's outline.

Release 1.0 wrote one library a corner as ``write_timing_model`` gives it; section 11.2 gives what that cost, and
the record "Liberty model 1: why the release 1.0 models were optimistic, and models measured from the block" the
causes. The form above follows from them. A min and a max library, because no single table serves both ends: at
SS ``post_ready`` leaves 483.6 ps after the edge at the earliest and 628.5 ps at the latest, from different
registers, and a top derates one table by 5% either way. The derates folded into the values, because a Liberty
setup or hold arc takes no cell-delay derate at the top, and its data and clock parts would need opposite ones.
Measured values rather than a margin on ``write_timing_model``'s, because its load sweep loses the output wire
(39 ps at 46 fF on ``post_ready``), its output pins count the block's own wire a second time, and its reset arcs
credit the clock latency that the reset bound ignores; each would have needed a margin of its own, measured all
the same. Four transitions at the pins, because a top's edges are not ideal: with the SDC's driving cell on every
pin, models measured at a zero transition alone read up to 8.5 ps optimistic at SS.

The run times of each step are given below, from run handoff-2, ``make handoff -j6 THREADS=2`` in a clean clone
of the commit of release 1.0.1 with a copy of run signoff-7's build folder; nothing else ran on the machine. The
whole command took 27 min 26 s. It built no database.

=============================  ==============  ==============
Step                           Frozen          ECO
=============================  ==============  ==============
GDS copy                       0 s             0 s
Abstract LEF                   7 s             5 s
Netlists                       2 s             2 s
SPEF, each corner              26 s            16 s
Liberty, each corner           376 to 378 s    355 to 360 s
SDC, functional mode           113 s           85 s
SDC, scan shift mode           101 s           74 s
Accuracy, block, each corner   314 to 322 s    334 to 341 s
Accuracy, model, each corner   17 to 20 s      14 to 15 s
Accuracy report                1 s             2 s
=============================  ==============  ==============

11.2 Reading the models, and their accuracy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top level reads each corner's pair as min and max libraries and applies no derate to the block, because the
block's derates are in the values. In OpenSTA, at SS:

::

   read_liberty -max orc_cache_ss_max.lib
   read_liberty -min orc_cache_ss_min.lib
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells {orc_cache_ss_max/orc_cache orc_cache_ss_min/orc_cache}]
   set_timing_derate -cell_delay -late  1.0 [get_lib_cells {orc_cache_ss_max/orc_cache orc_cache_ss_min/orc_cache}]

``define_scene`` with ``-liberty_min`` and ``-liberty_max`` serves as well. With the models the top times under its
own SDC: its clocks with their uncertainty, which acts on the model's setup and hold checks since these hold none
of the block's; its derates, which act on its own cells and wires and not on the block; and the block's reset
bounds, ``set_max_delay 1176 -ignore_clock_latency`` from ``rst_n`` and ``apb_rst_n`` with no hold check. The
views' mode SDCs name the block's internal registers and serve flat timing only. A top that reads only the max library takes the late
clock-to-output for early too, which is optimistic for hold at its receiving registers; one that reads a model
with its usual derate counts the block's derates twice.

``make model-accuracy`` compares the frozen database's models, and ``make model-accuracy-eco`` the ECO database's
(``make model-accuracy-files VIEW_DIR=...`` serves any set of views, release 1.0's too, which it reads as one
library derated like any cell). The targets read only the view files and the kit's Liberty, and never build a
view. Each model pair is read back in OpenSTA, instantiated in a wrapper with the netlist's ports, and timed with
the top's reading above. The views' functional SDC stands in for the top's, with the reference pins taken out so
that every budget counts from the clock pin, its clocks, uncertainty and derates kept, and 10 fF on every output.
The block's netlist is timed with the same SDC and the SPEF of the same corner. Every corner is timed in a session
of its own.

Every port is compared, each edge apart: setup and hold of every input, the bound of each reset to each clock,
and early and late clock-to-output of every output at 10 fF, the constraints' load, and at 40 fF, between the
models' load points. That is 4,124 times a corner, each taken twice: with a zero transition at every input and
clock pin (drive none), and with the SDC's own driving cell, ``BUFx4_ASAP7_75t_L``, on each (drive cell), whose
edges fall between the models' transition points. The 27 ports without a timed path must be the same in block
and model: ``scan_en``, held at 0 in functional mode, and the tied or unused ``apb_pprot[2:0]``,
``ctx_in_data[127:126]``, ``desc_data[127:126]`` and ``hdr_data[95:77]``. A time is optimistic where the model
asks less setup or hold, lets a reset arrive later, or gives a shorter late or a longer early clock-to-output.
The targets fail when any time is optimistic by more than 2 ps or pessimistic by more than 30 ps, and print the
corner, port, clock, check, edge and figure of each; a missing file, a path or arc in one view and not in the
other, an unread line or a warning while reading stops them too. They write every time to
``model_accuracy.txt`` beside the views. ``make model-paths PORTS=... CORNER=...`` writes the path reports of
chosen ports in block and model side by side.

The ranges below, model minus block in ps, come from run handoff-2. Both databases pass.

========  ======================  =================  =================  =================
Database  Check                   SS                 TT                 FF
========  ======================  =================  =================  =================
frozen    Input setup             -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
frozen    Input hold              -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
frozen    Reset bound             -0.0 to +0.0       +0.0 to +0.0       +0.0 to +0.0
frozen    Late, 10 fF             -0.1 to +0.1       -0.1 to +0.1       -0.1 to +0.0
frozen    Late, 40 fF             -0.8 to +1.4       -0.8 to +1.4       -0.8 to +1.4
frozen    Early, 10 fF            -0.1 to +0.1       -0.1 to +0.1       -0.1 to +0.0
frozen    Early, 40 fF            -0.7 to +1.2       -0.8 to +1.2       -0.7 to +1.2
ECO       Input setup             -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
ECO       Input hold              -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
ECO       Reset bound             +0.0 to +0.0       -0.0 to +0.0       +0.0 to +0.0
ECO       Late, 10 fF             -0.1 to +0.1       -0.1 to +0.1       -0.1 to +0.0
ECO       Late, 40 fF             -0.8 to +1.3       -0.9 to +1.3       -0.8 to +1.3
ECO       Early, 10 fF            -0.1 to +0.0       -0.1 to +0.0       -0.1 to +0.0
ECO       Early, 40 fF            -0.8 to +1.2       -0.8 to +1.2       -0.7 to +1.2
========  ======================  =================  =================  =================

With drive cell the check reports, and holds to no limit, the worst optimism below (ps; a negative figure is the
least pessimism).

========  ======================  ========  ========  ========
Database  Check                   SS        TT        FF
========  ======================  ========  ========  ========
frozen    Input setup             +5.6      +4.8      +4.5
frozen    Input hold              +0.8      +0.3      +0.3
frozen    Reset bound             -0.1      -0.0      +0.1
frozen    Late, 10 fF             -0.1      -0.2      -0.1
frozen    Late, 40 fF             +0.6      +0.5      +0.7
frozen    Early, 10 fF            +5.7      +4.8      +4.5
frozen    Early, 40 fF            +6.8      +5.7      +4.7
ECO       Input setup             +5.9      +4.9      +4.6
ECO       Input hold              +1.9      +0.9      +0.3
ECO       Reset bound             -0.1      +0.0      +0.1
ECO       Late, 10 fF             -0.0      -0.2      -0.1
ECO       Late, 40 fF             -0.1      -0.3      +0.0
ECO       Early, 10 fF            +5.9      +4.9      +4.6
ECO       Early, 40 fF            +6.9      +5.8      +4.9
========  ======================  ========  ========  ========

What stays with a driver is the driver's delay into the model's clock pin, a lumped 14.9 fF at ``clk``, where in
the block it drives the RC wire from the pin to the first clock buffers. At SS under the driving cell the block's
early clock path reaches ``delaybuf_33_clk/A``, next to the pin, 16.7 ps after the driver's input edge and the
model's clock pin 21.0 ps after it; the late path reaches ``clkbuf_0_clk/A`` at 27.5 ps, against the model's 21.0
ps plus the 9.7 ps of wire that its arcs hold. The model's clock thus arrives 3 to 4 ps late, which is optimistic
for setup at the block's inputs and for the early clock-to-output that hold at the top's registers reads. A top
that times with the models before the flat sign-off should keep 7 ps of margin there. How the difference
changes with other drivers was not measured.

Run check-1.0 of the record above compared the release 1.0 models in the same way. They failed with 8,830 times
out of limits in the frozen block and 8,828 in the ECO block: input checks up to 35.8 ps optimistic, early
clock-to-output up to 101.2 ps, late clock-to-output at 40 fF up to 42.9 ps and reset bounds up to 348.5 ps.

The models leave out the following.

- Scan shift mode. The models hold functional mode only; the shift mode SDC is a view for flat timing.
- The RC wire between each pin and the block's first cells: the pins are lumped capacitances, so a driver's
  delay into them is not that into the block (above).
- Transitions at the pins above 180 ps and loads outside 2.88 to 184.32 fF, which are extrapolated. The
  clock-tree paths hold a zero transition at the clock pin.
- Every path inside the block, the crossings between its clocks among them, and crosstalk, which neither the
  block's timing nor the models hold.
- The figures that rest on the SRAM macros' typical view (section 8) are estimates in the models as in the block.

Timing across the block's boundary is signed off flat, with the block's netlist and SPEF; the models serve
floorplanning and the top's timing before that.

12 Six-slot derivative
----------------------

``orc_cache_s6`` (release 1.2) has the ports, protocols, clocks, modes and resets of ``orc_cache``, and its top
module is ``orc_cache``. It has six slots per line, so ``STATUS`` bits 11:8 read 6 and slot numbers run from 0 to
5 wherever the interface document gives a slot. It is a layout of its own, signed off in run s6-5
(``SIGNOFF PASS orc_cache_s6``), and the sections above hold for it except where the table below differs. Its
database is ``build/orc_cache_s6/6_final.odb``, and ``make views-s6`` writes its views into
``build/orc_cache_s6/views/`` under the names ``orc_cache_s6*``, extracted with the kit update's rules.

=========================  ==========================================  ==========================================
Item                       ``orc_cache`` (sections above)              ``orc_cache_s6`` (run s6-5)
=========================  ==========================================  ==========================================
Die                        302.40 x 153.36 um (46,376 um2)             280.80 x 142.56 um (40,031 um2)
Core                       298.08 x 149.04 um                          276.48 x 138.24 um, 2.16 um inside
Macros                     24                                          20: four 64x28, ten 256x128, six 128x64
West pins (M4)             ``hdr_*``, y 73.06 to 105.53 um             ``hdr_*``, y 67.69 to 104.46 um
East pins (M4)             ``desc_*``, y 60.00 to 79.32 um             ``desc_*``, y 58.96 to 77.39 um
North pins (M5)            APB x 39.17 to 47.74 um; posts, clock,      APB x 41.29 to 49.84 um; posts, ``clk``,
                           reset and scan x 126.72 to 144.22 um        ``rst_n`` and scan x 132.59 to 151.12 um
South pins (M5)            ``ctx_in_*`` x 0.77 to 147.58 um,           ``ctx_in_*`` x 0.78 to 147.66 um,
                           ``ctx_out_*`` x 147.74 to 160.15 um         ``ctx_out_*`` x 129.80 to 154.57 um
Clock pins (x)             ``clk`` 128.46 um, ``apb_clk`` 39.47 um     ``clk`` 151.12 um, ``apb_clk`` 41.58 um
Supply pins                M9 straps every 5.4 um, VSS first at        The same pitch and first edges, over
                           2.36 um                                     the derivative's core height
Static IR drop at TT       VDD 1.39%, VSS 1.25%                        VDD 1.42% (9.92 mV), VSS 1.36% (9.49 mV)
Power at TT, workload      144.1 mW, 138.0 mW in the macros            118.5 mW, 112.7 mW in the macros
Macro power, IR check      61.2 mW                                     50.2 mW
Scan chains                649 or 650 flops on ``clk``, 104 on         575 or 576 on ``clk``, 24 spare flops
                           ``apb_clk``                                 among them, 104 on ``apb_clk``
Port-register skew, SS     54.7 ps                                     27.8 ps, ``scan_out`` registers included
Clock latency, SS          see section 4                               346.7 ps mean at the registers of ``clk``
=========================  ==========================================  ==========================================

The views are built as in section 11, and their Liberty models passed ``make model-accuracy-s6`` in run s6-5 with
0 failures (at most 1.0 ps optimistic, at 40 fF). The derivative carries 264 spare cells for a metal-only fix
(plan, section 11.8). The spare flops sit in the scan
chains like any other flop, so a fix that uses one keeps the chain lengths of run s6-5. The chain lengths change
with every layout run, and the stitching report of the run that made the database is the one to use.

13 Release 1.3 of the derivative
--------------------------------

``orc_cache_s6_eco`` (release 1.3) is the derivative with ``STATUS`` bit 2, ``fault`` (interface document,
section 6), made by a metal-only ECO on the derivative's database. It reads 1 once a descriptor with ``error`` or
``overrun`` has left the block since the last core reset or write of 1 to ``CONTROL.clear``, exactly when
``ERRORS`` or ``OVERRUNS`` has counted since they were zeroed. Software that polls ``STATUS`` can test this bit
before it reads the counters. The bit is 0 after a core reset and is kept through an APB reset. The eight-slot
block reads it as 0.

Every cell of the derivative keeps its master and its place, and M8 and M9 are unchanged, so the die, pins,
supply straps, clock tree, scan chains and their lengths are those of section 12. Its database is
``build/orc_cache_s6_eco/6_final.odb``, and ``make views-s6e`` writes its views into
``build/orc_cache_s6_eco/views/`` under the names ``orc_cache_s6*``. The timing of the ports differs from that of
release 1.2 only where the rerouted nets run, none of which reaches a port.

Spare cluster 17 (the west edge, among the APB registers) holds the fix and keeps only its ``BUFx2``. The other 23
clusters are untouched, so 23 clusters of ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI22x1``, ``OAI22x1`` and one ``SDFHx1`` remain for a next fix, as listed below by place (flop positions in
um, from the derivative's placement).

======================  ====================================================================================
Rows (y of the flops)   Clusters and flop x
======================  ====================================================================================
South, y 18 to 25       1 (22.5), 2 (57.0), 3 (91.6), 4 (130.1), 5 (160.7), 6 (201.3), 7 (229.8), 8 (264.4)
Middle, y 71            9 (26.5), 10 (33.1), 12 (130.1), 13 (131.7)
North, y 107 to 117     11 (91.6), 14 (157.3), 15 (265.8), 16 (264.4), 18 (57.0), 19 (91.6), 20 (126.1),
                        21 (157.7), 22 (157.3), 23 (247.8), 24 (264.4)
======================  ====================================================================================

Cluster 7's flop is an ``SDFHx2``, and cluster 20's flop is an RVT ``SDFHx1``, as the derivative's repairs left
them.

14 The 1 GHz grade
------------------

``orc_cache_s6_1ghz`` (release 1.4) is the derivative of section 12 with release 1.3's RTL, laid out again at a
1.000 ns core clock, and is not signed off (its sign-off items left open are the locked bench's, README and
``runs/s6g_1.rst``). Ports, protocols, outline, pin places, supply straps, macros and scan chain count are those of
section 12; the chain lengths are 575 or 576 on ``clk`` and 104 on ``apb_clk`` (run s6g-3). Its database is
``build/orc_cache_s6_1ghz/6_final.odb``, and ``make views-s6-1ghz`` writes its views into
``build/orc_cache_s6_1ghz/views/``. What differs at its ports is listed below.

=============================  ======================================  ======================================
Item                           Derivative (section 12)                 Grade (constraints and run s6g-3)
=============================  ======================================  ======================================
``clk`` period                 1.176 ns                                1.000 ns
Port budgets of ``clk``        headers 410, descriptors 470, read      headers 349, descriptors 400, read
                               posts 590, context link 650 ps          posts 502, context link 553 ps
``apb_clk``, APB budget        10 ns, 4 ns                             unchanged
APB crossings, max delay       1.176 ns                                1.000 ns
Scan shift                     100 MHz                                 unchanged
Port-register window           58.8 ps; 27.8 ps at SS                  50 ps; 35.0 ps at SS, 26.2 at TT, 21.4
                                                                       at FF
Clock latency, mean at SS      346.7 ps                                348.7 ps (TT 262.0, FF 213.9)
Power at TT, workload          118.5 mW                                139.0 mW, 132.1 mW in the macros
Static IR drop at TT           VDD 1.42%, VSS 1.36%                    VDD 1.66% (11.6 mV), VSS 1.59% (11.1 mV)
Liberty models                 ``orc_cache_s6*``, 0 failures           ``orc_cache_s6_1ghz*``, 0 failures, at
                                                                       most 1.2 ps optimistic at 40 fF
=============================  ======================================  ======================================

A top reads the grade's models as section 11.2 gives, with its own ``clk`` at 1.000 ns. The worst setup path at SS
enters at ``post_valid`` and ends at the read post's clock gate enable with 16.0 ps to spare, inside the 502 ps
budget; the context link's gate enables are the next (design review, G-3).
