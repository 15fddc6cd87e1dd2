Kit update 1: updated views and the ECO checks
==============================================

1 Update
--------

The kit update was applied to the installed ASAP7 kit by ``eco/kit_update.py`` (the ``kit-update`` target) on
the working tree of commit ``03ec764``. It read 45 Liberty files (five groups, three flavors, three corners), and
classified every cell by the functions of its outputs. It ran in about 20 s and printed the summary below.

.. code-block:: text

   name check: the 39 cells banned by function and name are the ones that their names give
   family           L     R    SL  total
   XNOR             3     3     3      9
   XOR              3     3     3      9
   full adder       1     1     1      3
   half adder       1     1     1      3
   inverter         2     2     2      6
   majority         3     3     3      9
   all             13    13    13     39
   kit update: 39 banned cells, 18 Liberty files updated, written to build/kit_update

A second ``make -f eco/kit.mk kit-update`` did nothing, since the stamp's hash was unchanged. The first name
check of the script missed ``MAJIxp5`` because its pattern wanted a digit or ``x`` after ``MAJ``, so it reported
three cells as banned by function alone. The pattern was widened to ``MAJI`` before the run above. Note that the
kit's SIMPLE RVT FF file is a link to a later revision (``250407``), which is read through the link.

OpenROAD read the updated and removed Liberty of all three corners in one session (63 libraries). A banned cell
was found only in the ``_removed`` libraries, and the updated setRC.tcl was sourced without error. The 28
STA-1111 warnings of that session name RVT XOR and XNOR cells whose FF arcs differ from SS, and the installed SS
and FF files give the same 28.

2 Generated files against the installed kit
-------------------------------------------

``eco/check_kit.py`` passed on the generated files. Every updated Liberty file keeps its header and every other
cell byte for byte (SIMPLE: 45 cells kept and 11 removed, INVBUF: 35 and 2, in each flavor and corner). The
ratios that it read are below.

==================================  ======  =======  ==========
Values                              Count   Ratio    Resistance
==================================  ======  =======  ==========
Placement RC, M1 to M7              7       1.1200   1.0000
Placement RC, signal and clock      2       1.1200   1.0000
Placement RC, vias V1 to V8         8       none     1.0000
Rules, M1 to M7 to M7 and below     1,805   1.1200   unchanged
Rules, M1 to M7 to M8 and above     1,245   1.1200   unchanged
Rules, M8 and M9                    716     1.0000   unchanged
==================================  ======  =======  ==========

The check was seen to fail on two bad inputs, each a fresh ``--out`` folder with files altered. Both exited 1.

=============================  ===============================================================================
Bad input                      Lines printed
=============================  ===============================================================================
One banned cell kept           ``banned cells left in: XOR2x2_ASAP7_75t_L`` and
                               ``extra ['XOR2x2_ASAP7_75t_L']``, after ``XOR2x2_ASAP7_75t_L`` was put back
                               into the updated SIMPLE LVT SS file
Two values scaled by 1.10      ``placement RC layer M3 capacitance: ratio 1.100000, expected 1.12`` and
                               ``line 3160: ratio 1.100000``, a fringe value of the table ``Metal 7 UNDER 8``
=============================  ===============================================================================

3 Extraction on the frozen database
-----------------------------------

The routed database of run signoff-1 was extracted twice with OpenRCX, with the installed and the updated rules,
to confirm which columns are capacitance. No net's resistance changed, and the total capacitance of the 35,480
nets rose from 64.573 pF to 72.323 pF, a ratio of 1.12002. Of these nets, 35,468 rose by 1.12 within 0.1%. The
other 12 rose by up to 1.257, because the extraction gave 11 more coupling capacitors (430,548 against 430,537)
as couplings crossed the extractor's 0.1 fF threshold for keeping them.

4 ECO database check
--------------------

``eco/check_eco.tcl`` was run on the final database of run signoff-1 against itself, and on copies with one
change each. The results are below.

===========================================  ====  ========================================================
ECO database                                 Exit  Result
===========================================  ====  ========================================================
Signoff-1 itself                             1     ``FAIL 1757 banned instances`` (766 ``XNOR2x2``, 498
                                                   ``XOR2x2``, 492 ``MAJx2``, 1 ``XNOR2x1``), 24 macros and
                                                   47,345 VDD and 47,629 VSS shapes unchanged
Banned instances deleted                     0     ``CHECK ECO PASS``
Macro ``u_count_ram[0]`` moved by 0.54 um    1     ``FAIL macro ... was fakeregfile_128x64 at 154224 117600
                                                   MY, is ... at 154764 117600 MY``
One VIA45 of VDD deleted                     1     ``FAIL VDD special wiring: 1 of 47345 shapes differ``
ECO database missing                         1     ``FAIL ECO_DB: no file ...``, ``CHECK ECO FAIL: cannot run``
===========================================  ====  ========================================================

The copy with the banned instances deleted only shows that the check can pass. It is no ECO.

5 Sign-off configuration
------------------------

``signoff validate signoff/orc_cache_eco.toml`` read the configuration as valid. It was not run, since no ECO
database exists yet. ``check-eco`` has so far run only on signoff-1 and on the copies above. Which check of the
sign-off command would report a banned instance at SS or FF, where its Liberty is absent, was not tried.
