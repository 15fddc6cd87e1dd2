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

The design is **not signed off**. Run signoff-1 took a clean clone of commit `23d70bd` by `make signoff` from RTL
to a routed block. Its route repair stage was stopped for time, and the GDS, the own checks and the full
`signoff run` in both modes were then run by hand on the routed database (`runs/signoff_1.rst`). Of its checks
25 pass, 6 have nothing to judge (antenna: the kit has no antenna rules), and slack, clocks and electrical fail.
DRC and LVS pass (DRC on 100 of 496 windows, as the command draws them). The misses are hold by at most
11.8 ps at FF, slew on the `scan_en` tree and on seven clock pins, each in `signoff/pending`. The own checks (scan shift through all nine chains,
four-state check, latency, SLVT share, floorplan and scan targets) pass on the final database and netlist.

RTL is **frozen** at commit `9f13f45`. From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 in every run | bench, `make latency` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | bench run `workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +27.6 ps at SS in `func`, +583 ps in `shift`, extracted | `signoff run`, run signoff-1 |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | -9.8 ps at SS, -11.8 ps at FF (29 endpoints) | `signoff run`, run signoff-1 |
| Range compare (t+4) | 118 ps of slack kept for the kit update (plan) | 126.9 ps, extracted | final stage report, run signoff-1 |
| 64-bit add (t+6) | 118 ps (plan) | 135.4 ps, extracted | final stage report, run signoff-1 |
| Byte-count loop (t+6) | 118 ps (plan) | 188.3 ps, extracted | final stage report, run signoff-1 |
| Port budgets and skew at port registers | 410, 470, 590 and 650 ps; APB 4 ns | met; `sdc`, `constrained`, `exceptions` and the port-skew items of `clocks` pass | `signoff run`, run signoff-1 |
| SLVT share | <= 32% of cells | 0.02% (7 of 32,930) | `flow/slvt_share.tcl`, run signoff-1 |
| Outline | 2:1, long west to east | core 298.08 x 149.04 um, die 302.40 x 153.36 um | `make check-floorplan` |
| Starting utilization | 52% | 51.9% at floorplan, 55% with taps after the tree | run signoff-1 |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` |
| Static IR drop | <= 2% per rail | 1.39% on VDD (9.7 mV), 1.25% on VSS (8.8 mV), at TT with the specified macro powers | `signoff run`, run signoff-1 |
| Cells | about 50,000 placed (estimate) | 22,634 synthesized, 32,930 placed at global routing with hold buffers | run signoff-1 |
| Scan | 8 chains on `clk`, 1 on `apb_clk` | 649 or 650 flops a chain on `clk`, 104 on `apb_clk` | `flow/scan_stitch.tcl`, run signoff-1 |
| Bench | every run passes | 12 of 12 runs | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100%, two unreachable state defaults excluded | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| Four-state check | no unknown control output after reset | pass, 596 samples | `make xcheck` |
| Protocol models | no error, under 5 minutes | pass, 70 s and 140 s | `make model` |

Figures that rest on the macros' typical-only Liberty views are estimates, and so are power and IR drop, whose
macro share is the specified figure. The IR drop is fed at the block's M9 supply pins, which stand for the top
level's grid. The range compare, 64-bit add and count-loop figures are the final stage's own report on the same
extracted wires as sign-off's.

## Open items

Each failing sign-off item stands in `signoff/pending`. The items below are open.

- Hold misses of up to 11.8 ps at FF, slew on the `scan_en` tree and on seven clock pins (`signoff/pending`).
  The route repair stage mends the hold misses but its incremental detailed route did not fit in the session,
  and it does not yet repair slew.
- Detailed routing takes 15 to 30 minutes an iteration (`runs/route_1.rst`). The fine supply grid on M5 and M6,
  with a V2 to V4 stack at every rail crossing, and the dense flop arrays of the line manager in the north-west
  are the suspected causes. Neither has been tested.
- Skew at port registers is 54.3 ps in the sign-off run, within its window of 5% of the period but with little
  room.
- The per-slot offset subtractors of the range compare use XOR and majority cells that the kit update bans. The
  stage keeps 126.9 ps on extracted wires, 9 ps above the 118 ps the plan keeps for the update.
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
| `make signoff` | The flow from RTL to GDS, the own checks and the full `signoff run` in both modes (about three hours at 4 threads, 8 for routing) |
| `make flow` | Synthesis, floorplan, power grid, placement, scan stitching, clock tree, global and detailed route, route repair, final views and GDS into `build/orc_cache/` |
| `make own-checks` | Scan shift simulation, four-state check, latency, SLVT share, floorplan and scan targets on the final database |
| `make bench-all` | All bench runs in Verilator |
| `make bench-cover` | Probe build that shows the review's count-bank alignments are reached |
| `make model` | Both Murphi protocol models (outside CI) |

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
