# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. It gives each posted RDMA read one of eight slots in its queue pair's line, matches every 96-bit response
header by QPN and PSN range, and sends it on exactly 9 cycles later as a 128-bit descriptor with the landing
address of its payload, while the bytes landed are counted per read. The block is hardened flat on ASAP7 at
850 MHz with 24 SRAM macros. Its later releases are two ECOs on its routed database and a six-slot derivative,
`orc_cache_s6`, with a metal-only ECO of its own.

![orc_cache routed](doc/images/orc_cache_routed.png)

The frozen block as routed in run signoff-5 (302.40 x 153.36 um), which every later sign-off run rebuilt byte for
byte. Headers enter west and descriptors leave east. Macros are light blue, and signal wires are M2 blue, M3 red,
M4 green, M5 orange, M6 purple and M7 teal.

## Releases

| Release | Level | Commit | What it is |
|---|---|---|---|
| 1.0 | `orc_cache`, `orc_cache_eco` | `d68b224` | The frozen block and the ECO that takes the late kit update on its routed database. |
| 1.0.1 | `orc_cache`, `orc_cache_eco` | `4034d8b` | New view scripts with min and max Liberty models measured from the block, on the databases of 1.0 byte for byte. |
| 1.1 | `orc_cache_eco2` | `594c1dd` | Functional ECO on the kit update's database, after which a header gets `duplicate` only from a held read of its own queue pair. |
| 1.2 | `orc_cache_s6` | `041200e` | Six-slot derivative with 20 SRAM macros and 264 spare cells, laid out from its first synthesis on the kit update's views. |
| 1.3 | `orc_cache_s6_eco` | `2905c2b` | Metal-only ECO on the derivative that adds `STATUS` bit 2 (`fault`) from one spare cluster. Its release run, with all five levels from a clean clone, built commit `1722bdb` (run signoff-11). |
| 1.4 | `orc_cache_s6_1ghz` | `d194846` | 1 GHz speed grade of the derivative, laid out from synthesis at a 1.000 ns core clock; not signed off, since the locked bench faults at that period. |

This checkout describes release 1.3 and the 1 GHz grade of release 1.4, with `scan_en` timed in shift mode. The hand-off views are build products and none is committed, and `make
handoff` builds them from the signed-off databases. The history of every release, with the runs behind each
figure below, is given in the orc_cache release notes (`doc/release_notes.rst`).

## Status

A level is signed off only when the `signoff` command gives `SIGNOFF PASS` for it and every own check of the level
passes.

From commit `457bf08` shift mode times `scan_en` as data, where both constraint files had held it by case
analysis and no path from it was timed. At every level each domain's SE pins meet setup and hold against their
own clock, but the clocks are asynchronous in shift mode too, so each clock's delay on `scan_en` also reaches the
other domain's SE pins as a crossing, which the constraints bound to one core period. No budget of 2,000 ps meets
that bound, so these legs miss setup at every level, by up to 1.71 ns at SS, and `signoff/pending` lists them
([run signoff-12](runs/signoff_12.rst), section 1). No level is signed off under these constraints.
Run signoff-12, one `make signoff` at commit `523dfad` on a build whose derivative levels came from a clean
clone of `01b70ff`, signed every level off again, with every own check passing:

| Level | Verdict of run signoff-12 | Database |
|---|---|---|
| `orc_cache` (frozen block, release 1.0) | `SIGNOFF OPEN orc_cache: 27 passed; open: slack` | byte for byte release 1.0's (run signoff-11) |
| `orc_cache_eco` (kit update, release 1.0) | `SIGNOFF OPEN orc_cache_eco: 28 passed; open: slack` | byte for byte release 1.0's |
| `orc_cache_eco2` (release 1.1) | `SIGNOFF OPEN orc_cache_eco2: 28 passed; open: slack` | byte for byte release 1.1's |
| `orc_cache_s6` (release 1.2) | `SIGNOFF OPEN orc_cache_s6: 27 passed; open: slack` | byte for byte release 1.2's |
| `orc_cache_s6_eco` (release 1.3) | `SIGNOFF OPEN orc_cache_s6_eco: 28 passed; open: slack` | byte for byte release 1.3's |
| `orc_cache_s6_1ghz` (release 1.4) | `SIGNOFF OPEN orc_cache_s6_1ghz: 23 passed; open: bench, coverage, mutants, gatesim, slack` | the figures of run s6g-3 |

The one open item of the five released levels is `slack` in shift mode on those legs; every other check passes
as in run signoff-11, and functional mode is unchanged. Before that change the five released levels were signed
off (`SIGNOFF PASS`, run signoff-11 at commit `1722bdb`).

The 1 GHz grade (release 1.4, the derivative with release 1.3's RTL laid out again at a 1.000 ns core clock) is
also open on the locked bench's `registers,status_fault` run, which stops on the bench's own schedule at 1.0 ns,
not on the design; `signoff/pending` gives the cause ([runs s6g-1 to s6g-3](runs/s6g_1.rst), section 4). Its
setup, hold, clocks, IR, DRC and LVS are met in functional mode.

In run signoff-12 the frozen block, the kit update and release 1.1 were built again from synthesis at their
pinned thread counts, and every database of the five released levels came out byte for byte that of run
signoff-11, so the figures of the runs named in the columns below hold for it ([run signoff-12](runs/signoff_12.rst)).
`make release` cannot pass while a level has an open item, and neither it nor `make handoff` was run on this
build. The RTL is frozen at commit `9f13f45`, and later releases change it only by patches that make applies to a
copy.

The table below sets each target against the measured results. Each column names the run that gave its figures,
and a cell that names another run comes from that run.

| Target | Specification | Frozen block (run signoff-7) | Kit update (run signoff-7) | Release 1.1 (run eco2-2) | Derivative `orc_cache_s6` (run s6-5) | Release 1.3 `orc_cache_s6_eco` (run s6e-1) | 1 GHz grade `orc_cache_s6_1ghz` (run s6g-3) | Source |
|---|---|---|---|---|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 in every run | same RTL | 9 in every run | 9 in every run | 9 in every run | 9 in every run at 1.0 ns | bench, `make latency` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | same RTL | 2.0 cycles per header | 2.0 cycles per header | 2.0 cycles per header | 2.0 cycles per header | bench run `workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +66.5 ps (input path `post_valid`); +87.5 ps on register paths (flow) | +30.1 ps, a register path (the 64-bit add) | +23.6 ps (input path `ctx_out_ready`); +25.8 ps on register paths (the 64-bit add) | +49.6 ps; +52.4 ps on register paths | +49.9 ps; +52.4 ps on register paths; new paths +443.5 ps and more | +16.0 ps (input path `post_valid` to the post gate's enable); +23.1 ps on register paths (flow) | `signoff run`, slack |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +5.3 ps at FF, +20.9 ps at SS | +3.4 ps at FF, +16.5 ps at SS | +3.5 ps at FF, +12.6 ps at SS | +5.0 ps at FF, +23.5 ps at SS | +5.0 ps at FF, +23.5 ps at SS; new paths +20.2 ps and more at FF | +5.3 ps at FF, +13.4 ps at SS | `signoff run`, slack |
| `scan_en` in shift mode, SS, TT and FF (run signoff-12) | setup and hold at 10 ns, 2,000 ps budget | SE pins against their own clock: setup +7,378.0 ps, hold +43.9 ps at FF; legs into the other domain: 5,435 miss, worst -1,585.8 ps at SS (open) | own clock: setup +7,364.6 ps, hold +56.1 ps at FF; legs: 5,435 miss, worst -1,605.6 ps at SS (open) | own clock: setup +7,360.2 ps, hold +59.4 ps at FF; legs: 5,443 miss, worst -1,611.2 ps at SS (open) | own clock: setup +7,361.3 ps, hold +61.5 ps at FF; legs: 4,842 miss, worst -1,546.3 ps at SS (open) | own clock: setup +7,361.6 ps, hold +61.5 ps at FF; legs: 4,842 miss, worst -1,545.9 ps at SS (open) | own clock: setup +7,403.3 ps, hold +38.1 ps at FF; legs: 4,843 miss, worst -1,710.8 ps at SS against 1,000 ps (open) | `signoff run`, slack; `make scan-enable` and its per-level targets |
| Clock slew at register clock pins, TT | <= 60 ps | 49.5 ps | 46.5 ps | 47.5 ps | 52.4 ps | 52.4 ps | 54.4 ps | `signoff run`, clocks |
| Port-register skew | within 5% of the period (58.8 ps) of the mean | 54.7 ps at SS, 43.4 at TT, 36.8 at FF | 47.6 ps at SS, 35.9 at TT, 29.4 at FF | 40.0 ps at SS, 29.4 at TT, 24.2 at FF | 27.8 ps at SS, 22.1 at TT, 19.0 at FF, `scan_out` registers included | 27.8 ps at SS, 22.1 at TT, 19.0 at FF | 35.0 ps at SS, 26.2 at TT, 21.4 at FF, in a window of 50 ps (5% of 1.000 ns) | `signoff run`, clocks |
| Port budgets | 410, 470, 590 and 650 ps; APB 4 ns | met | met | met | met | met | met at 349, 400, 502 and 553 ps; APB 4 ns | `signoff run` |
| Slew, capacitance | library limits (0.32 ns) | pass | pass (worst 294.6 ps) | pass (worst 315.5 ps) | pass (worst data slew 240.1 ps at SS, under the repair's 294.4) | pass (240.1 ps, unchanged) | pass (worst data slew 244.6 ps at SS) | `signoff run`, electrical |
| Range compare (t+4) | 118 ps of slack kept for the kit update (plan) | 135.3 ps | 57.0 ps | 44.3 ps (run eco2-3) | 167.2 ps | 167.2 ps | 68.9 ps | final stage reports |
| 64-bit add (t+6) | 118 ps (plan) | 129.1 ps | 30.1 ps | 25.8 ps (the worst register path) | 186.2 ps | 186.2 ps | 119.2 ps | final stage reports |
| Byte-count loop (t+6) | 118 ps (plan) | 196.8 ps | 110.8 ps | 121.5 ps (run eco2-3) | 155.6 ps | 155.6 ps | 75.8 ps | final stage reports |
| Landing select (t+5) | none in the plan | 171.4 ps | 51.4 ps | 158.1 ps (run eco2-3) | 256.6 ps | 256.6 ps | 123.5 ps | final stage reports |
| SLVT share | <= 32% of cells | 0.1% (23 cells) | 0.1% (31 cells) | 0.1% (40 cells) | 0.5% (131 of 28,567 cells) | 0.5% (131 of 28,567 cells) | 1.8% (533 of 29,064 cells) | `flow/slvt_share.tcl`, and the final netlist for the ECOs |
| Outline | die 45,910 to 46,840 um2, 2:1 | 302.40 x 153.36 um (46,376 um2) | unchanged | unchanged | 280.80 x 142.56 um (40,031 um2) against its own 38,770 to 40,100 um2; 50.5% at floorplan, 53% at global route | unchanged | the derivative's outline, 280.80 x 142.56 um; 53.6% | `make check-floorplan`, `signoff run` |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7; M8 and M9 unchanged | M2 to M7; M8 and M9 unchanged | M2 to M7 | M2 to M7 (the change on M2 to M5); M8 and M9 unchanged | M2 to M7 | `make check-floorplan`, frozen check |
| Static IR drop at TT | <= 2% per rail | 1.39% on VDD, 1.25% on VSS | 1.39% on VDD, 1.26% on VSS | 1.39% on VDD, 1.26% on VSS | 1.42% on VDD, 1.36% on VSS | 1.42% on VDD, 1.36% on VSS | 1.66% on VDD, 1.59% on VSS | `signoff run`, ir |
| Routing, DRC and LVS | no class of error beyond a stock block's | pass; DRC 0 violations | pass; DRC 0 violations | pass; DRC 0 violations | pass; DRC 0 violations; clean after 4 iterations (1,333 s at 10 threads) | pass; DRC 0 violations; 23 nets rerouted in four checked rounds (676 s) | pass; DRC 0 violations; clean after 7 iterations (1,948 s at 8 threads) | `signoff run` |
| Banned cells (kit update) | none | 1,757 (n/a) | 0 | 0 | 0 | 0 | 0 | `make check-eco`, `make s6-banned` |
| Cells | about 50,000 placed (estimate) | 30,018 placed (117,393 with taps and fill) | 32,356 placed (119,394 with taps and fill) | 33,149 placed (120,815 with taps and fill) | 28,567 placed, 264 spare cells among them (116,212 with taps and fill), ceiling 58,000 | 28,567 placed, 0 added, removed, resized or moved; 7 spare gates and 1 spare flop used | 29,064 placed | run records |
| Scan | 8 chains on `clk`, 1 on `apb_clk` | 649 or 650 flops a chain on `clk`, 104 on `apb_clk`; shift passes | same chains | chains 3 and 4 at 656 and 651 flops; shift passes | 575 or 576 flops a chain on `clk` (24 spare flops among them), 104 on `apb_clk`; shift passes | the derivative's chain lengths; shift passes | 575 or 576 flops a chain on `clk`, 104 on `apb_clk`; shift passes | `make own-checks` |
| Liberty models against the block, every port and edge, SS, TT and FF | at most 2 ps optimistic and 30 ps pessimistic | 4,124 times a corner: at most 1.2 ps optimistic and 1.4 ps pessimistic, both at 40 fF; within 0.1 ps at 10 fF (run handoff-2) | at most 1.2 ps optimistic and 1.3 ps pessimistic (run handoff-2) | at most 1.1 ps optimistic and 1.2 ps pessimistic, both at 40 fF | 854 input and 602 output times a corner: at most 1.0 ps optimistic and 1.1 ps pessimistic, 0 failures | 854 input and 602 output times a corner: at most 1.0 ps optimistic, 0 failures | at most 1.2 ps optimistic, 0 failures | `make model-accuracy` and its per-level targets |
| Power at TT, workload | estimate | 144.1 mW, 138.0 mW of it the macros' specified figure | 144.4 mW | 144.5 mW | 118.5 mW, 112.7 mW of it the macros | 118.5 mW | 139.0 mW, 132.1 mW of it the macros | `signoff run`, power |
| Bench | every run passes | 16 of 16 items | same RTL | 16 of 16 items (patched bench) | 16 of 16 items (six-slot bench) | 16 of 16 items; `status_fault` fails on the release 1.2 RTL, as it must | 15 of 16 items; `registers,status_fault` stops on the locked bench's own schedule at 1.0 ns (open) | `signoff run`, bench |
| Coverage | 90% of lines and branches | 100% and 100%, two unreachable state defaults excluded | same RTL | passes | 100% of lines and branches | 100% of lines and branches | not judged: the run above fails in it (open) | `signoff run`, coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor proved equal at the ports | same RTL | both bars pass; one survivor, the CAPTURE term | 29 of 30, 20 of 20; the same survivor | 29 of 30, 20 of 20; the same survivor | not judged: the run above fails in it (open) | `signoff run`, mutants; `make mutant-proofs` |
| Four-state check | no unknown control output after reset | pass | same RTL | pass, 596 samples (run eco2-3) | pass, 596 samples | pass, 596 samples | pass, 596 samples | `make xcheck` and its per-level targets |
| Protocol models | no error, under 5 minutes | pass, 70 s and 140 s | same RTL | pass from the patched copy (run eco2-1) | not run, because the models' slot count is 2 (plan, section 11.1) | not run, as for release 1.2 | not run, as for release 1.2 | `make model` |

Figures that rest on the macros' typical-only Liberty views are estimates, and so are power and IR drop, whose
macro share is the specified figure. The IR drop is fed at the block's M9 supply pins, which stand for the top
level's grid. Stage figures are the final stage's reports on extracted wires, with the kit update's rules for
every level after the frozen block.

## Open items

Each item is given in full, with its figures, in the release notes, section 8.

- Port-register skew passes with 4.1 ps to spare at SS. The widest register drives `scan_out[6]`, which the tree
  stage's port-register pass leaves out ([run signoff-5](runs/signoff_5.rst)).
- Detailed routing of the frozen block, and the kit update's full route, take up to 102 minutes at 10 threads
  beside other runs. A sparser grid broke the IR limit, spread flop arrays took no less time, and padding on the
  line manager's flops alone is untried ([route time 2](runs/route_time_2.rst), [route time 3](runs/route_time_3.rst)).
- After the kit update the 64-bit add keeps 30.1 ps and the landing select 51.4 ps, both positive, but they lost
  about 80 and 65 ps between the ECO's repair and its route ([run signoff-5](runs/signoff_5.rst), section 5).
- The Liberty models read up to 6.9 ps optimistic at SS with the constraints' driving cell on every input and
  clock pin, and they hold functional mode only (integration notes, section 11.2, and
  [Liberty model 1](runs/liberty_model_1.rst)).
- The line manager's flop arrays sit in the north-west, not in the south band that the plan names, and no fence
  holds them (plan, section 7.2).
- One mutant of 30, the allocator's CAPTURE term stuck at 1, survives. `make mutant-proofs` proves that it
  changes no port, but the sign-off command still lists it ([mutant run 6](runs/mutants_2.rst)).
- The block does not release a queue pair on an error response by itself. Software releases it by APB after an
  `error` or `overrun` descriptor (interface document, section 4.2).
- Release 1.1 is routed by a full reroute from new global guides, not by the incremental route that the plan first
  asked for. Routes of the changed nets among the kept wires left thousands of violations, and spreading the new
  cells was not tried before them ([run eco2-1](runs/eco2_1.rst)).
- Release 1.1's worst data slew is 315.5 ps at SS against the limit of 320 ps, and its setup stage swaps flavors
  only ([run eco2-2](runs/eco2_2.rst)).
- In the release 1.1 bench the stale marks of hold stages 1 to 4 change no outcome, so their mutants would
  survive, and the new slot in the release-hold case is printed but not checked. The patched pipeline model takes
  263 s of its 300 s limit ([mutant run 7](runs/mutants_3.rst)).
- In the release 1.0 databases a stray header of a newly refilled queue pair can read `duplicate` rather than
  `miss`, which in-contract traffic cannot reach. Release 1.1 gives `miss`, and the item is closed there (plan,
  section 10.5).
- In release 1.2 the line manager has no place of its own, since every trial to give it one failed, and the
  derivative places at a target density of 0.45 ([runs s6-1 and s6-2](runs/s6_1.rst)).
- In release 1.2 hold buffers on nets shared with the byte-count loop leave it 6.1 ps after the tree, which ends at
  155.6 ps on extracted wires. Design review items S6-3, S6-5 and S6-6 stay open in part, on a moved clock gate,
  the east zone's spare cells and the compare gap ([runs s6-3 to s6-5](runs/s6_2.rst)).
- The 1 GHz grade is not signed off: the locked bench's `registers,status_fault` run stops on its own schedule at
  1.0 ns, so sign-off's bench, coverage, mutants and gatesim stay open; the test passes at 0.98 and 1.02 ns
  (`make s6-1ghz-fault-bracket`). At other periods near 1 GHz some reset runs of the locked bench swap slots 0 and 1
  against the model: a post started before `CONTROL.enable` fell keeps the slot chosen when its line was read,
  while the bench's model takes the lowest slot free at the handshake (design review, G-10; interface document,
  section 4.1; [runs s6g-1 to s6g-3](runs/s6g_1.rst)).
- In shift mode the leg of each clock's `scan_en` delay into the other domain's SE pins misses the crossings'
  bound of one core period at every level (up to 1.71 ns at SS), since the budget is 2,000 ps; no level gives
  `SIGNOFF PASS` while the row stands ([run signoff-12](runs/signoff_12.rst), section 1).
- One `make signoff` from a clean clone that builds all six levels in one run has not been run: run signoff-12
  built the derivative's levels and the grade in a first pass from a clean clone and the frozen block's chain in a
  second, on one build folder. `make release` and `make handoff` were not run on it. The grade keeps 16.0 ps of
  setup at SS, on the post gate's enable, and 5.3 ps of hold at FF, and its clock gates stay RVT (design review,
  G-2 to G-4).
- The release 1.3 route does not keep M2 and M3 corner spacing to the held wires by itself, so the stage checks
  each round in a second session and routes the kept neighbours again (plan, section 12.6, and
  [run s6e-1](runs/s6e_1.rst), section 3).
- The release 1.3 bench does not test `fault` under a `CONTROL` write during a core reset, after a counter wraps,
  or on the eight-slot block, and the Murphi models were not run for releases 1.2 and 1.3
  ([run s6e-1](runs/s6e_1.rst), section 6).

## Use

The project needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the machine's `signoff` command, which is the
project's sign-off. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command. It runs bench, design rules, coverage and mutants by `signoff`, and the flow through global placement with its floorplan check and `signoff run --early`, for the block, the derivative (`make ci-s6`) and the 1 GHz grade (`make ci-s6-1ghz`; all of `.ci/run` took 885 s on a clean clone of `2e85aba`). The ECO patches are applied to a copy with no fuzz and elaborated (`make ci-s6e` for release 1.3). The patched and six-slot benches take too long to build for CI and run in the sign-off targets |
| `make signoff` | Every level from RTL to GDS, ECOs included and the 1 GHz grade beside the derivative, with its own checks and `signoff run --record`. Each chain builds at the thread counts of the runs that released it (6 and 10 for the frozen block's chain, 4 and 8 for the derivative's and the grade), whatever the command gives. It fails if any level fails; a level whose only failures are rows of `signoff/pending` gives `SIGNOFF OPEN` and does not stop it |
| `make release` | `signoff run --release` of the six configurations on the built databases; it fails while a level has an open item |
| `make handoff` | The views of the six databases and the accuracy of their Liberty models. It builds no database |
| `make model` | Both Murphi protocol models (outside CI) |

Each level also has targets of its own, as listed below. The benches run outside CI.

| Level | Sign-off | Stages | Bench and own checks | Views |
|---|---|---|---|---|
| `orc_cache` | `make signoff-frozen` | `make flow` | `make own-checks`, `scan-enable`, `bench-all`, `bench-cover`, `latency`, `xcheck`, `mutant-proofs` | `make views`, `model-accuracy`, `model-paths`, `routed-picture` |
| `orc_cache_eco` | `make signoff-eco` | `make kit-update`, `eco` | `make check-kit`, `check-eco` | `make views`, `model-accuracy-eco` |
| `orc_cache_eco2` | `make signoff-eco2` | `make eco2`, `eco2-route-held` (trial) | `make eco2-bench`, `eco2-bench-frozen`, `eco2-xcheck`, `eco2-model` | `make model-accuracy-eco2` |
| `orc_cache_s6` | `make signoff-s6` | `make s6-flow` (`s6-place`, `s6-route` and so on) | `make s6-bench`, `s6-latency`, `s6-xcheck`, `s6-banned` | `make views-s6`, `model-accuracy-s6`, `s6-routed-picture` |
| `orc_cache_s6_eco` | `make signoff-s6e` | `make s6e` (`s6e-connect`, `s6e-guides`, `s6e-route`, `s6e-final`) | `make s6e-bench`, `s6e-bench-frozen`, `s6e-latency`, `s6e-xcheck`, `s6e-banned` | `make views-s6e`, `model-accuracy-s6e`, `s6e-picture` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `orc_cache` and its units |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Murphi models of the line protocol and the lookup pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library, with the settings of each block in `flow/orc_cache/` and `flow/orc_cache_s6/` |
| `eco/` | Kit update script and its check, and the kit update's ECO stages |
| `eco/eco2/`, `eco/s6_eco/` | Patches and ECO stages of releases 1.1 and 1.3 |
| `s6/` | Release 1.2: the derivative's RTL and bench patches, file list and make targets |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `scripts/` | Floorplan and scan target check, scan shift and four-state simulations |
| `doc/` | Plan (the specification), interface, integration notes, design review, protocol models, release notes |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs that the own checks must fail on |
