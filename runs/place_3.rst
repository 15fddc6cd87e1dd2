Placement runs 3 and 4: select moved into t+4, repair margin
=============================================================

1 Run
-----

Run place-2 met setup at placement, but the landing-select stage t+5 had 65 ps. Its worst path ran from the
per-slot range flags through the lowest-slot select, an offset mux and the selected slot's 24-bit offset
subtract, and then east across the landing pairs.

::

  t+5 R6 landing select        64.7 ps  u_lookup.r5_in_range[2]$_DFF_P_/QN -> u_address.r6_byte_offset[22]$_DFF_P_/D

2 Diagnosis and first fix
-------------------------

The RTL did the slot select and the offset subtract in t+5, not in t+4 as the specification's stage table puts
them, so t+5 held both the arithmetic and the wire east. Run place-3 moved the lowest-match select, the slot
number and the offset into t+4, with each slot's offset formed beside its range test and chosen by the one-hot
select. A Yosys SAT proof showed the new range test equal to the old one and to ``offset < span`` modulo 2^24.

Run place-3 then moved the problem into t+4, which fell to 13.5 ps. Equivalent versions of the logic landed
between 12 and 42 ps from run to run.

::

  t+4 R5 range compare         13.5 ps  u_lookup.r4_psn[0]$_DFF_P_/QN -> u_lookup.match_offset[1]$_DFF_P_/D

Three causes were found in the reports. ABC takes the macro read data as arriving at time 0, so it maps the t+4
carry trees and the offset mux for area while it works on the count loop. The R5 flops are placed in the landing
channels 50 to 90 um east of the comparators, because only about 6 um separates the range and landing pairs.
And the placement repair stopped at zero slack (``setup_margin 0``), so no path with positive slack was improved.

3 Second fix
------------

Placement repair now works to a margin of 120 ps (``flow/orc_cache/place.tcl``), which is the 10% of the period
that the range compare, the 64-bit add and the count loop must keep for the kit update.

4 Result
--------

The table below gives the worst slack of the stages at placement, in ps.

=============================  ==========  ==========  ==========
Stage                          place-2     place-3     place-4
=============================  ==========  ==========  ==========
t+4 range compare              239.5       13.5        119.1
t+5 landing select             64.7        339.2       339.2
t+6 64-bit add                 210.6       217.6       217.6
t+6 count loop                 145.6       212.6       212.6
Design worst slack             35.1        13.5        119.1
SLVT share                     0.0%        0.0%        0.9%
Placed cells                   22,931      22,616      22,619
=============================  ==========  ==========  ==========

Run place-4 is the placement of commit c5678a9 made from a clean clone with ``make place`` at 4 threads, after
``make ci`` passed there. Its hold figure is -12.9 ps with ideal clocks, and its synthesis gave 21,760 cells.

The per-slot offset subtractors add XOR, XNOR and majority cells (1,691 in the synthesized netlist against 1,479
before), which the kit update bans. Hold at the line-bank inputs (about -13 ps with ideal clocks) is left to the
clock tree.
