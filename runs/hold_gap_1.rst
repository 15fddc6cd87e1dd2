Hold gap 1: estimated against extracted wires
=============================================

1 Method
--------

Hold misses of up to 11.8 ps at FF came out of run signoff-1 on extracted wires, although global route had left
every endpoint at +7.6 ps or better on its own estimate. To find where the estimate errs, hold slack at FF was
read for all 19,141 endpoints twice on that run's databases, in sessions with the fast corner alone and the
functional constraints with ``scan_en`` free: once on ``5_1_global_route.odb`` after a new global route and
``estimate_parasitics -global_routing``, and once on ``5_2_route.odb`` with the extraction of the route repair
stage (``5_3_repair_before.spef``). The gap is the estimated slack less the extracted slack.

2 Result
--------

The table below gives the gap by the kind of endpoint.

==================  ========  ========  ========  ============  ========
Endpoint            Count     Mean      Median    95th pct.     Max
==================  ========  ========  ========  ============  ========
Register D          5,296     0.5       0.9       7.4           42.7
Register SI         5,300     0.3       0.5       6.7           27.9
Clock gate ENA      135       2.3       2.8       10.7          23.8
Output ports        301       4.2       4.6       12.5          26.6
Macro inputs        2,782     8.4       6.5       29.2          50.0
==================  ========  ========  ========  ============  ========

All figures are in ps. Register endpoints fed from input ports count under their pin, since the report read
gives endpoints only. The worst extracted endpoints were paths from input ports (``scan_in[1]`` to an SI pin at
-25.7 ps, estimated -0.1 ps; two more at -15.6 and -15.4 ps with gaps of 12 and 10 ps) and the count banks'
write addresses (-11.8 ps extracted, +15.6 ps estimated). SE pins, whose hold is not a functional path, show
gaps of up to 63 ps on the long ``scan_en`` nets.

3 Decision
----------

A hold margin of 22 ps everywhere, the worst gap measured at global route in run signoff-1, was tried at global
route on the new grid (trial run from the working tree): its repair found 4,453 endpoints below the margin,
nearly all SI pins, and had not finished its first pass after 30 minutes, so it was stopped. The margin stays at
10 ps, which covers the 95th percentile at register inputs. The macro clock pins get 20 ps more hold
uncertainty and the registers behind input ports 10 ps more, for the repairs of the clock tree and global route
stages only (``flow/cts.tcl``, ``4_2_hold_guard.txt``). What is left after extraction goes to the route repair
stage.
