Placement runs 1 and 2: adder mapping in the byte-count loop
============================================================

1 Run
-----

Run place-1 was the first placement of the full-size RTL at ``SLOTS = 8``, with Yosys's stock ABC script after
an empty adder map (Kogge-Stone choices). Timing closed at placement with little to spare, but the stage table
of ``3_place_paths.txt`` showed the byte-count loop and the landing select close to zero.

::

  t+5 R6 landing select         3.6 ps  u_lookup.r5_in_range[1]$_DFF_P_/QN -> u_address.r6_byte_offset[25]$_DFF_P_/D
  t+6 R7 add, count loop       64.3 ps  u_address.r6_bytes[0]$_DFF_P_/QN -> u_count_ram[0].u_ram.u_macro/wdata_in[63]

2 Diagnosis
-----------

The count-plus-bytes adder of the loop came out of ABC as an 18-gate ripple chain of MAJ and AO cells. The stock
script maps for area and ignores the ``-D`` target, so results at 400, 600, 700 and 1,176 ps were the same
netlist. The loop has to keep 118 ps at sign-off for the kit update, and 64 ps at placement leaves nothing for
the clock tree and routing.

3 Fix
-----

``flow/abc.script`` maps for delay with two rounds of SOP balancing (``&syn2``, ``&if -g``, ``&synch2``) before
the final mapping, then buffers and sizes. Cell area rose 4%. The RTL of place-2 also carries the line manager's
pre-read of valid bits and live masks, which accounts for part of the cell difference.

4 Result
--------

The table below compares the two runs at placement.

=================================  ==========  ==========
Item                               place-1     place-2
=================================  ==========  ==========
Setup WNS                          +3.6 ps     +35.1 ps
Count loop (t+6)                   64.3 ps     145.6 ps
Range compare (t+4)                244.1 ps    239.5 ps
Landing select (t+5)               3.6 ps      64.7 ps
Hold WNS, ideal clocks             -14.2 ps    -13.1 ps
Placed cells                       21,435      22,931
=================================  ==========  ==========

The landing select at 65 ps still lacks the margin that routing and the kit update need. Its path is the
lowest-slot select and the selected slot's offset subtract, which the RTL does in t+5 rather than in t+4 as the
specification's stage table puts it. That RTL change is the next run. The count loop still uses MAJ and XOR
cells, which the kit update bans. Hold at the macro inputs is left to the clock tree.
