Liberty model 1: why the release 1.0 models were optimistic, and models measured from the block
===============================================================================================

1 Question
----------

The Liberty models of release 1.0, built by ``make views`` from both databases of run signoff-7, read optimistic
against the block's own timing on every input check and every early clock-to-output, at every corner (integration
notes of release 1.0, Accuracy of the Liberty models). This record finds the cause from one port's path reports
in the block and in the model, changes the view scripts so that no model time is optimistic, and checks every
port of both databases at SS, TT and FF. No stage that builds a database changed: the databases are those of run
signoff-7, byte for byte.

2 Runs
------

Every run below used a copy of run signoff-7's build folder, whose databases are byte for byte those of that run
(``6_final.odb`` md5 ``f1fd7e3fbd...`` frozen and ``57d9bd4af1...`` ECO), and the OpenSTA and OpenROAD of this
machine.

==================  ============================================================================================
Run                 What ran
==================  ============================================================================================
paths-1.0           ``make model-paths-files`` on the release 1.0 views of the frozen block, ``PORTS="post_valid
                    post_ready rst_n" CORNER=ss``: path reports of the block (netlist and SPEF) and of the model
                    in its wrapper, under the same constraints
load-trial          An OpenSTA session on the frozen views at SS, loading ``post_ready`` with 2.88, 11.52 and
                    46.08 fF, once with each load set before the SPEF is read and once after. The trial's script
                    is not part of the flow
handoff-1           ``make handoff -j6 THREADS=2`` in a clean clone of commit ``45586f7``: models measured at a
                    zero transition at the pins, compared at a zero transition only. Passed, in 19 min 8 s
trial-drive         ``make model-accuracy-files`` of ``45586f7`` on handoff-1's frozen views, with the SDC's
                    driving cell (``BUFx4_ASAP7_75t_L`` on every input and clock pin) kept in both views through a
                    copy of the view SDC that lived with the trial. Failed, 3,820 times out of limits
check-1.0           ``make model-accuracy-files -j6 THREADS=1`` of commit ``4034d8b`` on copies of the release 1.0
                    views of both databases: must fail
handoff-2           ``make handoff -j6 THREADS=2`` in a clean clone of commit ``4034d8b`` with a copy of run
                    signoff-7's build and nothing else on the machine: must pass
==================  ============================================================================================

The check compares every port with a timed path, each edge apart: 427 inputs with setup and hold, both resets
with their bound to each clock, and 301 outputs at 10 and 40 fF, early and late: 4,124 times a corner, for each
of two drives (section 5). The 27 ports without a timed path are the same in block and model: ``scan_en``, held
at 0 in functional mode, and the tied or unused ``apb_pprot[2:0]``, ``ctx_in_data[127:126]``,
``desc_data[127:126]`` and ``hdr_data[95:77]``.

3 Cause
-------

Five causes were found, each from run paths-1.0 at SS. Times are in ps; the block's report shows the derates in
its figures, the model's shows the Liberty value that the top reads.

3.1 Input checks lose the derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's setup check of ``post_valid`` (falling) ends at the allocator's clock gate::

    590.0  590.0 v input external delay
   ...
    23.3  815.8 v u_allocator.u_post_gate.u_gate/ENA (ICGx1_ASAP7_75t_R)
   ...
     2.2 1386.3 ^ u_allocator.u_post_gate.u_gate/CLK (ICGx1_ASAP7_75t_R)
   -35.0 1351.3   clock uncertainty
   -82.8 1268.5   library setup time

The model's check of the same port::

   590.0  590.0 v input external delay
     0.0  590.0 v model/post_valid (orc_cache)
     0.0 1176.0 ^ model/clk (orc_cache)
   -35.0 1141.0   clock uncertainty
   -76.5 1064.5   library setup time

The block needs 225.8 ps of data path (late, derated by 1.05) less 210.3 ps of capture clock path (early, 0.95)
plus the gate's 82.8 ps, that is 98.3 ps before the edge at the pin without uncertainty. The model's 76.5 ps is
the same sum with both paths underated: 225.8 / 1.05 - 210.3 / 0.95 + 82.8 = 76.4 ps. The hold check is alike:
the block needs 386.8 ps of capture clock (late) less 145.1 ps of data (early) plus 3.7 ps, 245.4 ps without
uncertainty, and the model's 219.3 ps is 386.8 / 1.05 - 145.1 / 0.95 + 3.7 = 219.4 ps. ``write_timing_model``
leaves the derates out of every arc. The top cannot restore them, since a Liberty check takes no cell-delay
derate and its data and clock parts would need opposite ones. Both views count the 35 and 8 ps of uncertainty
once, at the same place, so uncertainty is not a cause.

3.2 One clock-to-output table for early and late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's latest path to ``post_ready`` starts at ``u_allocator.state[7]`` (628.5 ps, falling) and its earliest
at ``u_core_reset_sync.data_out`` (483.6 ps, rising), 145 ps apart::

   313.9 ^ u_core_reset_sync.data_out$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
    62.4  376.3 v u_core_reset_sync.data_out$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
   ...
    30.3  483.6 ^ post_ready (out)

The model has one table for each output edge, the latest path's, and the top derates it by 0.95 for early::

    20.0   66.6  570.7  570.7 ^ model/post_ready (orc_cache)

The early clock-to-output is therefore the late one less about 10%, 87.1 ps later than the block's here.

3.3 Output pins carry the block's own load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's ``post_ready`` pin has a capacitance of 9.98 fF, which OpenSTA adds to the 10 fF on the port, so it
looks the table up at 20.0 fF (the Cap column above). The table is indexed by the load outside the block and
already holds the block's own wire: at 10 fF its falling value, 598.6 ps, derated by 1.05, is the block's 628.5
ps, while at 20.0 fF it gives 640.1 ps. The late pessimism of 6 to 17 ps, and part of the early optimism, come
from this second count.

3.4 The load sweep loses the output wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run load-trial the block's late falling ``post_ready`` took 612.6, 631.9 and 706.3 ps at 2.88, 11.52 and 46.08
fF when the load was set before the SPEF was read. Set after the SPEF, 46.08 fF gave 637.4 ps: the output
buffer then drove 46.1 fF lumped, and the 32.7 ps of wire from buffer to pin were gone. The release 1.0 table
gives 635.7 ps at 46.08 fF, 667.5 ps once derated, 39 ps short of the block; ``write_timing_model``'s own sweep
was not traced further. The release 1.0 check, at 10 fF only, could not see it; at 40 fF the late
clock-to-output reads up to 21.7 ps optimistic at SS and 34.7 ps at FF (section 5).

3.5 The reset bound loses the clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset pins are bounded by ``set_max_delay 1176 -ignore_clock_latency``. The block's path from ``rst_n``
ends at the first stage of its ``apb_clk`` synchronizer::

    27.9   65.1 ^ u_core_reset_apb_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1176.0 1176.0   max_delay
   -40.5 1135.5   library setup time

so ``rst_n`` may arrive 1,070.4 ps after the edge. The model's setup arc to ``apb_clk`` is 0.6 ps: the data path
less the capture clock's latency plus the setup, all underated. The bound ignores the latency, so the model's
check lets ``rst_n`` arrive at 1,175.4 ps; to the ``clk`` synchronizer, whose latency is larger, at 1,412.6 ps
against the block's 1,079.3 ps.

4 Fix
-----

The view scripts now write each corner's model from the block's own timing (``flow/timing_model.tcl``, one
OpenSTA session a corner on the view files). ``write_timing_model`` still gives the pins and arcs; every value is
then replaced by a time measured at the pin in the block, under the views' functional constraints with their
derates, with the inputs arriving at the clock's edge at the pin and the clock uncertainty set to zero, since
the top adds its own to the model's checks:

- setup and hold of each input edge from the slack at the pin, or path by path for the resets, whose arc is
  the arrival plus the capturing register's setup, so that the bound which ignores latency reads the block's;
- early and late clock-to-output and the transition at the pin of each output edge at twelve loads from 2.88 to
  184.32 fF, each load set before the SPEF is read again;
- the clock-tree path of each clock, least early and greatest late arrival at its register clock pins.

Each corner gets a min library (early clock-to-output) and a max library (late); both hold the same checks.
The derates are in every value, so the top reads the block with no derate, and output pins carry no
capacitance. The model's area is the block's outline, 46,376 um2, in place of the cells' sum. The two-library
form follows from cause 3.2, which no single table can serve: ``post_ready`` needs 483.6 ps early and 628.5 ps
late. Folding the derates follows from cause 3.1, which the top cannot undo on a check. A margin derived per arc
from the measured difference would have needed the measurement anyway, and measured values leave no margin to
keep up to date.

The first try took write_timing_model's seven load points. At 40 fF, between 23.04 and 46.08 fF, interpolation
then read up to 1.9 ps early and 2.1 ps late against the block; twelve points over the same span took that to
1.2 and 1.4 ps. The seven-point version was not committed; commit ``45586f7`` has the twelve points and is the
version of run handoff-1.

Run trial-drive then asked what a zero transition at the pins leaves out. With the SDC's driving cell on every
input and clock pin in both views, handoff-1's frozen models read up to 8.5 ps optimistic on late
clock-to-output, 6.4 ps on setup, 4.6 ps on hold and 3.7 ps on the reset bound at SS: a slower edge at a pin
delays the block's input buffers and first clock buffers, which a model measured at a zero transition does not
follow. Commit ``4034d8b`` therefore measures every arc at transitions of 0, 20, 60 and 180 ps: setup and hold
over the data pin's and the clock pin's transition, clock-to-output and output transition over the clock pin's
transition and the load. The check now takes every time twice, with a zero transition at the pins (drive none)
and with the SDC's driving cell on each (drive cell).

With the driving cell, a part stays that no arc can hold. The driver's delay into the model's clock pin is that
into a lumped 14.9 fF, while in the block it drives the RC wire from the pin to the first clock buffers. At SS
the block's early clock path reaches ``delaybuf_33_clk/A``, next to the pin, 16.7 ps after the edge at the
driver's input, and the model's clock pin 21.0 ps after it; its late clock path reaches ``clkbuf_0_clk/A`` at
27.5 ps, against the model's 21.0 ps plus the 9.7 ps of wire that its arcs hold. The model's clock therefore
arrives 3 to 4 ps late under this driver, which is optimistic for setup at the inputs and for early
clock-to-output. How it changes with other drivers was not measured; timing of the boundary flat, with the
netlist and SPEF, has none of it. The check reports drive cell beside drive none and holds only drive none, the
integration notes' reading, to the limits.

5 Results
---------

``make model-accuracy`` now fails when any compared time at any corner is optimistic by more than 2 ps or
pessimistic by more than 30 ps with drive none, and prints the corner, port, clock, check, edge and figure of
each. Run check-1.0 failed on the release 1.0 views, with 8,830 of 12,372 drive-none times out of limits in the
frozen block and 8,828 in the ECO block. Among its lines::

   model accuracy: FAIL SS post_valid clk Input setup fall, drive none: optimistic by 21.8 ps (block 133.3, model 111.5)
   model accuracy: FAIL SS post_valid clk Input hold fall, drive none: optimistic by 26.1 ps (block 253.4, model 227.3)
   model accuracy: FAIL SS post_ready clk Clock-to-output, early rise at 10 fF, drive none: optimistic by 87.1 ps (block 483.6, model 570.7)
   model accuracy: FAIL SS post_ready clk Clock-to-output, late fall at 40 fF, drive none: optimistic by 21.7 ps (block 693.2, model 671.5)
   model accuracy: FAIL SS rst_n apb_clk Reset bound rise, drive none: optimistic by 105.0 ps (block 1070.4, model 1175.4)
   Error: model_accuracy.tcl, 393 model accuracy: 8830 checks out of limits; see .../frozen/model_accuracy.txt

Model minus block with drive none, least to greatest, in ps (``model_accuracy.txt`` of each run):

======  ========  ======================  =================  =================  =================
Views   Database  Check                   SS                 TT                 FF
======  ========  ======================  =================  =================  =================
1.0     frozen    Input setup             -34.9 to -4.0      -25.3 to -3.0      -20.0 to -2.4
1.0     frozen    Input hold              -35.8 to -4.1      -26.0 to -3.0      -20.5 to -2.4
1.0     frozen    Reset bound             +104.1 to +342.9   +79.2 to +265.3    +65.0 to +221.4
1.0     frozen    Late, 10 fF             +11.6 to +17.5     +8.2 to +11.5      +6.1 to +8.0
1.0     frozen    Late, 40 fF             -21.7 to +15.8     -29.5 to +9.9      -34.7 to +6.6
1.0     frozen    Early, 10 fF            +21.9 to +94.9     +15.2 to +63.0     +11.3 to +46.8
1.0     frozen    Early, 40 fF            +16.8 to +65.1     +6.4 to +33.3      -1.7 to +23.0
1.0     ECO       Input setup             -34.6 to -4.1      -25.0 to -3.0      -19.7 to -2.4
1.0     ECO       Input hold              -35.4 to -4.1      -25.7 to -3.1      -20.2 to -2.5
1.0     ECO       Reset bound             +104.6 to +348.5   +79.6 to +269.8    +65.4 to +225.3
1.0     ECO       Late, 10 fF             +11.1 to +17.6     +7.9 to +11.6      +5.9 to +8.2
1.0     ECO       Late, 40 fF             -29.6 to +16.1     -37.9 to +10.1     -42.9 to +6.7
1.0     ECO       Early, 10 fF            +21.9 to +101.2    +15.2 to +66.5     +11.3 to +49.6
1.0     ECO       Early, 40 fF            -3.5 to +79.8      -17.7 to +41.5     -26.0 to +23.2
1.0.1   frozen    Input setup             -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
1.0.1   frozen    Input hold              -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
1.0.1   frozen    Reset bound             -0.0 to +0.0       +0.0 to +0.0       +0.0 to +0.0
1.0.1   frozen    Late, 10 fF             -0.1 to +0.1       -0.1 to +0.1       -0.1 to +0.0
1.0.1   frozen    Late, 40 fF             -0.8 to +1.4       -0.8 to +1.4       -0.8 to +1.4
1.0.1   frozen    Early, 10 fF            -0.1 to +0.1       -0.1 to +0.1       -0.1 to +0.0
1.0.1   frozen    Early, 40 fF            -0.7 to +1.2       -0.8 to +1.2       -0.7 to +1.2
1.0.1   ECO       Input setup             -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
1.0.1   ECO       Input hold              -0.0 to +0.0       -0.0 to +0.0       -0.0 to +0.0
1.0.1   ECO       Reset bound             +0.0 to +0.0       -0.0 to +0.0       +0.0 to +0.0
1.0.1   ECO       Late, 10 fF             -0.1 to +0.1       -0.1 to +0.1       -0.1 to +0.0
1.0.1   ECO       Late, 40 fF             -0.8 to +1.3       -0.9 to +1.3       -0.8 to +1.3
1.0.1   ECO       Early, 10 fF            -0.1 to +0.0       -0.1 to +0.0       -0.1 to +0.0
1.0.1   ECO       Early, 40 fF            -0.8 to +1.2       -0.8 to +1.2       -0.7 to +1.2
======  ========  ======================  =================  =================  =================

A negative setup, hold or late figure and a positive reset or early figure is optimistic. Run handoff-2 passed:
every drive-none time of both databases lies within 1.4 ps of the block, and within 0.1 ps at the constraints'
10 fF; what remains at 40 fF is interpolation between the load points. The 27 ports without a timed path were
the same in block and model at every corner.

With drive cell, reported and held to no limit, the worst optimism of run handoff-2 was the following, in ps:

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

6 Run times
-----------

Run handoff-2, ``make handoff -j6 THREADS=2``, took 27 min 26 s with nothing else on the machine, and built no
database (``6_final.odb`` md5 unchanged after it). Its steps took the times below; the Liberty step now times
every arc at four transitions and twelve loads.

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

Run handoff-1, with models at a zero transition and the check at one drive, took 19 min 8 s in the same way. Run
check-1.0 took 7 min 0 s for the frozen views, beside the same run on the ECO views.
