Detailed route runs 1 to 3: trunk rule and router time
=======================================================

1 Runs
------

Detailed routing runs ``flow/route.tcl``: fill and decap cells of each cell's own Vt, then OpenROAD's detailed
router on M2 to M7 with up to 64 iterations at 8 threads (6 in run route-1). Run route-1 followed run cts-1, run
route-2 followed run cts-2 with the trunk rule changed, and run route-3 is the routing of the clean-clone run of
commit ``23d70bd`` (``make signoff``), after run cts-3's RTL.

2 Run route-1: RECTONLY markers from the wide trunk rule
--------------------------------------------------------

The first iteration left 17,369 violations after 25.5 minutes. The router's table showed 4,408 of them as
``Rect Only`` on M4 to M7, the layers of the clock trunk rule, which then had twice the default width:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Rect Only            0      0      0      0      0      0   2042      0   2227      0    134      0      5
  eolKeepOut           0      0   1788      0    379      0    613      0    140      0     71      0      0

The technology LEF sets ``RECTONLY`` on M4 and above, so a wide wire that meets a via or pin of the default
size makes a shape that is not a rectangle. The run was stopped, and the trunk rule now keeps the default width
with double spacing (``flow/cts.tcl``).

3 Run route-2
-------------

With the spacing-only rule the first iteration left 10,016 violations after 23.6 minutes, with no ``Rect Only``
marker. The run was stopped when the RTL changed for run cts-3.

4 Run route-3 and router time
-----------------------------

Each iteration of the detailed router takes 20 to 28 minutes on this block at 8 threads, with about three hours
of processor time, which is several times the time that blocks of this size take elsewhere on this machine. The
first iteration left 11,165 violations, most of them end-of-line keep-outs and rechecks on M2 and M3:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing      152    165      0    468      0    464      0    211      0    136      0      7
  Recheck              4   2100      0   1350      0    442      0    195      0     69      0      3
  eolKeepOut           0   1989      0    292      0    475      0     66      0     57      0      9

A trial of run cts-3's routing without fill cells before the router showed the same counts at the same point
of the first iteration, so fill is not the cause. The likely cause, not yet tested, is the supply grid: M5
straps every 5.4 um and M6 straps every 2.7 um, each reached from the M2 rails by a V2 to V4 stack at every
crossing, leave the router many fixed shapes on M3 and M4 in every tile. A grid with wider M6 pitch keeps the
IR drop target only if the sign-off IR check leaves room, so the next step is that check on this run.

The trial routing of run cts-3 left 10,499, 1,262 and 878 violations after its first three iterations and was
stopped, so that run signoff-1 had the cores. Run signoff-1 routed clean, as below.

==========  ===========  ==========
Iteration   Violations   About, min
==========  ===========  ==========
0           11,165       25
1           1,280        27
2           911          21
3 to 5      to 3         13
6           0            10
==========  ===========  ==========

On extracted wires the routed block met setup with 27.3 ps at SS and missed hold by 10.7 ps at SS and 11.8 ps at
FF (TNS -111.3 ps at FF). The route repair stage (``flow/route_repair.tcl``) changed 208 cells and routed 353
nets again.

::

  slow  setup  WNS     27.3 ps  TNS        0.0 ps  endpoints  13920
  slow  hold   WNS    -10.7 ps  TNS      -15.6 ps  endpoints  19141
  fast  hold   WNS    -11.8 ps  TNS     -111.3 ps  endpoints  19141
  route repair: 208 cells new, resized or moved, 353 nets to route again
