# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while bytes landed are
counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link, and software
can release a queue pair whose reads will never complete. The block is hardened flat on ASAP7 at 850 MHz with 24
SRAM macros.

![orc_cache routed](doc/images/orc_cache_routed.png)

The picture shows the routed block of run signoff-4, drawn from its GDS by `flow/routed_picture.py` (`make
routed-picture`) and copied into `doc/images/`: macros light blue, signal wires M2 blue, M3 red, M4 green, M5
orange, M6 purple and M7 teal, the supply grid faint grey. Headers enter west and descriptors leave east. The
twelve 256x128 macros form the middle row in mirrored pairs, range banks west and landing banks east, with the
tag banks at the west edge and the count banks along the north edge. The line manager's flop arrays sit in the
north-west.

## Status

The frozen block is **not signed off**. Run signoff-4 took a clean clone of commit `7e2038b` through `make
signoff-frozen THREADS=6 ROUTE_THREADS=10` (the frozen half of `make signoff`), with nothing done by hand to the
flow (`runs/signoff_4.rst`). Every check of `signoff run` passed but one: port skew at one of 643 port registers,
`u_lookup.match_mtu[2]`, whose clock arrives 72.0 ps after the mean at SS against a window of 58.8 ps (run
signoff-3 read 56.7 ps at most). That item stands in `signoff/pending`, its cause not yet analysed. Setup and hold
at every corner in both modes, clock slew, slew and capacitance, static IR, routing, LVS, equivalence, power, DRC
(0 violations), bench, coverage, mutants and gate-level simulation pass, and so do the own checks (floorplan and
scan targets, SLVT share, scan shift through all nine chains, four-state check, latency). The figures below come
from that run unless they name another.

Closure since run signoff-1 (`runs/signoff_2.rst` to `runs/signoff_4.rst`): hold is repaired with guards at
macro inputs and port registers and mended on extracted wires by Vt swaps; the `scan_en` tree is designed by
region; wide clock leaves are split; the chains are ordered by clock leaf; the supply grid is that of run
signoff-1 again, since M5 at 10.8 um over the standard cells failed static IR; and a stage guard keeps setup
margin on the range compare, the 64-bit add and the count loop. The two guards' uncertainty fault that cost
run signoff-3 its hold is fixed.

RTL is **frozen** at commit `9f13f45`. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. None has been made.

The kit update (ECO on the frozen routed database) is **not signed off**. Its update script, checks, ECO stages
and sign-off configuration are in `eco/` and `signoff/orc_cache_eco.toml`, and `make signoff` runs the ECO after
the frozen block (`make signoff-eco`). The ECO has not run on a signed-off frozen database, since none exists yet.
Trial eco-2 took it through every stage on run signoff-2's database, whose grid fails static IR
(`runs/eco_2.rst`): the 1,757 banned instances were replaced by 4,006 proven cells, the block was routed again
with no router violation, and sign-off on a copy of the ECO configuration pointed at the trial passed equivalence,
frozen items, setup and hold at every corner, routing, LVS, DRC and power. It failed slew on four landing-select
inputs (324 to 356 ps against 320 ps), which the ECO's repair now covers with a larger margin, not yet run, and
static IR on VSS (2.15%) from the frozen grid of that run. Release 1.0 has not been made.

The table below gives the targets against run signoff-4 (frozen block) and trial eco-2 (kit update on run
signoff-2's database).

| Target | Specification | Frozen block, run signoff-4 | Kit update, trial eco-2 | Source |
|---|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 in every run | same RTL | bench, `make latency` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | same RTL | bench run `workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | met; +46.7 ps at SS extracted (final stage report); slack check passes | +18.2 ps (flow), slack check passes | `signoff run` |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | met; +5.1 ps at FF and +20.6 ps at SS extracted, after 13 Vt swaps; slack check passes | +0.4 ps at FF (flow), slack check passes | `signoff run` |
| Clock slew at register clock pins, TT | <= 60 ps | met; 48.9 ps at most (sign-off clocks figure) | clocks check passes | `signoff run`, clocks |
| Slew, capacitance | library limits (0.32 ns) | electrical check passes | 4 pins at 324 to 356 ps: missed | `signoff run`, electrical |
| Range compare (t+4) | 118 ps of slack kept for the kit update (plan) | 145.6 ps, extracted | 18.2 ps | final stage report |
| 64-bit add (t+6) | 118 ps (plan) | 106.1 ps, extracted: missed; 227.6 ps after the SLVT step of commit `9a19668` on the same routed database, not signed off | 32.0 ps | final stage report |
| Byte-count loop (t+6) | 118 ps (plan) | 164.0 ps, extracted | 105.5 ps | final stage report |
| Port budgets and skew at port registers | 410, 470, 590 and 650 ps; APB 4 ns; skew within 58.8 ps | budgets met (`sdc`, `constrained`, `exceptions` pass); port skew 72.0 ps at one register: missed, in `signoff/pending` | clocks check passes | `signoff run` |
| SLVT share | <= 32% of cells | 0.1% (21 cells) | not run | `flow/slvt_share.tcl` |
| Outline | die 45,910 to 46,840 um2, 2:1 | die 302.40 x 153.36 um (46,376 um2) | unchanged (frozen check) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7, M8 and M9 unchanged | `make check-floorplan`, frozen check |
| Static IR drop | <= 2% per rail | 1.39% on VDD, 1.25% on VSS at TT | VSS 2.15% on signoff-2's grid: missed | `signoff run` |
| Routing, DRC and LVS | no class of error beyond a stock block's | routing, DRC (0 violations) and LVS pass | routing and LVS pass, DRC passes | `signoff run` |
| Banned cells (kit update) | none | n/a | 0 of 1,757 left | `make check-eco` |
| Cells | about 50,000 placed (estimate) | 29,894 placed at global routing, 3,868 hold buffers after the tree | 32,098 | run records |
| Scan | 8 chains on `clk`, 1 on `apb_clk` | 649 or 650 flops a chain on `clk`, 104 on `apb_clk`, ordered by clock leaf; shift passes | not run | `make own-checks` (scan shift) |
| Power at TT, workload | estimate | 144.2 mW at TT, 138.0 mW of it the macros' specified figure | power check passes | `signoff run` |
| Bench | every run passes | 16 of 16 items | same RTL | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100%, two unreachable state defaults excluded | same RTL | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor proved equal at the ports | same RTL | `signoff run --only mutants`, `make mutant-proofs` |
| Four-state check | no unknown control output after reset | pass | same RTL | `make xcheck` |
| Protocol models | no error, under 5 minutes | pass, 70 s and 140 s | same RTL | `make model` |

Figures that rest on the macros' typical-only Liberty views are estimates, and so are power and IR drop, whose
macro share is the specified figure. The IR drop is fed at the block's M9 supply pins, which stand for the top
level's grid. The stage figures are the final stage's own report on extracted wires; sign-off's worst setup
path (an input port path) read +28.0 ps, 18.7 ps below the flow's own worst setup, and sign-off's hold +5.1 ps at FF (run signoff-4).

## Open items

- Port skew: one port register, `u_lookup.match_mtu[2]`, 72.0 ps from the mean at SS in run signoff-4, against
  58.8 ps; `signoff/pending` holds it. Its cause has not been analysed.
- The plan keeps 118 ps of setup slack at SS on the range compare, the 64-bit add and the byte-count loop for the
  kit update. Run signoff-4 kept 145.6 and 164.0 ps on the first and last, and 106.1 ps on the add, which lost
  18.8 ps from global route to the extracted wires. The route repair's SLVT step (commit `9a19668`) took the add
  to 227.6 ps on that run's routed database in a scratch folder; no signed-off run has it yet. The landing
  select, which no plan margin covers, fell to 60.1 ps.
- No `make signoff` from a clean checkout has given SIGNOFF PASS. The next one is of the present commit, and
  takes about 2 h 40 min for the frozen block at 6 threads (10 for routing), plus the ECO.
- Detailed routing takes 84 to 99 minutes at 10 threads (runs signoff-3 and signoff-4). The sparser M5 grid
  failed static IR and was taken back; the line manager's packed flop arrays are the untested suspect.
- The kit update ECO has not run on a signed-off database, and `make signoff-eco` has not run. Trial eco-2 on run
  signoff-2's database failed slew at four landing-select inputs; the ECO repair's slew margin is now 20%, not
  yet run. Each ECO route is a full detailed route, about as long as the frozen block's, because routing only the
  changed nets among held wires failed the routing check (`runs/eco_1.rst`). Views of an ECO database, DR-9's
  figure on a signed-off ECO and release 1.0 (`signoff run --release`) are not done.
- `make views` remakes the flow when given another thread count than the run that built the database: it
  rebuilt run signoff-4's stages from the floorplan at 2 threads until it was stopped (the final database, its
  DEF, netlist, SPEF and GDS were not touched, and the rewritten synthesis netlist is equal to the one before).
  Give it the thread counts of the run. Views of run signoff-4 were therefore not built; they exist only for a
  copy of run signoff-1's database (`doc/integration.rst`). Their Liberty models read up to 26 ps optimistic on
  input checks and 119 ps on early clock-to-output at SS against the block's own timing.
- Port-register skew passed run signoff-3 at 56.7 ps, close to the 58.8 ps window.
- The line manager's flop arrays sit in the north-west, not in the south band the plan names, with no fence.
- Mutants: 29 of 30 are caught (`runs/mutants_2.rst`). The one left, the allocator's CAPTURE term stuck at 1,
  is proved by `make mutant-proofs` to change no port, but the sign-off command still lists it.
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
| `make signoff` | `make signoff-frozen`, then `make signoff-eco`; fails if either fails |
| `make signoff-frozen` | The flow from RTL to GDS, the own checks and the full `signoff run` of `signoff/orc_cache.toml` in both modes, recorded in `runs/signoff.csv` (about 2 h 40 min at 6 threads, 10 for routing) |
| `make signoff-eco` | The kit update's ECO on the frozen final database, its own checks and `signoff run` of `signoff/orc_cache_eco.toml`, recorded |
| `make eco` | The ECO stages alone, into `build/orc_cache_eco/` |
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
| `eco/` | Kit update script and its check, the ECO stages, the replacement table and its proof, the ECO database check |
| `tests/cases/` | Bad inputs that the own checks must fail on |
