Run signoff-12: every level signed off again with scan_en timed in shift mode
==============================================================================

1 Change
--------

Up to commit ``920849f`` both constraint files held ``scan_en`` by case analysis, at 0 in functional mode and at
1 in shift mode. OpenSTA times no path from a port that case analysis holds, so the net from ``scan_en`` through
its root, spine, trunk, region and leaf buffers to the SE pin of every scan flop and clock gate was timed in no
mode, although the integration notes gave it a budget. From commit ``457bf08`` ``constraints/shift.sdc`` holds it
no longer: shift mode times it as data, 2,000 ps at most and 0 at least after the mean clock arrival, against
``clk`` and against ``apb_clk``. Functional mode still holds it at 0, which is what the mode is. Since no stage of
the flow reads ``shift.sdc`` (they read ``func.sdc`` alone, and free ``scan_en`` there for hold repair), the
stages' inputs no longer name it, so the change rebuilds no database.

With ``scan_en`` free, shift mode also times every flop's functional input at 10 ns, and a path from each
clock's delay on ``scan_en`` into the other domain's SE pins. The clocks are asynchronous in shift mode as in
functional mode, so that leg is a crossing, and ``shift.sdc`` bounds every crossing to one core period
(``set_max_delay -ignore_clock_latency``, 1.176 ns, the longest that the limits allow). An input delay of 2,000
ps, the least that the limits allow a shift-mode input at 10 ns, cannot meet that bound, on any layout.

Two other forms were tried on the derivative's scan-stage database with ``signoff run --early`` and rejected:

- ``set_max_delay 10000`` on the leg: ``fail limits/shift: set_max_delay: 10 (at most 1.176)``.
- ``set_false_path -setup`` on the leg: ``fail crossings/shift: clk to apb_clk: no bound on the paths to
  u_apb_regs.error$_SDFF_PN0_/SE, ... and 106 more; apb_clk to clk: no bound on the paths to spare_10_flop/SE,
  ... and 4687 more``, and ``2 of 15 exceptions match no path in any mode``.

A single shift clock on both pins, which would make the leg an ordinary path, was timed on the derivative's tree
database with placement wires: it puts the functional crossings' hold into shift mode, and the first APB-to-core
paths missed hold by up to 200.4 ps at FF (``u_apb_regs.u_request_sync.first_stage``, ``counter_clear``,
``release_qpn``). It was not taken further.

The legs therefore miss setup at every level, ``signoff/pending`` lists them (``slack:setup/shift/*``), and the
own check ``scan_enable`` fails on any other setup miss of shift mode, so that the row covers nothing else. No
ECO can mend these misses, since the arrival starts at the 2,000 ps budget; none was made.

2 The check before and after the change
---------------------------------------

The own check ``scan_enable`` (``scripts/scan_enable_timing.py``) reads a level's final database, one OpenROAD
session a corner with the wires extracted afresh and read back as SPEF, and the shift constraints, and reports the
worst path from ``scan_en`` in each path group. On the derivative's final database of this run, with the shift
constraints of commit ``920849f``, it fails::

  scan_en timing of build/orc_cache_s6/6_final.odb in shift mode (shift.sdc of 920849f), corners SS TT FF
  scan_en timing: FAIL: SS setup: no path from scan_en
  scan_en timing: FAIL: SS hold: no path from scan_en
  scan_en timing: FAIL: TT setup: no path from scan_en
  scan_en timing: FAIL: TT hold: no path from scan_en
  scan_en timing: FAIL: FF setup: no path from scan_en
  scan_en timing: FAIL: FF hold: no path from scan_en

and each corner's report reads ``No paths found.``. With the constraints of commit ``523dfad`` it passes::

  SS setup apb_clk    worst slack  +7530.2 ps at u_apb_regs.scratch_lane[0].u_gate.u_gate/SE (ICGx1_ASAP7_75t_R), scan_en on apb_clk
  SS setup clk        worst slack  +7361.3 ps at u_lookup.u_r4_gate.u_gate/SE (ICGx1_ASAP7_75t_R), scan_en on clk
  SS setup path delay worst slack  -1546.3 ps at u_apb_regs.request_index[0]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_R), scan_en on clk
  SS setup endpoints that miss in the mode: 4842 legs of scan_en into the other domain, 0 other
  SS hold  apb_clk    worst slack   +191.1 ps at u_apb_regs.scratch_lane[0].lane_value[6]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L), scan_en on apb_clk
  SS hold  clk        worst slack    +93.9 ps at spare_7_flop/SE (SDFHx2_ASAP7_75t_R), scan_en on clk
  TT setup apb_clk    worst slack  +7638.9 ps at u_apb_regs.scratch_lane[0].u_gate.u_gate/SE (ICGx1_ASAP7_75t_R), scan_en on apb_clk
  TT setup clk        worst slack  +7516.3 ps at u_lookup.u_r4_gate.u_gate/SE (ICGx1_ASAP7_75t_R), scan_en on clk
  TT setup path delay worst slack  -1372.8 ps at u_apb_regs.request_index[0]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_R), scan_en on clk
  TT setup endpoints that miss in the mode: 4842 legs of scan_en into the other domain, 0 other
  TT hold  apb_clk    worst slack   +152.7 ps at u_apb_regs.request_data[14]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L), scan_en on apb_clk
  TT hold  clk        worst slack    +73.7 ps at u_address.forward_count[5]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L), scan_en on clk
  FF setup apb_clk    worst slack  +7696.8 ps at u_apb_regs.scratch_lane[0].u_gate.u_gate/SE (ICGx1_ASAP7_75t_R), scan_en on apb_clk
  FF setup clk        worst slack  +7598.2 ps at u_lookup.u_r4_gate.u_gate/SE (ICGx1_ASAP7_75t_R), scan_en on clk
  FF setup path delay worst slack  -1276.0 ps at u_apb_regs.read_data[24]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L), scan_en on clk
  FF setup endpoints that miss in the mode: 4842 legs of scan_en into the other domain, 0 other
  FF hold  apb_clk    worst slack   +128.3 ps at u_apb_regs.request_data[23]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L), scan_en on apb_clk
  FF hold  clk        worst slack    +61.5 ps at spare_7_flop/SE (SDFHx2_ASAP7_75t_R), scan_en on clk
  scan_en timing: PASS (paths from scan_en to the SE pins of both domains at every corner, setup and hold; no setup miss but the legs into the other domain)

The groups ``clk`` and ``apb_clk`` are each domain's SE pins against that domain's own delay on ``scan_en``; the
group ``path delay`` is the leg into the other domain. The three worst legs are sign-off's figures to the tenth
(section 4). A first form of the check timed the session's own extraction without reading it back as SPEF; the
timer had not taken those wires (the spine buffer read 22.9 ps against sign-off's 96.8 ps), and the check's
figures stood up to 240 ps from sign-off's. It reads the SPEF back from commit ``523dfad`` on.

3 First pass: a clean clone at four threads
-------------------------------------------

A clean clone of commit ``01b70ff`` with an empty build folder went through ``make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_JOBS=4`` from 23:22:20 UTC on 2026-12-23, with the 1 GHz grade beside the derivative. The
derivative's five databases and release 1.3's four came out byte for byte those of run signoff-11 (the table in
section 5), and the grade's sign-off figures those of run s6g-3 (setup +16.0 ps at SS, hold +5.3 ps at FF). Sign-off
of the derivative, the grade, the frozen block and the kit update failed only on ``setup/shift`` at SS, TT and FF::

  fail setup/shift/SS: -1.5463 ns (at least 0), scan_en to u_apb_regs.request_index[0]$_DFFE_PP_/SE; 4842 of 16521 endpoints miss, by 6319 ns in all
  fail setup/shift/SS: -1.7108 ns (at least 0), scan_en to u_apb_regs.scratch_lane[2].u_gate.u_gate/SE; 4843 of 16524 endpoints miss, by 7134 ns in all

(the derivative and the grade). The frozen block's tree database came out other than release 1.0's
(``4_2_cts.odb`` ``fbe12c5e9f`` against ``92f870d68b``; synthesis the same, ``04b68d5d99``): every release run of
the frozen block, the kit update and release 1.1 had placed at six threads, and its placement depends on the
count, while the derivative's does not. The pass was stopped in release 1.1's patch stage, before release 1.3's
sign-off. From commit ``46050d3`` ``make signoff`` pins each chain's thread counts, whatever the command gives: 6
and 10 for the frozen block, the kit update and release 1.1, and 4 and 8 for the derivative, its ECO and the grade.

4 Second pass: make signoff at commit 523dfad
---------------------------------------------

On the same build folder, after ``git pull`` to commit ``523dfad`` in the clone, ``make signoff SIGNOFF_JOBS=4``
ran from 01:28:28 to 04:20:56 UTC on 2026-12-24 (2 hours 52 minutes) with nothing done by hand, and make ended with no error. The derivative's levels
and the grade were fresh at four threads, so only their own checks and sign-off ran. The frozen block's chain
rebuilt from synthesis at six threads (ten for routing). Every own check of every level passed, ``scan_enable``
among them (38 own checks), and sign-off gave, in the order the runs ended::

  SIGNOFF OPEN orc_cache_s6 (not signed off): 27 passed; open: slack
  SIGNOFF OPEN orc_cache_s6_1ghz (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack
  SIGNOFF OPEN orc_cache_s6_eco (not signed off): 28 passed; open: slack
  SIGNOFF OPEN orc_cache (not signed off): 27 passed; open: slack
  SIGNOFF OPEN orc_cache_eco (not signed off): 28 passed; open: slack
  SIGNOFF OPEN orc_cache_eco2 (not signed off): 28 passed; open: slack

The open ``slack`` items are ``setup/shift/SS``, ``TT`` and ``FF`` at every level, each on the legs of
``scan_en`` into the other domain alone:

======================  ===========================  ===========  ===========  ===========
Level                   Endpoints that miss          SS (ns)      TT (ns)      FF (ns)
======================  ===========================  ===========  ===========  ===========
``orc_cache``           5,435 of 18,952              -1.5858      -1.4025      -1.3017
``orc_cache_eco``       5,435 of 18,952              -1.6056      -1.4235      -1.3187
``orc_cache_eco2``      5,443 of 18,976              -1.6112      -1.4311      -1.3261
``orc_cache_s6``        4,842 of 16,521              -1.5463      -1.3728      -1.2760
``orc_cache_s6_eco``    4,842 of 16,522              -1.5459      -1.3727      -1.2760
``orc_cache_s6_1ghz``   4,843 of 16,524              -1.7108      -1.5321      -1.4343
======================  ===========================  ===========  ===========  ===========

Every other timing item passes at every level, hold in shift mode among them, with the figures of run signoff-11
(functional mode unchanged). The grade's other open items are the locked bench's, as in run s6g-3.
``record`` was not applicable, since each run wrote its figures to the clone's ``runs/signoff.csv``. Against the
file of run signoff-11 only four figures changed at each level: ``setup_slack_ns`` (now the worst shift-mode
leg), ``exceptions`` (one fewer, the case analysis), ``timed_endpoints`` and ``excepted_endpoints`` (the paths
from ``scan_en``). The file is committed with them.

``make release`` was not run: the release bar refuses any open item, and every level has one. ``make handoff``
was not run on this build either; the views' scripts are unchanged since run signoff-11, and the views hold
functional mode alone.

5 Databases
-----------

Every database of the five released levels came out byte for byte that of run signoff-11 (first ten digits of
the MD5 sum); the frozen block's chain in the second pass, the others in the first.

==============================================  ==========  ====================
File                                            MD5         Pass
==============================================  ==========  ====================
``build/orc_cache/1_synth.v``                   04b68d5d99  second
``build/orc_cache/4_2_cts.odb``                 92f870d68b  second
``build/orc_cache/5_1_global_route.odb``        bf08f05790  second
``build/orc_cache/5_2_route.odb``               e843408bb5  second
``build/orc_cache/6_final.odb``                 f1fd7e3fbd  second
``build/orc_cache_eco/2_repair.odb``            220df5d2f8  second
``build/orc_cache_eco/3_route.odb``             2e0f8b4553  second
``build/orc_cache_eco/6_final.odb``             57d9bd4af1  second
``build/orc_cache_eco2/synth/1_synth.v``        3b95ae6957  second
``build/orc_cache_eco2/2_repair.odb``           08f9b377d4  second
``build/orc_cache_eco2/3_route.odb``            55874caadd  second
``build/orc_cache_eco2/3_hold.odb``             e4134c3cd7  second
``build/orc_cache_eco2/6_final.odb``            7d479c7994  second
``build/orc_cache_s6/1_synth.v``                ec896de8fb  first
``build/orc_cache_s6/4_2_cts.odb``              4adf24413d  first
``build/orc_cache_s6/5_1_global_route.odb``     780c366a9c  first
``build/orc_cache_s6/5_2_route.odb``            0ffa5f10c0  first
``build/orc_cache_s6/6_final.odb``              dd34e50e46  first
``build/orc_cache_s6_eco/1_connect.odb``        a2df11e3f7  first
``build/orc_cache_s6_eco/2_guides.odb``         f0db2ad3b6  first
``build/orc_cache_s6_eco/2_route.odb``          4c74c69322  first
``build/orc_cache_s6_eco/6_final.odb``          4c74c69322  first
==============================================  ==========  ====================

The grade's databases are not compared: no earlier run recorded their sums. Its sign-off figures in functional
mode are those of run s6g-3 (setup +16.0 ps at SS, hold +5.3 ps at FF).
