# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while bytes landed are
counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link, and software
can release a queue pair whose reads will never complete. The block is hardened flat on ASAP7 at 850 MHz with 24
SRAM macros, taken through a late kit update by ECO, and given a late functional fix (release 1.1) by a second
ECO on the kit update's database. Its six-slot derivative `orc_cache_s6` (release 1.2) is a layout of its own with 20 SRAM macros,
built on the kit update's views from its first synthesis, with spare cells for a metal-only fix. Release 1.3
(`orc_cache_s6_eco`) is that fix: `STATUS` bit 2, `fault`, wired from one spare cluster with every cell and every
base layer of the derivative unchanged.

![orc_cache routed](doc/images/orc_cache_routed.png)

The picture shows the routed frozen block of run signoff-5, drawn from its GDS by `flow/routed_picture.py` (`make
routed-picture`) and copied into `doc/images/`. Runs signoff-6 and signoff-7 rebuilt the same database byte
for byte. Macros are
light blue, signal wires M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal, the supply grid faint grey.
Headers enter west and descriptors leave east. The twelve 256x128 macros form the middle row in mirrored pairs,
range banks west and landing banks east, with the tag banks at the west edge and the count banks along the north
edge. The line manager's flop arrays sit in the north-west.

![orc_cache_s6 routed](doc/images/orc_cache_s6_routed.png)

The derivative `orc_cache_s6` as routed in run s6-5 (`make s6-routed-picture`), with the same colours. Its 20
macros keep the frozen block's data flow: the tag banks at the west edge, the range and landing pairs in one row,
and the six count banks in a strip flush with the north edge, with the row just below it.

![orc_cache_s6_eco changed nets](doc/images/orc_cache_s6_eco_changes.png)

Release 1.3 over the derivative's routing, at the west edge of the die (x 4 to 44 um, y 88 to 141 um), drawn from
the ECO's GDS by `eco/s6_eco/picture.py` (`make s6e-picture`, run s6e-1). Every kept signal wire is light grey.
The changed nets are drawn in full colour, M2 blue, M3 red, M4 green and M5 orange: the seven new nets inside
spare cluster 17 at y 117 um, the taps on the counter enables, `~counter_zero` and the request index, the new
net up to `read_hold[2]` at y 133 um, and the kept nets that the route's checked rounds routed again.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | `d68b224` | The flow inputs that run signoff-7 built: both databases signed off (`SIGNOFF PASS` in `make signoff` and in the release runs), hand-off views with one Liberty model a corner |
| 1.0.1 | `4034d8b` | View scripts only. Each corner gets a min and a max Liberty model measured from the block's own timing, with the derates in, at four transitions on the pins and twelve loads; `make model-accuracy` compares every port and edge and fails beyond 2 ps optimistic or 30 ps pessimistic; `make handoff` builds the views and checks the models of both databases. No stage that builds a database changed: both databases are those of 1.0, byte for byte, and `runs/signoff.csv` is unchanged |
| 1.1 | `594c1dd` | Functional ECO on the kit update's database (`build/orc_cache_eco2/`): a header gets `duplicate` only from a held read of its own queue pair. RTL, bench and model patches in `eco/eco2/`, applied to a copy; the frozen RTL, bench, constraints and flow stay as they are, so `make` still builds the 1.0 databases byte for byte. Configuration `signoff/orc_cache_eco2.toml`: `SIGNOFF PASS` with `--record` and in the release run (run eco2-2) |
| 1.2 | `041200e` | Six-slot derivative `orc_cache_s6` (`build/orc_cache_s6/`): the release 1.1 RTL at `SLOTS = 6`, made by `s6/rtl.patch` on a patched copy, laid out from its first synthesis on the kit update's views with its own outline, floorplan, clock tree and 264 spare cells. Configuration `signoff/orc_cache_s6.toml` with the locked limits `signoff/orc_cache_s6.limits.toml`: `SIGNOFF PASS` with `--record` and in the release run (run s6-5). Commit `041200e` also completes release 1.1: its four-state test, stage figures and strengthened bench (run eco2-3) on the same database. Run signoff-10 built and signed off all four levels again from a clean clone of `9896a50`, whose changes since `041200e` lie in the own-check targets, the stamps and the view scripts, not in a stage. |
| 1.3 | `2905c2b` | Metal-only ECO on the derivative's database (`build/orc_cache_s6_eco/`): `STATUS` bit 2, `fault`, reads 1 once an `error` or `overrun` descriptor has left since the counters were last zeroed. RTL and bench patches in `eco/s6_eco/`, applied to a copy of the derivative's sources; seven gates and the flop of spare cluster 17 wired on M2 to M5, with 0 cells added, removed, resized or moved, and the derivative's database, sources and flow unchanged. Configuration `signoff/orc_cache_s6_eco.toml`: `SIGNOFF PASS` with `--record` and in its release run (run s6e-1) |

This file describes release 1.3. The views are build products and none is committed: `make handoff` builds
them from the signed-off databases.

## Status

Every figure in this file comes from run signoff-7 unless it names another: a clean clone of commit `d68b224`
taken through `make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5` from an empty build folder, with nothing
done by hand, in 4 hours 17 minutes, then `make release` on its build (`runs/signoff_7.rst`). The figures of the
Liberty models come from run handoff-2: `make handoff -j6 THREADS=2` in a clean clone of commit `4034d8b` with a
copy of run signoff-7's build folder, in 27 minutes (`runs/liberty_model_1.rst`). No commit after `d68b224`
changes a stage of the flow or the ECO: `45586f7` and `4034d8b` change the view scripts, and the others records
and documents. At a pinned thread count the flow repeats exactly: run signoff-7, on a replaced machine, rebuilt
every database of runs signoff-5 and signoff-6 byte for byte, so the stage figures of `runs/signoff_5.rst` hold
for it.

The frozen block is **signed off**. Within `make signoff`, `signoff run --record` of `signoff/orc_cache.toml`
gave `SIGNOFF PASS orc_cache: 28 passed`, and every own check passed: floorplan and scan targets, SLVT share,
scan shift through all nine chains, four-state check and latency. Its release run, `signoff run --release` by
`make release-frozen` on the same build, gave `SIGNOFF PASS orc_cache: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`.

The kit update (ECO on the frozen routed database) is **signed off**. In the same `make signoff`, the ECO's own
checks passed and `signoff run --record` of `signoff/orc_cache_eco.toml` gave `SIGNOFF PASS orc_cache_eco: 29
passed`. Its release run, by `make release-eco`, gave `SIGNOFF PASS orc_cache_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults`. The ECO replaced all 1,757 banned instances (XOR2, XNOR2 and MAJ) by 4,006 proven cells,
routed the block again with no violation, and keeps outline, macros, pins and the supply grid of the frozen
database.

Release 1.1 (functional ECO on the kit update's database) is **signed off**. Its figures come from run eco2-2
(`runs/eco2_2.rst`): `make eco2 THREADS=6 ROUTE_THREADS=10` from an empty build folder at commit `09a0cdd`, which
rebuilt both 1.0 databases byte for byte (MD5 in the record), then the setup stage of commit `594c1dd` on that
build. `signoff run --record` of `signoff/orc_cache_eco2.toml` gave `SIGNOFF PASS orc_cache_eco2: 29 passed`, and
`make release-eco2` on the same build `SIGNOFF PASS orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt,
levels, faults`. `make check-eco2` and the scan shift test through all nine chains passed. The ECO copied the
fan-in cones of the 8 changed and 8 new registers from the resynthesized netlist (687 logic cells, 98 leaf
buffers, 8 scan flops) into the kit update's database, removed one dead hold buffer and moved no kept cell. It
spreads the new cells before repair, routes every signal net again from new global guides (clean after 9
iterations, 40 minutes at 10 threads), mends hold and slew by Vt swaps, and gives three cells of one path of the
64-bit add a faster flavor for setup after the route. The patched bench passes on the patched RTL, and its
release 1.1 test fails on the frozen RTL, as it must (run eco2-1).

Run signoff-9 took a clean clone of commit `594c1dd` through one `make signoff THREADS=6 ROUTE_THREADS=10
SIGNOFF_JOBS=5` from an empty build folder in 3 hours 4 minutes (`runs/signoff_9.rst`): all three databases came
out byte for byte those of run eco2-2 (and the 1.0 databases those of run signoff-7), every own check passed, and
all three configurations gave `SIGNOFF PASS`, within `make signoff` and in `make release`; `make handoff` on its
build built the views of the three databases and passed their model checks. The release 1.1 GDS differs only in
its date records.

Run eco2-3 rebuilt all three databases once more on a replaced machine (`make eco2 THREADS=6 ROUTE_THREADS=8`
from an empty build folder), byte for byte, and completed release 1.1 on the same database (`runs/eco2_3.rst`).
The four-state test now runs on the patched RTL as one of its own checks and passes. The stage figures of its
column, range compare, byte-count loop and landing select, are the final stage's report of that run. The bench
now fails all 64 stage-and-slot versions of the old held mask's compare and checks `RELEASE`'s count in the
release-hold case (`runs/mutants_3.rst`). `signoff run` of `signoff/orc_cache_eco2.toml` with that bench gave
`SIGNOFF PASS orc_cache_eco2: 30 passed`, its record unchanged, and `make release-eco2` `SIGNOFF PASS
orc_cache_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults`. Release 1.1 is **signed off**,
with every own check passing.

The six-slot derivative (release 1.2) is **signed off**. Its figures come from run s6-5 (`runs/s6_2.rst`):
`make signoff-s6 THREADS=6 ROUTE_THREADS=10` in the working tree at commit `041200e`, whose tree and earlier
stages were built at 6 threads from commit `52946fc`, which differs only in the route settings. Every own check
passed (floorplan and scan targets, SLVT share, scan shift through all nine chains, no banned cell, four-state
test, latency), and `signoff run --record` of `signoff/orc_cache_s6.toml` gave `SIGNOFF PASS orc_cache_s6: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. `make release-s6` on the same build gave `SIGNOFF PASS orc_cache_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. `make views-s6` built its views, each Liberty model in a session of its own corner, and `make model-accuracy-s6` passed with 0 failures. The six-slot RTL, bench,
coverage and mutants also passed on their own (`signoff run --only lock,design,bench,coverage,mutants`). A
second build of the derivative in a clean clone of commit `6c68c01` with an empty build folder gave every
database byte for byte (MD5 in the record).

Run signoff-10 (`runs/signoff_10.rst`) took a clean clone of commit `9896a50` with an empty build folder
through one `make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_JOBS=5`, with nothing done by hand, in 3 hours 10
minutes, and signed off all four levels of release 1.2 within it: the frozen block (`SIGNOFF PASS orc_cache: 27
passed`), the kit update (`SIGNOFF PASS orc_cache_eco: 28 passed`), release 1.1 (`SIGNOFF PASS orc_cache_eco2: 28
passed`) and the derivative (`SIGNOFF PASS orc_cache_s6: 27 passed`), with every own check of every level
passing (`lock` is not applicable in a clone's folder, which has no locked limits beside it, and passes in the
working tree). Every database came out byte for byte that of runs signoff-9 and eco2-3, and the derivative's that of run
s6-5, and the figures it recorded are those that `runs/signoff.csv` holds. The release bars of all four (`make release-frozen`, `release-eco`, `release-eco2` and `release-s6` on
the same build) gave `SIGNOFF PASS` with 28, 29, 29 and 28 passed. `make handoff` on that build then wrote the views of all four
databases from the committed scripts and passed every model check with 0 failures.

Release 1.3 (metal-only ECO on the derivative) is **signed off**. Its figures come from run s6e-1
(`runs/s6e_1.rst`): the stages of commit `2905c2b` on the derivative's database of run s6-5 at `THREADS=6
ROUTE_THREADS=10`, then `make signoff-s6e SIGNOFF_JOBS=5` at the same commit. Every own check passed (floorplan
and scan targets, SLVT share, scan shift through all nine chains with the derivative's lengths, no banned cell,
four-state test, latency, and the release 1.3 test failing on the release 1.2 RTL), and `signoff run --record` of
`signoff/orc_cache_s6_eco.toml` gave `SIGNOFF PASS orc_cache_s6_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`. `make release-s6e` on the same build gave `SIGNOFF PASS orc_cache_s6_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults`. The frozen check kept ports, pins, pin order, outline, clock tree, base
layers, M8 and M9 of the derivative, with 0 cells added, removed, resized or moved and 23 nets rerouted against
the plan's estimate of 40. The equivalence check proved the database against the patched RTL's own synthesis,
pairing spare flop `spare_17_flop` with the new register. A plain detailed route would have routed the whole block
again, so the route holds every other net's wires and checks each round in a second session (plan, section 12.6).
`make views-s6e` built its views, each Liberty model in a session of its own corner, and `make
model-accuracy-s6e` passed with 0 failures.

RTL is **frozen** at commit `9f13f45`. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. None has been made; release 1.1 changes the RTL only through
`eco/eco2/rtl.patch`, which make applies to a copy.

| Target | Specification | Frozen block | Kit update (ECO) | Release 1.1 (run eco2-2) | Derivative `orc_cache_s6` (run s6-5) | Release 1.3 `orc_cache_s6_eco` (run s6e-1) | Source |
|---|---|---|---|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 in every run | same RTL | 9 in every run of the patched bench | 9 in every run of the six-slot bench (`make s6-latency`) | 9 in every run of the release 1.3 bench (`make s6e-latency`) | bench, `make latency` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | same RTL | 2.0 cycles per header | 2.0 cycles per header | 2.0 cycles per header | bench run `workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +66.5 ps at SS (input path `post_valid`); +87.5 ps on register paths (flow) | +30.1 ps at SS, a register path (the 64-bit add) | +23.6 ps at SS (input path `ctx_out_ready`); +25.8 ps on register paths (final stage, the 64-bit add) | +49.6 ps at SS; +52.4 ps on register paths (final stage) | +49.9 ps at SS; +52.4 ps on register paths (final stage); new paths +443.5 ps and more | `signoff run`, slack |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +5.3 ps at FF, +20.9 ps at SS | +3.4 ps at FF, +16.5 ps at SS | +3.5 ps at FF, +12.6 ps at SS | +5.0 ps at FF, +23.5 ps at SS | +5.0 ps at FF, +23.5 ps at SS; new paths +20.2 ps and more at FF | `signoff run`, slack |
| Clock slew at register clock pins, TT | <= 60 ps | 49.5 ps | 46.5 ps | 47.5 ps | 52.4 ps | 52.4 ps | `signoff run`, clocks |
| Port-register skew | within 5% of the period (58.8 ps) of the mean | 54.7 ps at SS, 43.4 at TT, 36.8 at FF | 47.6 ps at SS, 35.9 at TT, 29.4 at FF | 40.0 ps at SS, 29.4 at TT, 24.2 at FF | 27.8 ps at SS, 22.1 at TT, 19.0 at FF, registers behind `scan_out` included | 27.8 ps at SS, 22.1 at TT, 19.0 at FF | `signoff run`, clocks |
| Port budgets | 410, 470, 590 and 650 ps; APB 4 ns | met (`sdc`, `constrained`, `exceptions` pass) | met | met | met | met | `signoff run` |
| Slew, capacitance | library limits (0.32 ns) | electrical check passes | electrical check passes (worst 294.6 ps) | electrical check passes (worst 315.5 ps) | electrical check passes (worst data slew 240.1 ps at SS, under the repair's 294.4) | electrical check passes (worst data slew 240.1 ps at SS, unchanged) | `signoff run`, electrical |
| Range compare (t+4) | 118 ps of slack kept for the kit update (plan) | 135.3 ps | 57.0 ps, positive | 44.3 ps, positive (run eco2-3) | 167.2 ps | 167.2 ps | final stage reports |
| 64-bit add (t+6) | 118 ps (plan) | 129.1 ps | 30.1 ps, positive | 25.8 ps, positive (the block's worst register path) | 186.2 ps | 186.2 ps | final stage reports |
| Byte-count loop (t+6) | 118 ps (plan) | 196.8 ps | 110.8 ps, positive | 121.5 ps (run eco2-3) | 155.6 ps | 155.6 ps | final stage reports |
| Landing select (t+5) | none in the plan | 171.4 ps | 51.4 ps | 158.1 ps (run eco2-3) | 256.6 ps | 256.6 ps | final stage reports |
| SLVT share | <= 32% of cells | 0.1% (23 cells) | 0.1% (31 cells, counted in the final netlist) | 0.1% (40 cells, counted in the final netlist) | 0.5% (131 of 28,567 cells) | 0.5% (131 of 28,567 cells), no cell changed | `flow/slvt_share.tcl`; for the ECO, the final netlist |
| Outline | die 45,910 to 46,840 um2, 2:1 | 302.40 x 153.36 um (46,376 um2) | unchanged (frozen check) | unchanged (frozen check) | die 38,770 to 40,100 um2 (own limits): 280.80 x 142.56 um (40,031 um2), 50.5% at floorplan, 53% at global route | unchanged (frozen check) | `make check-floorplan`, `signoff run` |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7; M8 and M9 unchanged | M2 to M7; M8 and M9 unchanged | M2 to M7 | M2 to M7 (the change on M2 to M5); M8 and M9 unchanged (frozen check) | `make check-floorplan`, frozen check |
| Static IR drop at TT | <= 2% per rail | 1.39% on VDD, 1.25% on VSS | 1.39% on VDD, 1.26% on VSS | 1.39% on VDD, 1.26% on VSS | 1.42% on VDD, 1.36% on VSS | 1.42% on VDD, 1.36% on VSS | `signoff run`, ir |
| Routing, DRC and LVS | no class of error beyond a stock block's | pass; DRC 0 violations | pass; DRC 0 violations | pass; DRC 0 violations | pass; DRC 0 violations; route clean after 4 iterations (1,333 s at 10 threads) | pass; DRC 0 violations; 23 nets rerouted among held wires in four checked rounds (676 s) | `signoff run` |
| Banned cells (kit update) | none | 1,757 (n/a) | 0 | 0 | 0 (`make s6-banned`) | 0 (`make s6e-banned`) | `make check-eco` |
| Cells | about 50,000 placed (estimate) | 30,018 placed (117,393 with taps and fill) | 32,356 placed (119,394 with taps and fill) | 33,149 placed (120,815 with taps and fill) | ceiling 58,000: 28,567 placed with 264 spare cells (116,212 with taps and fill) | 28,567 placed, 0 added, removed, resized or moved; 7 spare gates and 1 spare flop used | run records |
| Scan | 8 chains on `clk`, 1 on `apb_clk` | 649 or 650 flops a chain on `clk`, 104 on `apb_clk`; shift passes | same chains | chains 3 and 4 at 656 and 651 flops with the 8 new ones; shift passes | 575 or 576 flops a chain on `clk` (24 spare flops among them), 104 on `apb_clk`; shift passes | the derivative's chains and lengths, the used spare flop in its chain; shift passes | `make own-checks` |
| Liberty models against the block, every port and edge, SS, TT and FF | no time optimistic by more than 2 ps or pessimistic by more than 30 ps (hand-off) | 4,124 times a corner: at most 1.2 ps optimistic and 1.4 ps pessimistic, both at 40 fF; within 0.1 ps at 10 fF | at most 1.2 ps optimistic and 1.3 ps pessimistic | at most 1.1 ps optimistic and 1.2 ps pessimistic, both at 40 fF (`make model-accuracy-eco2`, run eco2-2) | 854 input and 602 output times a corner: at most 1.0 ps optimistic and 1.1 ps pessimistic, 0 failures (`make model-accuracy-s6`, run s6-5) | 854 input and 602 output times a corner: at most 1.0 ps optimistic, 0 failures (`make model-accuracy-s6e`, run s6e-1) | `make model-accuracy`, `make model-accuracy-eco` (run handoff-2) |
| Power at TT, workload | estimate | 144.1 mW, 138.0 mW of it the macros' specified figure | 144.4 mW | 144.5 mW | 118.5 mW, 112.7 mW of it the macros | 118.5 mW | `signoff run`, power |
| Bench | every run passes | 16 of 16 items | same RTL | 16 of 16 items (patched bench) | 16 of 16 items (six-slot bench) | 16 of 16 items, `status_fault` among the runs; the test fails on the release 1.2 RTL (`make s6e-bench-frozen`) | `signoff run`, bench |
| Coverage | 90% of lines and branches | 100% and 100%, two unreachable state defaults excluded | same RTL | passes (patched RTL) | 100% of lines and branches | 100% of lines and branches | `signoff run`, coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor proved equal at the ports | same RTL | both bars pass; one survivor, the CAPTURE term | 29 of 30, 20 of 20; one survivor, the CAPTURE term | 29 of 30, 20 of 20; the same survivor | `signoff run`, mutants; `make mutant-proofs` |
| Four-state check | no unknown control output after reset | pass | same RTL | pass, 596 samples (run eco2-3) | pass, 596 samples (`make s6-xcheck`) | pass, 596 samples (`make s6e-xcheck`) | `make xcheck`, `make eco2-xcheck` |
| Protocol models | no error, under 5 minutes | pass, 70 s and 140 s | same RTL | pass from the patched copy (run eco2-1) | not run: the models' own slot count is 2, not the design's (plan, section 11.1) | not run, as for release 1.2 | `make model` |

Figures that rest on the macros' typical-only Liberty views are estimates, and so are power and IR drop, whose
macro share is the specified figure. The IR drop is fed at the block's M9 supply pins, which stand for the top
level's grid. The stage figures are the final stage's own reports on extracted wires. The ECO's are extracted
with the kit update's rules.

## Open items

- Port-register skew passes with 4.1 ps to spare at SS. The widest register, `u_lookup.match_mtu[2]`, is the
  last flop of scan chain 6 and drives `scan_out[6]`, which sign-off counts as a port in functional mode. The
  tree stage's port-register pass leaves scan ports out, and the chains are ordered after it.
- Detailed routing takes 78 to 99 minutes at 10 threads, and the ECO's full route 84 to 102 minutes (94 and 92
  in run signoff-7, beside other runs); on an idle machine in run eco2-2, 30 and 32 minutes. The
  router's violations lie two thirds in the north-west, where the line manager's flop arrays sit five times as
  densely as the rest of the free area, and a sparser grid gained a tenth of the first iteration but broke the
  IR limit (`runs/route_time_2.rst`). Spreading the flop arrays on a trial copy (placement density 0.30 for
  0.62) cut the violations left after iteration 1 from 1,594 to 980, but iterations 0 and 1, over half of the
  route, took no less time, and setup at global route fell from +40.7 to +1.9 ps (`runs/route_time_3.rst`). The
  frozen database keeps its placement; padding on the line manager's flops alone is untried.
- After the kit update the range compare keeps 57.0 ps, the landing select 51.4 ps and the 64-bit add 30.1 ps on
  extracted wires. All stay positive, as the plan asks, but the add and the landing select lost about 80 and
  65 ps between the ECO's repair and its route (`runs/signoff_5.rst`, section 5).
- With the constraints' driving cell (`BUFx4_ASAP7_75t_L`) on every input and clock pin, the Liberty models read
  up to 6.9 ps optimistic at SS against the block, on input setup and early clock-to-output. The driver's delay
  into the model's clock pin is that into a lumped capacitance, while in the block it drives the RC wire to the
  first clock buffers, so the model's clock arrives 3 to 4 ps late. The check holds the zero-transition reading
  to its limits and reports this one beside it; the integration notes (section 11.2) give a top 7 ps of margin
  for it, and boundary timing flat, with the netlist and SPEF, has no such error. The models hold functional mode
  only.
- The line manager's flop arrays sit in the north-west, not in the south band the plan names, with no fence.
- Mutants: 29 of 30 are caught (`runs/mutants_2.rst`). The one left, the allocator's CAPTURE term stuck at 1,
  is proved by `make mutant-proofs` to change no port, but the sign-off command still lists it.
- A release started by the block itself on an error response is not built. Software releases a queue pair by
  APB after an `error` or `overrun` descriptor.
- Release 1.1 is routed by a full reroute from new global guides, not by the incremental route that the plan first
  asked for. A route of the changed nets among the kept wires, and one of every net near the change, left
  thousands of violations in the channel where the new cells sit (`runs/eco2_1.rst`); spreading the new cells,
  which let the full route close, was not tried before such a route.
- Release 1.1's worst data slew is 315.5 ps at SS against the limit of 320, at `_32589_/D`: its driver is already
  SLVT, and the hold stage neither sizes nor buffers. Its setup stage swaps flavors only, and the route, which is
  not timing driven, took one path of the 64-bit add from +101.9 to -26.0 ps before that stage (`runs/eco2_2.rst`).
- Release 1.1 bench: the stale marks of hold stages 1 to 4 cannot change an outcome, so their mutants would
  survive. In the release-hold case the new queue pair's slot is printed but not checked, because the ports
  cannot show whether the release hold still ran at the slot choice (mutant run 7). All 64 single
  stage-and-slot versions of the old held mask's compare now fail the bench, and `RELEASE`'s count in the
  release-hold case is checked. The patched pipeline model takes 263 s of its 300 s limit on a loaded machine.
- In the release 1.0 databases (frozen block and kit update), a stray header of a newly refilled queue pair
  inside the held range of the evicted one reads `duplicate` rather than `miss`. It needs a release and a context
  store that answers with no wait, and in-contract traffic cannot reach it. Release 1.1 gives `miss`, and the
  item is closed there.

- Release 1.2: the line manager has no place of its own. Padding on its flop arrays is ignored by global
  placement, a fence of its own made global placement diverge, a density cap over a box moved the clump, and a
  cap over the whole north band spread each gated set so far that one gated branch gained 206 ps at the global
  route (`runs/s6_1.rst`). The derivative places at a target of 0.45 for every cell, which holds the densest
  10 um square to 0.45 after global placement.
- Release 1.2: after the tree the byte-count loop keeps 6.1 ps, because hold buffers for the count banks' write
  data sit on nets that the loop shares. The global route's guarded repair takes it to 123.7 ps, and it ends at
  155.6 ps on extracted wires. The second port-register pass moves two functional clock gates of R6, the tree
  stage's port-skew lines are written before it, no spare cluster lies wholly in the east zone, and the range
  comparators and R5 sit outside the compare gap (design review S6-3, S6-5 and S6-6).
- Release 1.3: one `make signoff` from a clean clone that builds and signs off all five levels, with the four
  released databases byte for byte those of run signoff-10, then `make release` and `make handoff`, has not been
  run. `make signoff`, `make release` and `make handoff` take the fifth level. Run s6e-1 built release 1.3 in the
  working tree on the derivative's database of run s6-5, which run signoff-10 rebuilt byte for byte.
- Release 1.3's route: the detailed router keeps minimum spacing to the held wires but not M2 and M3 corner
  spacing, and its check in the same session does not see it, so the stage checks each round in a second session
  and routes the kept neighbours again. Run s6e-1 was clean in the fourth of its four allowed rounds (3, 1, 3 and
  0 violations on changed nets). A plain detailed route after the incremental global route routes the whole
  block again (306,373 guides, 17 minutes for its first pass at 4 threads), which a metal-only fix cannot take.
- Release 1.3 bench: a `CONTROL` write during a core reset is not tested for `fault`, nor is a counter that wraps
  to 0 (2^32 events). The eight-slot bench masks `STATUS` bit 2, so its reading 0 on the eight-slot block is not
  tested. The Murphi models were not run for release 1.3, as for release 1.2.

## Use

The project needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants by `signoff`, the flow through global placement, the floorplan check and `signoff --early`; the release 1.1 patches applied to a copy with no fuzz, and the patched RTL and bench elaborated. The patched bench itself takes 13 minutes to build, so it runs in `make eco2-bench` and in the sign-off run of `make signoff-eco2`, not in CI. The derivative's patches are applied and elaborated, and its flow runs through global placement with its floorplan check and `signoff run --early`; its bench, which also takes 13 minutes to build, runs in `make s6-bench` and in `make signoff-s6`. Release 1.3's patches are applied to a copy of the derivative's sources with no fuzz, and the patched RTL and bench elaborated (`make ci-s6e`); its bench, ECO stages and sign-off need the derivative's routed database and run in `make signoff-s6e`, not in CI. A clean clone of commit `aad7ed3` passed `.ci/run` in 13 minutes, beside other runs |
| `make signoff` | The frozen flow to GDS; then its own checks and sign-off beside the kit update's stages; then the kit update's own checks and sign-off beside the release 1.1 stages; then release 1.1's own checks and sign-off; fails if any sign-off fails; the derivative's flow, own checks and sign-off, then release 1.3's ECO, own checks and sign-off, run beside all of it from the start |
| `make release` | `signoff run --release` of the five configurations on the built databases, after `make signoff` |
| `make signoff-frozen` | The flow from RTL to GDS, the own checks and the full `signoff run` of `signoff/orc_cache.toml` in both modes, recorded in `runs/signoff.csv` (about 2 h 50 min at 6 threads, 10 for routing) |
| `make signoff-eco` | The kit update's ECO on the frozen final database, its own checks and `signoff run` of `signoff/orc_cache_eco.toml`, recorded |
| `make eco` | The ECO stages alone, into `build/orc_cache_eco/` |
| `make flow` | Synthesis, floorplan, power grid, placement, scan stitching, clock tree, global and detailed route, route repair, final views and GDS into `build/orc_cache/` |
| `make own-checks` | Scan shift simulation, four-state check, latency, SLVT share, floorplan and scan targets on the final database |
| `make bench-all` | All bench runs in Verilator |
| `make bench-cover` | Probe build that shows the review's count-bank alignments are reached |
| `make model` | Both Murphi protocol models (outside CI) |
| `make mutant-proofs` | Port-equivalence proof of the surviving mutant |
| `make routed-picture` | The routed block drawn from its GDS |
| `make handoff` | On a signed-off build: the views of the five databases, then the accuracy of their Liberty models; builds no database |
| `make views` | Hand-off views of the frozen and the ECO database; never builds a database, so any thread count serves |
| `make model-accuracy` | The frozen block's Liberty models against its netlist and SPEF at every port, edge and corner; fails beyond 2 ps optimistic or 30 ps pessimistic (`model-accuracy-eco` for the ECO) |
| `make model-paths` | Path reports of chosen ports (`PORTS`, `CORNER`) in the block and in its model, side by side |
| `make eco2` | The release 1.1 ECO stages alone, into `build/orc_cache_eco2/`: patched copy, resynthesis, cone copy, repair, route, hold, setup (Vt swaps on paths that the route lengthened), final views and GDS |
| `make signoff-eco2` | The release 1.1 ECO, its own checks (database against the kit update's, scan shift, the patched bench's release 1.1 test failing on the frozen RTL) and `signoff run` of `signoff/orc_cache_eco2.toml`, recorded |
| `make eco2-bench` | The patched bench on the patched RTL (outside CI) |
| `make eco2-bench-frozen` | The release 1.1 test of the patched bench on the frozen RTL, where it must fail |
| `make eco2-model` | Both Murphi models from the patched copy, the pipeline model with the release 1.1 rule (outside CI) |
| `make eco2-route-held` | The route of the changed nets among the kept wires, as tried in run eco2-1, into a folder of its own |
| `make signoff-s6` | The derivative's flow to GDS (`make s6-flow`; stages as `make s6-place`, `make s6-route` and so on), its own checks (floorplan and scan targets, SLVT share, scan shift, no banned cell, four-state test, latency) and `signoff run` of `signoff/orc_cache_s6.toml`, recorded |
| `make s6-bench`, `make s6-latency`, `make s6-xcheck` | The six-slot bench on the six-slot RTL, its latency runs and the four-state test (outside CI) |
| `make views-s6`, `make model-accuracy-s6` | The derivative's hand-off views and the check of its Liberty models |
| `make signoff-s6e` | Release 1.3: the patched copy and its synthesis, the metal-only ECO stages on the derivative's database (`make s6e`; stages `s6e-connect`, `s6e-guides`, `s6e-route`, `s6e-final`), its own checks and `signoff run` of `signoff/orc_cache_s6_eco.toml`, recorded |
| `make s6e-bench`, `make s6e-bench-frozen`, `make s6e-latency`, `make s6e-xcheck` | The release 1.3 bench on the patched RTL, its `status_fault` test on the release 1.2 RTL (must fail), latency and the four-state test (outside CI) |
| `make views-s6e`, `make model-accuracy-s6e`, `make s6e-picture` | Release 1.3's hand-off views, the check of its Liberty models, and the picture of the changed nets |
| `make ci-s6` | In CI: the derivative's patches and elaboration, its flow through global placement, the floorplan check and `signoff run --early` |
| `make kit-update` | The kit update's Liberty, placement RC and extraction rules under `build/kit_update/` |
| `make check-kit` | The kit update's files against the installed kit |
| `make check-eco` | An ECO database against the frozen one: no banned cell, macros and supply wiring unchanged |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `orc_cache` and its units |
| `tb/` | Testbench, reference model, macro models and the bench's make fragments |
| `model/` | Murphi models of the line protocol and the lookup pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library, per-block settings in `flow/orc_cache/` |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `runs/` | Run table and records |
| `scripts/` | Floorplan and scan target check, scan shift and four-state simulations |
| `eco/` | Kit update script and its check, the ECO stages, the replacement table and its proof, the ECO database check |
| `s6/` | Release 1.2: the derivative's RTL and bench patches, file list, sources and flow targets, bench targets |
| `eco/s6_eco/` | Release 1.3: RTL and bench patches, file list, the spare wiring, guide, checked route and final stages, the picture of the changed nets, make fragments |
| `flow/orc_cache_s6/` | The derivative's settings by stage, its floorplan and spare-cell scripts |
| `eco/eco2/` | Release 1.1: RTL, bench and model patches, the patched design's file list, synthesis, cone copy, repair and final stages, the held-wire route trial |
| `tests/cases/` | Bad inputs that the own checks must fail on |
