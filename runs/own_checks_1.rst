Own checks 1: each seen to fail on a bad input
==============================================

1 Checks
--------

The project's own checks cover what the sign-off command does not measure. Each was run once on a bad input
and failed, as listed below. The runs used the clean clone of commit ``23d70bd`` (``make signoff``) and its
build folder.

=================  ======================================  ===================================================
Check              Bad input                               Result
=================  ======================================  ===================================================
``xcheck``         ``XCHECK_ARGS=+skip_reset``, both       exit 2, unknown ``post_ready`` and ``apb_pready``
                   resets left out                         from the first sampled cycle
``latency``        ``LATENCY_CYCLES=8``                    exit 2, ``BENCH FAIL cycle 693: descriptor 9 cycles
                                                           after its header, expected 8 (20 errors)``
``slvt_share``     ``SLVT_LIMIT=0`` on the placed          exit 1, ``SLVT share 0.0% is over 0%`` (2 SLVT
                   database                                cells of 23,372)
``floorplan``      ``CHECK_CHAINS=1`` on the placed        exit 1, ``FAIL 0 of 9 chains hold 0 scan flops``
                   database, before stitching
``scan_shift``     Chain 3 given one flop more than the    exit 1, ``chain 3: bit 1 left as 1, expected 0``
                   stitching reported
=================  ======================================  ===================================================

On the final database and netlist of run signoff-1 every check passed: the floorplan check (9 of 9 chains hold
5,300 scan flops, 51.9% at floorplan, pins, macros and halos as planned), the SLVT share (7 of 32,930 cells), and
the scan shift simulation, which flushed 201 or more random bits through each of the nine chains (649 or 650 flops
on ``clk``, 104 on ``apb_clk``) with none wrong. On good inputs ``xcheck`` read 596 samples with no unknown control output, and ``latency`` measured 2,125 and 688
descriptors at exactly 9 cycles in the runs ``workload`` and ``random``. The alignment probe of the bench
(``make bench-cover``) fails as it should when the offset sweep leaves out the aligning offsets.

2 Scope
-------

``xcheck`` runs the RTL in Icarus Verilog from an all-unknown start, so it shows that reset reaches every
control output. It does not run the netlist. ``latency`` reads the bench's own measurement at the ports, and
fails when a run prints no measurement. ``slvt_share`` counts cells of a database or netlist, taps, fill and decap
left out. ``floorplan`` is the placed-design check of CI (``scripts/check_floorplan.tcl``) with the chains
required.
