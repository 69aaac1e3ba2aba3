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

![Placed cluster: eight tiles, four SRAM columns, strips](doc/images/nx_cluster_placed.png)

**Status: not signed off.** The tile is routed and passes the sign-off
command's timing, layout, DRC and LVS checks and its function checks; its
power and drop checks wait on the workload. The cluster is placed; its clock
tree and routing are in progress. Open items are listed in `signoff/pending`.
Figures below come from commit 5bc5265 unless a row names another run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, tile, both modes | 0.943 ns at SS | +1.1 ps (func), +549 ps (shift) | R04, routed, sign-off |
| Hold, tile, both modes | 0 ps at SS and FF | +12.7 ps (FF) | R04 |
| Core clock, setup, cluster | 0.943 ns at SS | +46.1 ps placed, ideal clocks | R03 |
| Hold, cluster | 0 ps | -6.4 ps placed, before hold repair | R03 |
| Flat setup and hold across the hierarchy | met | not measured yet | |
| Static drop, tile share | 0.4% at the workload's power | 0.381% VDD, 0.336% VSS, estimate at assumed activity | R04 |
| Static drop, top share | 2.0% | not measured yet | |
| Clock insertion delay | at most 595 ps to every flop | 189 ps mean inside the tile at SS; cluster not built | R04 |
| Clock skew across the cluster | at most 100 ps | 35 ps inside the tile; cluster not built | R04 |
| SLVT share | at most 25% at each level | 1.7% tile, 14.6% top (placed) | R04, R03 |
| Tile pass-through latency | constant, at most 3 cycles | 2 cycles, bench assertion | tile testbench |
| Register read to write-back | at most 4 cycles | 4 cycles, bench assertion | tile testbench |
| Lane evaluations per cycle | at least 256 | not measured yet | |
| Tile utilization at the start | 54% | 53.6% after the scan swap | R02 |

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
KLayout, the installed `signoff` command, and the synthesis tool, router,
simulator and equivalence checker named in `tools/README.rst`.

| Command | Result |
|---|---|
| `make tile-final tile-views` | routed tile, GDS, DEF, LEF, Liberty views |
| `make cluster-place` | placed cluster |
| `make ci` | the continuous-integration checks (the test command) |
| `signoff run signoff/nx_tile.toml` | sign-off of the tile |

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of both levels with the sign-off command, the tile's flow through
placement with its checks and equivalence proof, the early sign-off check of
both levels, and the floorplan check with two planted faults.
