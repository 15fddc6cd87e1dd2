# orc_cache

`orc_cache` is the read-response context cache of the requester in a dual-port 800G RDMA NIC, one instance per
port. The send engine posts each RDMA read over a 160-bit valid/ready link, and the block gives the read one of
eight slots in its queue pair's line. Every 96-bit response header is matched by QPN and PSN range and leaves
exactly 9 cycles later as a 128-bit descriptor with the landing address of its payload, while bytes landed are
counted per read. Queue-pair contexts are written back and refilled over a 128-bit context link. The block is
hardened flat on ASAP7 at 850 MHz with 24 SRAM macros.

![Placed orc_cache](doc/images/orc_cache_placed.png)

The picture shows the placed block (figures from commit `FIGURE_COMMIT`): headers enter west, descriptors leave
east, the twelve 256x128 macros form the middle row, and the count banks sit along the north edge.

## Status

The design is **not signed off**. It is placed with timing met at the slow corner; clock tree, routing and the
full sign-off run are the next work. RTL is not frozen.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Descriptor latency | exactly 9 cycles | 9 | bench run `test=workload` |
| Sustained header rate | 1 every 2 cycles | 2.0 cycles per header | bench run `test=workload` |
| Setup at SS, 5% OCV, 35 ps uncertainty | WNS >= 0 | PLACE_WNS (placement, ideal clocks) | runs/place_2.rst |
| Range compare, 64-bit add, count loop | >= 118 ps slack | PLACE_STAGES | runs/place_2.rst |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | not measured (no clock tree yet) | |
| SLVT share | <= 32% of cells | PLACE_SLVT | `make slvt-share` |
| Outline | 2:1, west to east | 298.08 x 149.04 um core | `make check-floorplan` |
| Starting utilization | 52% | 51.8% | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 set in the flow | `make check-floorplan` |
| Static IR drop | <= 2% per rail | 1.7% (flow estimate, placed) | doc/plan.rst section 7.3 |
| Cells | about 50,000 placed (estimate) | PLACE_CELLS placed, without taps | runs/place_2.rst |
| Mutants | 26 of 30, 14 of 20 | MUTANTS | `signoff run --only mutants` |

## Open items

The items below are open, and each failing sign-off item stands in `signoff/pending`.

- Clock tree, routing, GDS and the full sign-off run in both modes.
- Scan chains are swapped to scan flops but not stitched.
- The block is about half the planned size at `SLOTS = 8`, the largest allowed, and the plan corrects the size.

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
