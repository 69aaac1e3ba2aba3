# NX cluster

The NX cluster is the net-exchange cluster of a logic-emulation accelerator.
Eight identical tiles in a 2x4 mesh each execute one 128-bit switch
instruction per core cycle from their own 256 x 128 schedule SRAM, moving
33-bit link words between neighbours and evaluating 32 gate lanes through a
3-input truth table. The schedule is compiled ahead of time, so the links have
no flow control. A configuration ring at 125 MHz loads the SRAMs and reads the
tiles' parity-error counters. The design is implemented in ASAP7 at 1.06 GHz
and is built at two levels: the tile `nx_tile`, hardened once and placed eight
times, and the cluster `nx_cluster`.

![Routed cluster: eight tiles, four SRAM columns, strips](doc/images/nx_cluster_routed.png)

**Status: signed off.** Both levels give SIGNOFF PASS with the installed
`signoff` command, and the project's own checks pass (flat timing across the
hierarchy, clock insertion and skew, scan shift, four-state reset runs, SLVT
share, floorplan and scan targets). The figures below come from the sign-off
runs R07 (tile) and R08 (cluster), whose figures runs/signoff.csv holds as of commit 090927a. The RTL is frozen at
commit 12151af; later RTL changes need a reason from a report, a review or a
failing test. The project's own open items stand in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 0.943 ns, tile, func / shift | met at SS | +1.1 ps / +549 ps | R07 |
| Hold, tile | met at SS and FF | +12.7 ps (FF) | R07 |
| Setup at 0.943 ns, cluster, func / shift | met at SS | +92.1 ps / +135.5 ps | R08 |
| Hold, cluster | met at SS and FF | +13.6 ps (FF) | R08 |
| Setup and hold flat across the hierarchy | met in both modes at SS and FF | setup +44.6 ps, hold +13.6 ps (func); +135.7 ps, +13.6 ps (shift) | R08, `make flat-timing` |
| Static drop at 1.25 x peak power | 3% per rail | 1.60% (tile 0.217% + top 1.061% at the workload, times 1.25) | R07, R08 |
| Static drop, tile share at the workload | 0.4% | 0.217% VDD, 0.157% VSS at 7.43 mW | R07 |
| Static drop, top share at the workload | 2.0% | 1.010% VDD, 1.061% VSS at 88.7 mW | R08 |
| Clock insertion delay to every flop | 595 ps | 442.5 ps (SS, flat) | R08, `make cluster-clock` |
| Clock skew across the cluster | 100 ps | 84.4 ps (SS, flat) | R08, `make cluster-clock` |
| SLVT share | 25% at each level | 1.7% tile, 14.9% top | R07, R08, `make slvt-tile slvt-cluster` |
| Tile pass-through latency | constant, at most 3 cycles | 2 cycles, testbench assertion | tile testbench |
| Register read to write-back | at most 4 cycles | 4 cycles, testbench assertion | tile testbench |
| Lane evaluations per cycle | at least 256 | 256 | R08, cluster workload |
| Tile utilization at the start | 54% | 53.6% after the scan swap | R02, floorplan check |

Both levels reach 100% line and branch coverage. The mutant check catches
30 of 30 at the tile and 29 of 30 at the cluster (20 of 20 in control logic
at each level). The tile holds 12,589 placed cells in 58.05 x 58.05 um; the
cluster holds 29,965 cells of its own and 90,984 in all levels, in
400 x 200 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference models and testbenches of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `scripts/` | the project's own checks and the CI targets |
| `signoff/` | sign-off settings and locked limits of both levels |
| `runs/` | run table and run records |

## Building

The build needs the OpenROAD flow scripts with the ASAP7 platform, Verilator,
KLayout, the installed `signoff` command (the project's sign-off), and the
synthesis tool, router, simulator and equivalence checker named in
`tools/README.rst`, which also says which tool runs each step.

| Command | Result |
|---|---|
| `make tile-final tile-views` | routed tile, GDS, DEF, LEF, Liberty views |
| `make cluster-final` | routed cluster, GDS with the tiles merged |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | both levels from a clean checkout, both sign-off runs and the project's own checks |
| `make ci` | the continuous-integration checks (the test command) |
| `signoff run signoff/nx_tile.toml` | sign-off of the tile |

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of both levels with the sign-off command, the tile's flow through
placement with its checks and equivalence proof, the early sign-off check of
both levels, and the floorplan check with two planted faults.
