# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while bytes landed are
counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link, and software
can release a queue pair whose reads will never complete. The block is hardened flat on ASAP7 at 850 MHz with 24
SRAM macros.

![orc_cache routed](doc/images/orc_cache_routed.png)

The picture shows the routed block of run signoff-2, drawn from its GDS by `flow/routed_picture.py` (`make
routed-picture`) and copied into `doc/images/`: macros light blue, signal wires M2 blue, M3 red, M4 green, M5
orange, M6 purple and M7 teal, the supply grid faint grey. Headers enter west and descriptors leave east. The
twelve 256x128 macros form the middle row in mirrored pairs, range banks west and landing banks east, with the
tag banks at the west edge and the count banks along the north edge. The line manager's flop arrays sit in the
north-west.

## Status

The frozen block is **not signed off**. Run signoff-2 took a clean clone of commit `2586333` by `make signoff`
from RTL to a routed block with no router violation, and its route repair, final views and GDS ran from commit
`44a6d44` in the same clone after the route repair stage was fixed (`runs/signoff_2.rst`). On extracted wires it
meets setup and hold at every corner, clock slew and the `scan_en` tree's slew, with no routed repair: the route
repair stage mended 7 hold endpoints by swapping 8 cells to RVT. The sign-off run found two faults of the last
stages. Both are fixed in the flow. A check run (`signoff run --only routing,lvs`) on the final database rebuilt
from the same routed database by the fixed stages in a clone of commit `f4407b8` passed both:

- routing: the route repair stage saved its database after extraction, which drops every wire's patches, so the
  routing check counted 14,913 minimum-area and 2,911 corner-spacing markers. The stage now applies its swaps to
  the routed database as written (commit after `44a6d44`).
- lvs: four short M2 end segments of the database were dropped from the GDS by the DEF reader that streams it.
  `flow/gds.py` now reads with joined paths, which clears the reader's warnings.

It also failed static IR drop on VSS, 2.14% against 2%, at a clock buffer in the count strip at the north edge.
The cause is the grid change of this run, which took M5 to 10.8 um over the standard cells (run signoff-1 read
1.25%). That item is open in `signoff/pending`, with no fix yet.

Slack, clocks, electrical, equivalence, placement, grid, crossings, power, bench and coverage pass in that run.
The own checks (scan shift through all nine chains, four-state check, latency, SLVT share, floorplan and scan
targets) pass on the final database.

RTL is **frozen** at commit `9f13f45`. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The kit update (ECO on the frozen routed database) has its update
script, its checks and its sign-off configuration (`make kit-update`, `make check-kit`, `make check-eco`,
`signoff/orc_cache_eco.toml`). Its ECO stages have not landed and the ECO has not been run, so no ECO database
exists and `signoff/orc_cache_eco.toml` has not been run.

The table below gives the targets against run signoff-2 unless it names another run.

| Target | Specification | Frozen block | Source |
|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 in every run | bench, `make latency` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | bench run `workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | met; +60.3 ps at SS extracted (final stage report) | `signoff run` |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | met; +5.0 ps at FF, +16.7 ps at SS extracted (final stage report) | `signoff run` |
| Clock slew at register clock pins, TT | <= 60 ps | met; at most 52.3 ps at TT on extracted wires | `signoff run`, clocks |
| Slew, capacitance | library limits (0.32 ns) | met; SE pins at most 131.5 ps at SS | `signoff run`, electrical |
| Range compare (t+4) | 118 ps of slack kept for the kit update (plan) | 103.9 ps, extracted: missed | final stage report |
| 64-bit add (t+6) | 118 ps (plan) | 64.9 ps, extracted: missed | final stage report |
| Byte-count loop (t+6) | 118 ps (plan) | 160.0 ps, extracted | final stage report |
| Port budgets and skew at port registers | 410, 470, 590 and 650 ps; APB 4 ns; skew within 58.8 ps | met; `sdc`, `constrained`, `exceptions` and `clocks` pass | `signoff run` |
| SLVT share | <= 32% of cells | passes (`make own-checks`) | `flow/slvt_share.tcl` |
| Outline | die 45,910 to 46,840 um2, 2:1 | die 302.40 x 153.36 um (46,376 um2) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` |
| Static IR drop | <= 2% per rail | VDD passes; VSS 2.14% (15 mV) in the count strip: missed | `signoff run` |
| Routing, DRC and LVS | no class of error beyond a stock block's | routing and LVS pass on the rebuilt final database (check run after signoff-2); DRC not finished in run signoff-2 | `signoff run --only routing,lvs` |
| Cells | about 50,000 placed (estimate) | 29,809 placed at global routing, 3,868 + 777 hold buffers | run signoff-2 |
| Scan | 8 chains on `clk`, 1 on `apb_clk` | 649 or 650 flops a chain on `clk`, 104 on `apb_clk`, ordered by clock leaf | `make own-checks` (scan shift) |
| Bench | every run passes | 12 of 12 runs | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100%, two unreachable state defaults excluded | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor proved equal at the ports | `signoff run --only mutants`, `make mutant-proofs` |
| Four-state check | no unknown control output after reset | pass | `make xcheck` |
| Protocol models | no error, under 5 minutes | pass, 70 s and 140 s | `make model` |

Figures that rest on the macros' typical-only Liberty views are estimates, and so are power and IR drop, whose
macro share is the specified figure. The IR drop is fed at the block's M9 supply pins, which stand for the top
level's grid. The stage figures are the final stage's own report on the same extracted wires as sign-off's.

## Open items

- Routing and LVS of run signoff-2: both faults are fixed in the flow and passed a check run on the rebuilt final
  database. A full `make signoff` from a clean checkout has not run since.

- The plan keeps 118 ps of setup slack at SS on the range compare, the 64-bit add and the byte-count loop for the
  kit update. Run signoff-2 keeps 103.9 and 64.9 ps on the first two. The worst add path starts at
  `u_address.r6_base[14]`, a flop that the route repair's hold step swapped to RVT and whose output drives 21 fF;
  the add read 39.3 ps already at global route against 130.5 ps in run signoff-1. The kit update will reach these
  stages first.
- The route repair's fallback, a routed repair after adding cells, does not work on this block: the detailed
  router routes every net again from its guide on top of the kept wires and met 494,000 violations
  (`runs/signoff_2.rst`). Hold is mended by Vt swaps instead, which need no new wire.
- Run signoff-2 was continued in its clone after the route repair stage was fixed three times, once with a stage
  stamp set back by hand (`runs/signoff_2.rst`). One `make signoff` from a clean checkout of the present commit
  has not been run.
- Static IR drop on VSS is 2.14% against 2% after the sparser M5 over the standard cells. The count strip at
  the north edge needs denser straps again, and that grid is the one the kit update must keep.
- Detailed routing takes about 100 minutes. Halving the M5 straps over the standard cells cut a trial's first
  iteration by a third of its processor time (`runs/route_4.rst`), but the whole route of run signoff-2, with 7%
  more wire, took as long as before. The line manager's packed flop arrays in the north-west are the untested
  suspect.
- Port-register skew passes, but the tree stage measured port registers up to 57.5 ps from the mean at SS,
  close to the 58.8 ps window.
- The line manager's flop arrays sit in the north-west, not in the south band the plan names, with no fence.
- Mutants: 29 of 30 are caught (`runs/mutants_2.rst`). The one left, the allocator's CAPTURE term stuck at 1,
  is proved by `make mutant-proofs` to change no port, but the sign-off command still lists it.
- The kit update ECO: update script, checks and sign-off configuration have landed; the ECO stages, the ECO run,
  its sign-off and release 1.0 have not.
- Hand-off views (`make views`) were built on a copy of run signoff-1's database only (`doc/integration.rst`).
  The Liberty models read up to 26 ps optimistic on input checks and 119 ps on early clock-to-output at SS
  against the block's own timing, so timing across the block's edge is signed off flat.
- A release started by the block itself on an error response is not built. Software releases a queue pair by
  APB after an `error` or `overrun` descriptor.
- A stray header of a newly refilled queue pair inside the held range of the evicted one reads `duplicate`
  rather than `miss`. In-contract traffic cannot reach it.

## Use

The project needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants by `signoff`, the flow through global placement, the floorplan check and `signoff --early` |
| `make signoff` | The flow from RTL to GDS, the own checks and the full `signoff run` in both modes, recorded in `runs/signoff.csv` (about three hours at 4 threads, 8 for routing) |
| `make flow` | Synthesis, floorplan, power grid, placement, scan stitching, clock tree, global and detailed route, route repair, final views and GDS into `build/orc_cache/` |
| `make own-checks` | Scan shift simulation, four-state check, latency, SLVT share, floorplan and scan targets on the final database |
| `make bench-all` | All bench runs in Verilator |
| `make bench-cover` | Probe build that shows the review's count-bank alignments are reached |
| `make model` | Both Murphi protocol models (outside CI) |
| `make mutant-proofs` | Port-equivalence proof of the surviving mutant |
| `make routed-picture` | The routed block drawn from its GDS |
| `make views` | Hand-off views of the frozen and the ECO database |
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
| `eco/` | Kit update script, its check, the ECO database check |
