orc_cache integration
=====================

1 Design
--------

``orc_cache`` is the read-response context cache of the requester in a dual-port 800G RDMA NIC. It is hardened
flat on ASAP7 as one block with 24 SRAM macros and runs its core at 850 MHz. Its ports, data formats, registers
and resets are specified in the orc_cache interface document, and its internal organization in the orc_cache plan.

Every figure below names the run it comes from. Run signoff-5 is recorded in "Sign-off run 5: the release run
of the frozen block and the kit update", and its Liberty models were built from its databases by the view
targets of section 11. Run signoff-6, recorded in "Sign-off run 6: both databases from one make signoff",
rebuilt both databases byte for byte from an empty build folder and signed them off, so every figure of run
signoff-5 holds for it. Run signoff-7, recorded in "Sign-off run 7: both databases again on a replaced machine,
and the release runs", rebuilt them once more on a replaced machine, byte for byte, and gave the release runs. Pin and supply geometry were read
from the database of run signoff-1, the first full run on the routed block; the floorplan, pin and grid scripts
that place them have changed only in comments since, and the ECO's sign-off holds ports, pins, outline and the
M8 and M9 layers of the frozen database.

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
least minimum to the greatest maximum clock-tree path of the Liberty model at its clock pin, over the model's
input slew table (views of run signoff-5). The port budgets of section 6 count from the mean arrival, so the
top's registers on port paths balance against it.

===========  ======  =================  ==================  ==================
Clock        Corner  Mean arrival       Model range         Pin capacitance
===========  ======  =================  ==================  ==================
``clk``      SS      374.2 ps           258.0 to 450.3 ps   14.9 fF
``clk``      TT      284.4 ps           200.4 to 358.5 ps   15.3 fF
``clk``      FF      234.3 ps           167.8 to 304.7 ps   15.8 fF
``apb_clk``  SS      123.5 ps           101.8 to 125.5 ps   5.7 fF
``apb_clk``  TT      91.6 ps            77.5 to 88.9 ps     6.0 fF
``apb_clk``  FF      73.7 ps            63.5 to 70.8 ps     6.6 fF
===========  ======  =================  ==================  ==================

5 Resets
--------

Each domain has its own asynchronous, active-low reset pin, listed below. Each pin is synchronized by two flops
into both domains, and a reset is taken two rising edges of the domain's clock after its pin falls and released
two edges after it rises. Both clocks must run during a reset. What each reset does is specified in the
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
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``          ``clk``      235.2 ps      235.2 ps
``scan_in[8]``, ``scan_out[8]``                           ``apb_clk``  2,000 ps      2,000 ps
========================================================  ===========  ============  ============

Every input is assumed driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. In scan shift mode
every port has 2,000 ps, which is 20% of the 10 ns period. In run signoff-5 (frozen block) the registers on port
paths lay within 54.7 ps of the mean arrival at SS, 43.4 ps at TT and 36.8 ps at FF, against a window of 58.8 ps
(5% of the period); the widest is the last flop of scan chain 6, on ``scan_out[6]``. Against these budgets the
outputs kept at least 203.9 ps of setup at SS and 43.3 ps of hold at FF, and the worst input setup path kept
66.5 ps at SS (``post_valid``).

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

The plan has two routed databases of the block, listed below. The ECO database is the frozen one with the late
kit update taken by ECO. Outline, macros, pins and power grid are unchanged, so sections 2 and 3.2 hold for both,
while the netlists, SPEF, Liberty and GDS differ. The chip integrates the ECO database, which signs off against
the same limits; the frozen database's views served the top's early work.

================  ===================================  ======================================================
Database          File                                 Status
================  ===================================  ======================================================
Frozen block      ``build/orc_cache/6_final.odb``      Signed off: SIGNOFF PASS in ``make signoff`` of runs
                                                       signoff-6 and signoff-7, and in run signoff-7's
                                                       release run
ECO block         ``build/orc_cache_eco/6_final.odb``  Signed off: SIGNOFF PASS in ``make signoff`` of runs
                                                       signoff-6 and signoff-7, and in run signoff-7's
                                                       release run
================  ===================================  ======================================================

11 Views
--------

11.1 Building
~~~~~~~~~~~~~

The views are built by make from a routed database, with the targets listed below. Each step runs in an OpenROAD
session of its own and logs to ``logs/`` beside the views with its runtime. A step that fails stops make and
leaves no view behind.

==================================================  ==============================================================
Target                                              Builds
==================================================  ==============================================================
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
``orc_cache_ss.lib`` and so on         Liberty timing model in functional mode at SS (0.63 V, 100 C), TT (0.70 V,
                                       25 C) and FF (0.77 V, 0 C)
``orc_cache_func.sdc``,                Constraints of each mode as read by the block's own timing and written
``orc_cache_shift.sdc``                back by ``write_sdc``
=====================================  ==========================================================================

The ECO views read the installed cell Liberty. The kit update only removes the banned cells from it, so the cells
that the ECO database holds are timed alike.

Each Liberty model is written in a session that holds its corner alone, because with several corners loaded the
fast model takes the slow corner's clock-to-output. Its constraints are the functional ones without
``set_driving_cell``, since the model would count the clock port's driver into every arc. In a trial on the
database of run signoff-1 at SS, the driver raised the clock-tree path from 399.8 to 426.1 ps and the
clock-to-output of ``desc_valid`` by 29.7 ps. The kit has one extraction model, so the three SPEF files carry the
same parasitics. The mode SDCs take the port budgets' reference register with all three corners loaded, and they
name that register's clock pin, so they serve timing of the block alone or flat, never a top that reads the
Liberty model.

The run times of each step for the frozen database of run signoff-5 are given below, from ``make views-frozen
THREADS=1`` in that run's clone (one make job, OpenROAD at one thread a session) while the ECO's detailed route
and the frozen block's sign-off held the other cores. The whole set took 520 s. It did not build the database
again, although the flow had run at 6 threads. The ECO database's views are listed in section 10.

=========================  =============
Step                       Time
=========================  =============
GDS copy                   0 s
Abstract LEF               10 s
Netlists                   4 s
SPEF, each corner          27 to 33 s
Liberty, each corner       53 to 67 s
SDC, functional mode       134 s
SDC, scan shift mode       110 s
=========================  =============

11.2 Accuracy of the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model is read back in OpenSTA, instantiated in a wrapper that has the netlist's ports, and timed
with the functional constraints of its views, without ``set_driving_cell`` and with every budget counted from the
clock pin. The block's netlist is timed with the same constraints and the SPEF of the same corner. Both keep the
derates and the clock uncertainty, so the derates act on the model's delay arcs as they would on any cell at the
top. Every corner is timed in a session of its own.

Each check is then turned into a time at the pin. The setup and hold times of an input are the margins that the
data needs before and after the clock edge at its clock pin. Clock-to-output runs from that edge to the output at
10 fF, late and early. The bound of a reset is the latest arrival at its pin that still meets the 1,176 ps limit.

``make model-accuracy`` compares the frozen database's views, and ``make model-accuracy-eco`` the ECO database's
(``make model-accuracy-files VIEW_DB=...`` serves any other set). The targets read only the view files of
section 11.1 and the kit's Liberty, and never build a view. They stop when a file is missing or when a port has
no path of the kind measured, and otherwise write ``model_accuracy.txt`` beside the views with every port at
every corner. The ports compared are listed below. Tied and unused ports (``desc_data[127:126]``,
``hdr_data[95:77]``, ``ctx_in_data[127:126]`` and ``apb_pprot``) have no path and are left out.

=========  ===========  ====================================================================
Direction  Clock        Ports
=========  ===========  ====================================================================
Input      ``clk``      ``hdr_valid``, ``hdr_data[0]``, ``post_valid``, ``post_data[0]``,
                        ``post_data[100]``, ``ctx_out_ready``, ``ctx_in_valid``,
                        ``ctx_in_data[0]``
Input      ``apb_clk``  ``apb_psel``, ``apb_pwdata[31]``
Output     ``clk``      ``desc_valid``, ``desc_data[0]``, ``desc_data[125]``, ``post_ready``,
                        ``ctx_out_valid``, ``ctx_out_data[5]``, ``ctx_in_ready``
Output     ``apb_clk``  ``apb_prdata[0]``, ``apb_pready``
Reset                   ``rst_n``, ``apb_rst_n``
=========  ===========  ====================================================================

The figures below come from ``make model-accuracy THREADS=1`` on the frozen block's views of run signoff-5
(section 11.1), run in a separate clone whose build folder linked those view files. The comparison took about
140 s at one thread, 33 to 34 s for each session on the block and 11 to 14 s for each on a model. The table
below gives four inputs and four outputs at SS, in ps. Run signoff-7 built the views again from the same
databases and ``make model-accuracy`` and ``make model-accuracy-eco`` gave the same rows and ranges.

=====================  ======================  ==========  ==========  ===============
Port                   Time at the pin         Block       Model       Model - block
=====================  ======================  ==========  ==========  ===============
``hdr_valid``          Setup                   31.1        15.3        -15.8
``hdr_valid``          Hold                    274.4       251.7       -22.7
``post_data[100]``     Setup                   -50.7       -78.9       -28.2
``post_data[100]``     Hold                    207.5       179.4       -28.1
``ctx_out_ready``      Setup                   53.0        30.0        -23.0
``ctx_out_ready``      Hold                    270.8       248.4       -22.4
``apb_psel``           Setup                   359.4       335.2       -24.2
``apb_psel``           Hold                    21.6        11.4        -10.2
``desc_valid``         Clock-to-output, late   652.7       668.7       +16.0
``desc_valid``         Clock-to-output, early  557.8       585.1       +27.3
``post_ready``         Clock-to-output, late   628.5       640.1       +11.6
``post_ready``         Clock-to-output, early  483.6       570.7       +87.1
``ctx_out_data[5]``    Clock-to-output, late   552.9       568.9       +16.0
``ctx_out_data[5]``    Clock-to-output, early  470.4       509.8       +39.4
``apb_prdata[0]``      Clock-to-output, late   235.9       252.0       +16.1
``apb_prdata[0]``      Clock-to-output, early  203.6       226.1       +22.5
=====================  ======================  ==========  ==========  ===============

Over the ten inputs and nine outputs the differences (model minus block, in ps) of the frozen block fall in the
ranges below.

======  ===============  ===============  =====================  =====================
Corner  Input setup      Input hold       Late clock-to-output   Early clock-to-output
======  ===============  ===============  =====================  =====================
SS      -28.2 to -10.6   -28.1 to -10.2   +11.6 to +16.8         +22.5 to +87.1
TT      -20.3 to -7.4    -20.9 to -7.5    +8.1 to +10.9          +16.2 to +61.6
FF      -16.3 to -5.6    -16.4 to -5.9    +6.2 to +8.0           +11.8 to +46.9
======  ===============  ===============  =====================  =====================

The ECO block's views, from the database of section 10 that signed off on run signoff-5's build, were compared
in the same way with ``make model-accuracy-eco THREADS=1``. Their differences fall in the ranges below.

======  ===============  ===============  =====================  =====================
Corner  Input setup      Input hold       Late clock-to-output   Early clock-to-output
======  ===============  ===============  =====================  =====================
SS      -28.3 to -10.7   -28.1 to -10.3   +11.1 to +16.9         +22.4 to +92.5
TT      -20.2 to -7.4    -20.8 to -7.6    +7.9 to +10.9          +16.0 to +64.9
FF      -17.1 to -5.6    -16.3 to -5.9    +5.9 to +8.0           +11.8 to +49.5
======  ===============  ===============  =====================  =====================

The model asks less setup and less hold than the block at every input, by 6 to 28 ps, so its input checks are
optimistic. Its late clock-to-output is 6 to 17 ps later than the block's, which is pessimistic for setup at the
top. Each output has one delay table for each transition and no early table, so the block's shortest paths are
lost. The early clock-to-output is therefore up to 92 ps later than the block's (``post_ready`` at SS in the
ECO block), which is optimistic for hold at the top. A top that does not derate the model sees its late
clock-to-output without the 5%, and then earlier than the block's (636.9 against 652.7 ps on ``desc_valid`` at
SS). The bounds of the resets are optimistic as well, since each model lets ``rst_n`` and ``apb_rst_n`` arrive
104 to 105 ps later than the block at SS, 79 to 80 ps at TT and 65 to 66 ps at FF, in both databases.

Only the ports listed above were compared, in functional mode, with no input slew and 10 fF on every output.
The other bits of each bus, the scan ports, scan shift mode and other slews and loads were not. The models
therefore serve floorplanning and the top's early timing, with the ranges above as margins. Timing across the
block's boundary is signed off flat, with the block's netlist and SPEF.
