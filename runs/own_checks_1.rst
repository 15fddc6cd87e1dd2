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
=================  ======================================  ===================================================

On good inputs ``xcheck`` read 596 samples with no unknown control output, and ``latency`` measured 2,125 and 688
descriptors at exactly 9 cycles in the runs ``workload`` and ``random``. The alignment probe of the bench
(``make bench-cover``) fails as it should when the offset sweep leaves out the aligning offsets.

2 Scope
-------

``xcheck`` runs the RTL in Icarus Verilog from an all-unknown start, so it shows that reset reaches every
control output. It does not run the netlist. ``latency`` reads the bench's own measurement at the ports, and
fails when a run prints no measurement. ``slvt_share`` counts cells of a database or netlist, taps, fill and decap
left out. ``floorplan`` is the placed-design check of CI (``scripts/check_floorplan.tcl``) with the chains
required.
