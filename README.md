# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while bytes landed are
counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link, and software
can release a queue pair whose reads will never complete. The block is hardened flat on ASAP7 at 850 MHz with 24
SRAM macros.

![orc_cache after global routing](doc/images/orc_cache_global_route.png)

The picture shows the block of run signoff-1 (commit `23d70bd`) after global routing, drawn from its database by
`flow/picture.tcl` and `flow/picture.py` and copied into `doc/images/`: macros blue, scan flops orange, other
cells green, pins red. Headers enter west and descriptors leave east. The twelve 256x128 macros form the middle
row in mirrored pairs, range banks west and landing banks east, with the tag banks at the west edge and the count
banks along the north edge. The line manager's flop arrays sit in the north-west.

## Status

The design is **not signed off**. It has been taken from a clean clone of commit `23d70bd` by `make signoff`
through scan stitching, the clock tree and global routing, where setup and hold are met on estimated wires, and
into detailed routing (run signoff-1). Detailed routing takes 15 to 30 minutes an iteration on this block, and
run signoff-1 finished detailed routing with no violation after its seventh iteration. Extracted, it met setup (+27.3 ps at SS) and missed hold by 11.8 ps at FF, which the route repair stage then repaired with 208 changed cells and an incremental detailed route. The sign-off checks that need no routed wires have passed on run signoff-1's globally routed
database: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros and grid (14 of 14). Routing, antenna, power, IR drop, DRC, LVS and all timing checks on extracted
parasitics had not been judged by the sign-off command when these figures were written.

RTL is **frozen** at commit `9f13f45`. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 in every run | bench, `make latency` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | bench run `workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +9.7 ps at global routing, built tree, estimated wires | run signoff-1 |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | +11.8 ps at SS, +7.6 ps at FF, same stage | run signoff-1 |
| Range compare (t+4) | 118 ps of slack kept for the kit update (plan) | 75.6 ps at global routing | run signoff-1 |
| 64-bit add (t+6) | 118 ps (plan) | 130.5 ps at global routing | run signoff-1 |
| Byte-count loop (t+6) | 118 ps (plan) | 150.6 ps at global routing | run signoff-1 |
| Port budgets | 410, 470, 590 and 650 ps; APB 4 ns | in `constraints/func.sdc`; `sdc`, `constrained` and `exceptions` pass | `signoff --early` in CI |
| SLVT share | <= 32% of cells | 0.02% (7 of 32,930) | `flow/slvt_share.tcl`, run signoff-1 |
| Outline | 2:1, long west to east | core 298.08 x 149.04 um, die 302.40 x 153.36 um | `make check-floorplan` |
| Starting utilization | 52% | 51.9% at floorplan, 55% with taps after the tree | run signoff-1 |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` |
| Static IR drop | <= 2% per rail | not yet measured by sign-off; the flow's estimate on the placed design was 1.7% | doc/plan.rst section 7.3 |
| Cells | about 50,000 placed (estimate) | 22,634 synthesized, 32,930 placed at global routing with hold buffers | run signoff-1 |
| Scan | 8 chains on `clk`, 1 on `apb_clk` | 649 or 650 flops a chain on `clk`, 104 on `apb_clk` | `flow/scan_stitch.tcl`, run signoff-1 |
| Bench | every run passes | 12 of 12 runs | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100%, two unreachable state defaults excluded | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| Four-state check | no unknown control output after reset | pass, 596 samples | `make xcheck` |
| Protocol models | no error, under 5 minutes | pass, 70 s and 140 s | `make model` |

Figures that rest on the macros' typical-only Liberty views are estimates. The IR drop is fed at the block's
M9 supply pins, which stand for the top level's grid.

## Open items

Each failing sign-off item will stand in `signoff/pending` once the full run has been made. The items below
are open.

- The full `signoff run` in both modes on the routed GDS, and with it the routing, antenna, power, IR drop, DRC, LVS and timing checks on extracted parasitics.
- Detailed routing takes 15 to 30 minutes an iteration (`runs/route_1.rst`). The fine supply grid on M5 and M6,
  with a V2 to V4 stack at every rail crossing, and the dense flop arrays of the line manager in the north-west
  are the suspected causes. Neither has been tested.
- Port registers lie from 22 ps before to 59 ps after their clock's mean at SS in the flow's estimate after the
  tree, close to the sign-off clocks check's window.
- The range compare keeps 75.6 ps at global routing, under the 118 ps that the plan keeps for the kit update,
  and the per-slot offset subtractors use XOR and majority cells that the update bans.
- The tree needs 6,559 hold buffers, about 3,000 of them on the scan inputs of neighbouring flops. Ordering the
  chains along the tree's leaves was not tried.
- The line manager's flop arrays sit in the north-west, not in the south band the plan names, with no fence.
- Three mutants survive: a clock inversion of one set-state gate, one line bit of the hold-list compare, and the
  allocator's CAPTURE term. By the bench author's reading none changes what the ports see.
- A release started by the block itself on an error response is not built. Software releases a queue pair by
  APB after an `error` or `overrun` descriptor.
- A stray header of a newly refilled queue pair inside the held range of the evicted one reads `duplicate`
  rather than `miss`. In-contract traffic cannot reach it.
- The hand-off abstracts for integration (LEF and Liberty) are not built yet.
- The locked limit `cells = 100000` says it is twice a planned 50,000. The plan now corrects the size to about
  33,000 placed cells, and the limit was left as it stands.

## Use

The project needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants by `signoff`, the flow through global placement, the floorplan check and `signoff --early` |
| `make signoff` | The flow from RTL to GDS, the own checks and the full `signoff run` in both modes (about two and a half hours at 4 and 8 threads) |
| `make flow` | Synthesis, floorplan, power grid, placement, scan stitching, clock tree, global and detailed route, route repair, final views and GDS into `build/orc_cache/` |
| `make own-checks` | Scan shift simulation, four-state check, latency, SLVT share, floorplan and scan targets on the final database |
| `make bench-all` | All bench runs in Verilator |
| `make bench-cover` | Probe build that shows the review's count-bank alignments are reached |
| `make model` | Both Murphi protocol models (outside CI) |
| `make picture-route` | The routed layout picture from the final DEF |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `orc_cache` and its units |
| `tb/` | Testbench, reference model, macro models and the bench's make fragments |
| `model/` | Murphi models of the line protocol and the lookup pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library, per-block settings in `flow/orc_cache/` |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | Run table and records |
| `scripts/` | Floorplan and scan target check, scan shift and four-state simulations |
