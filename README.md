# NX cluster

The NX cluster is the net-exchange cluster of a logic-emulation accelerator.
Eight identical tiles in a 2x4 mesh each execute one 128-bit switch
instruction per core cycle from their own 256 x 128 schedule SRAM, moving
33-bit link words between neighbours and evaluating 32 gate lanes through a
3-input truth table. The schedule is compiled ahead of time, so the links have
no flow control. A configuration ring at 125 MHz loads the SRAMs and reads the
tiles' parity-error counters. The design is implemented in ASAP7 at 1.06 GHz
and is built at two levels: the tile `nx_tile`, hardened once and placed eight
times, and the cluster `nx_cluster`, 400 x 200 um, which abuts copies of
itself on every side.

![Routed cluster: eight tiles, four SRAM columns, strips](doc/images/nx_cluster_routed.png)

**Status: signed off, release 1.0.** Both levels give SIGNOFF PASS with the
installed `signoff` command against the locked limits, outline goals
included, and the project's own checks pass (flat timing across the
hierarchy, clock insertion and skew, chip-level hops between abutted
clusters, scan shift and four-state runs of both routed netlists, SLVT share,
exceptions, floorplan and scan targets). Release 1.0 is commit 3868ef4: run
R14 built it with `make signoff` from a clean checkout with an empty build
folder and ran both sign-off runs with `--release`, which passed with every
figure equal to those of runs R12 (tile) and R13 (cluster) given below. The
RTL is frozen at commit 7901d7a, which carries the fixes of review rows T2 and
T3; later RTL changes need a reason from a report, a review or a failing
test. `signoff/pending` held no open item at release 1.0. `doc/release_notes.rst` lists the
release's contents and what is known and left as it is.

Commits after release 1.0 work toward release 1.1, which cuts the repair and
hold buffers and the power (run records R16 and R17): hold repair with delay
cells and margins measured on release 1.0, the SRAM clocks hung one tree level
higher, the router's coupling cure off at the top, power recovery after the
clock tree and a slower leaf slew in the tile's tree. Run R17 (commit
8d932bd, recorded into `runs/signoff.csv`) gave SIGNOFF PASS at both levels
with 18,699 repair and hold buffers in the whole cluster against 34,872, but
it is not a release: the workload's power is 85.6 mW against the target of
84.0 mW, and `make cluster-clock` fails with a skew of 118.5 ps, because the
SRAMs now arrive before the flops (both in `signoff/pending`). The tables
below are those of release 1.0.

| Release | Commit | Command, from a clean checkout with an empty build folder | Threads | Run |
|---|---|---|---|---|
| 1.0 | 3868ef4 | `make signoff THREADS=8 SIGNOFF_FLAGS="-j 6 --release"` | 8 | R14 |
| 1.1 | not made yet | `make signoff SIGNOFF_FLAGS="-j 6 --record"` (R17), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the committed record | 8 (the default since 1.1) | R17 recorded, release run to come |

The layout steps give the same layout only at the same thread count: the
make default is 8, the count that both releases use.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 0.943 ns, tile, func / shift | met at SS | +45.7 ps / +523.1 ps | R12 |
| Hold, tile | met at SS and FF | +15.9 ps (FF) | R12 |
| Setup at 0.943 ns, cluster, func / shift | met at SS | +87.7 ps / +168.8 ps | R13 |
| Hold, cluster | met at SS and FF | +12.6 ps (FF) | R13 |
| Setup and hold flat across the hierarchy | met in both modes at SS and FF | setup +37.5 ps, hold +12.6 ps (func); +168.9 ps, +12.6 ps (shift) | R13, `make flat-timing` |
| Static drop at 1.25 x peak power | 3% per rail | 1.297% VDD, 1.218% VSS (both levels' shares added) | R12, R13, `make handoff-reports` |
| Static drop, tile share at the workload | 0.4% | 0.139% VDD, 0.152% VSS at 7.19 mW | R12 |
| Static drop, top share at the workload | 2.0% | 0.899% VDD, 0.822% VSS at 86.7 mW | R13 |
| Clock insertion delay to every flop | 595 ps | 467.2 ps (SS, flat) | R13, `make cluster-clock` |
| Clock skew across the cluster | 100 ps | 84.6 ps (SS, flat) | R13, `make cluster-clock` |
| Links and ring between abutted clusters | met in both modes at SS and FF | 64 hops pass; `clk` pins of neighbours within -52.1 to +38.9 ps | R13, `make chip-links` |
| SLVT share | 25% at each level | 0.6% tile, 12.0% top | R13, `make slvt-tile slvt-cluster` |
| Tile pass-through latency | constant, at most 3 cycles | 2 cycles, testbench assertion | tile testbench |
| Register read to write-back | at most 4 cycles | 4 cycles, testbench assertion | tile testbench |
| Lane evaluations per cycle | at least 256 | 256 | R13, cluster workload |
| Tile utilization at the start | 54% of the core | 53.7% after the scan swap | R12, floorplan check |
| Outline | tile at most 3,660 um2, cluster at most 80,000 um2 | 3,625.2 um2 (60.21 um square), 80,000 um2 | R12, R13 |

Both levels reach 100% line and branch coverage. The mutant check catches
30 of 30 at the tile and 29 of 30 at the cluster (20 of 20 in control logic
at each level). The cluster's survivor removes the reset of a fetch unit's
`step_fetched`, which changes the schedule bus only while `sched_valid` is
low, where the bus is free, so it is recorded as an equivalent mutant in
`doc/design_review.rst`.

## Size

The counts come from the final DEFs of R12 and R13 (`make handoff-reports`,
`scripts/cell_counts.py`). Placed cells are every instance but taps and
fillers, which is what the sign-off command reports as placed cells.

| Cells | Tile | Cluster top | Cluster, all levels |
|---|---|---|---|
| logic (synthesized) | 9,977 | 11,439 | 91,255 |
| repair buffers | 1,407 | 12,984 | 24,240 |
| hold buffers | 614 | 5,720 | 10,632 |
| clock tree | 57 | 312 | 768 |
| placed cells | 12,055 | 30,455 | 126,895 |
| taps | 647 | 9,160 | 14,336 |
| fillers | 12,544 | 135,085 | 235,437 |

The plan estimated about 206,000 placed instances, from 24,000 a tile. The
register-file depth `RF_DEPTH` is at 48, the top of its allowed range, and
the tile still synthesizes to about 10,000 cells, so the estimate is corrected
in the specification to about 12,000 placed cells a tile. Placed with taps,
the cluster holds 141,231 instances.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `model/`, `tb/` | reference models and testbenches of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and view scripts |
| `tools/` | everything that names the tools: make include, synthesis script, versions |
| `scripts/` | the project's own checks, hand-off, reports and the CI targets |
| `signoff/` | sign-off settings and locked limits of both levels, pending items |
| `runs/` | run table, run records and report excerpts |
| `tests/cases/` | damaged inputs that each own check must reject |

## Building

The build needs the OpenROAD flow scripts with the ASAP7 platform, Verilator,
KLayout, the installed `signoff` command (the project's sign-off), and the
synthesis tool, router, simulator and equivalence checker named in
`tools/README.rst`, which also says which tool runs each step.

| Command | Result |
|---|---|
| `make tile-final tile-views` | routed tile, GDS, DEF, LEF, Liberty views |
| `make cluster-final cluster-clock` | routed cluster, GDS with the tiles merged, flat clock report |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and self-contained SDC of both levels, timing and drop reports, manifest, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout, both sign-off runs, every own check, the demos and the hand-off |
| `make buffer-classes` | repair and hold buffers of both levels by inserting step and net class, reconciled with the final DEFs |
| `make ci` | the continuous-integration checks (the test command) |
| `signoff run signoff/nx_tile.toml` | sign-off of the tile |

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of both levels with the sign-off command, the tile's flow through
placement with its checks and equivalence proof, the scan shift and
four-state run of the tile netlist, the early sign-off check of both placed
levels, and the floorplan check of both placed levels with three planted
faults.
