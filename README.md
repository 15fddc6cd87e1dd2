# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while bytes landed are
counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link. The block is
hardened flat on ASAP7 at 850 MHz with 24 SRAM macros.

![Placed orc_cache](doc/images/orc_cache_placed.png)

The picture shows the placed block of run place-4 (commit `c5678a9`), drawn by `make picture` (`flow/picture.tcl`
and `flow/picture.py`) and copied into `doc/images/`. Headers enter west and descriptors leave east. The twelve
256x128 macros form the middle row in mirrored pairs, range banks west and landing banks east, with the tag banks
at the west edge and the count banks along the north edge.

## Status

The design is **not signed off**. It is placed with setup met at the slow corner, and clock tree, routing and
the full sign-off run are the next work. RTL is not frozen. All figures below come from commit `c5678a9`: the
bench and mutants from `make ci`, the layout figures from run place-4 (`runs/place_3.rst`), made with
`make place` in a clean clone of that commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 | bench run `test=workload` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | bench run `test=workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | +119.1 ps, ideal clocks, placement | run place-4 |
| Range compare (t+4) | >= 118 ps slack | 119.1 ps at placement | run place-4 |
| 64-bit add (t+6) | >= 118 ps slack | 217.6 ps at placement | run place-4 |
| Byte-count loop (t+6) | >= 118 ps slack | 212.6 ps at placement | run place-4 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | -12.9 ps at FF, ideal clocks, before the tree | run place-4 |
| SLVT share | <= 32% of cells | 0.9% | `make slvt-share`, run place-4 |
| Outline | 2:1, long west to east | core 298.08 x 149.04 um, die 302.40 x 153.36 um | `make check-floorplan` |
| Starting utilization | 52% | 51.7% at floorplan | `make check-floorplan` |
| Pin sides, macro rows, halos | as the plan | pass | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | `make check-floorplan` |
| Static IR drop | <= 2% per rail | 1.7% (flow's own estimate on the placed design) | doc/plan.rst section 7.3 |
| Cells | about 50,000 placed (estimate) | 22,619 placed without taps, 21,760 synthesized | run place-4 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| Protocol models | no error, under 5 minutes | pass, 9 s and 149 s | `make model` |

The IR figure is the flow's static solver, not the sign-off check, and figures that rest on the macros'
typical-only Liberty views are estimates. Hold, clock skew, port budgets after the tree, IR drop, DRC and LVS
have not been measured by the sign-off command yet.

## Open items

The items below are open, and each failing sign-off item stands in `signoff/pending`.

- Clock tree, routing, GDS and the full sign-off run in both modes, with `make signoff`.
- Scan chains are swapped to scan flops but not stitched, and the scan shift simulation is not written.
- Coverage is not yet run in CI, and RTL freeze is not declared.
- The block is about half the planned size at `SLOTS = 8`, the largest allowed. The plan corrects the size to
  about 28,000 placed cells, and no logic is added to reach a size.
- The range compare keeps 119.1 ps at placement, only 1 ps above the 118 ps it must keep at sign-off, and the
  per-slot offset subtractors add XOR and majority cells that the kit update bans.
- The line manager's flop arrays are placed north-west, not in the south band the plan names.
- Three mutants over all modules and one in control survive (`runs/mutants_1.rst`).
- A stray header of a newly refilled queue pair inside the held range of the evicted one would read `duplicate`
  rather than `miss`. In-contract traffic cannot reach it, since no read of the new queue pair is live yet.

`signoff/pending` is not needed yet: every check that CI runs passes.

## Use

The project needs Yosys, OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Rumur (Debian package `rumur`) runs the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules and mutants by `signoff`, the flow through global placement, the floorplan check and `signoff --early` |
| `make flow` | Synthesis, floorplan, power grid and placement into `build/orc_cache/` |
| `make bench-all` | All bench runs in Verilator |
| `make model` | Both Murphi protocol models (outside CI) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `orc_cache` and its units |
| `tb/` | Testbench, reference model and macro models |
| `model/` | Murphi models of the line protocol and the lookup pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow library, per-block settings in `flow/orc_cache/` |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | Run table and records |
| `scripts/` | Floorplan and scan target check |
