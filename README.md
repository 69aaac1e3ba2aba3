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

![Routed cluster: eight tiles, four SRAM columns, strips (release 1.2, run R28, commit 7515294)](doc/images/nx_cluster_routed.png)

**Status: release 1.3 is the layouts of release 1.2, judged at the peak
workload, and the supply drop in the cycle misses its budget.** Run R33
built commit 216730b with `make signoff` from a clean checkout with an
empty build folder: SIGNOFF PASS at both levels, every own check passing
except the dynamic drop estimate, which `signoff/pending` lists, and CI
passes on the commit. Release 1.3 takes the cluster's power and static drop over the workload's run
window, where every tile steps in every cycle, and adds the project's own
supply integrity estimate. Its RTL and layouts are those of release 1.2
(RTL frozen at commit af78a1a), which gives SIGNOFF PASS at both levels
under `--release` with the installed `signoff` command against the locked
limits, outline goals included. At the run window the cluster draws
83.99 mW against its target of 84.0 mW (73.19 mW over the whole workload
run), met with no margin: taken over their stepping cycles alone the tiles
would bring it to 84.72 mW. A gate on the SRAM read-back nets saved
2.51 mW but failed the router's crosstalk reading of six net classes and
was not taken (review row P5, run R30). The static drop at 1.25 times the
peak power is 1.254% (limit 3%). `make dynamic-drop`, the project's
estimate and not a sign-off check, reads 81.9 mV at a tile clock leaf
buffer against the budget of 49 mV (7% of VDD, static and dynamic drop and
both levels together). Three attempts on the tile's clock cells and grid
and on the top's tree and grid brought it to about 65 mV at best (run
R31), since the top drops 45 mV at every tile's pins whatever the tile
does, so it stands in `signoff/pending` and none of them was taken. The current
density on every supply layer is reported in the hand-off and not judged,
because the kit gives no limit. The figures in the tables below are those
of R27 (release 1.2's recorded run, whose layouts R28 repeats byte for
byte) or of R29 (the same layouts at the peak workload), as each row
names.

Release 1.2 (commit 7515294, runs R27 and R28) gates the registers that
hold far more often than they load and isolates the register file's write
data by bank (review rows P1 to P4), and cures the router's crosstalk
reading at the cluster top by a stage after the closing route pass (run
records R25 to R27). `make crosstalk` reads both levels with the router's
estimate of coupling from switching neighbours; it is not a sign-off
check. Commit 56f5bf2 (R23, R24), the first release 1.2, is superseded.

Release 1.1 (commit aef3fa4, runs R18 and R19) is signed off too. Its commit
fails CI's placed check of the tile, because the scan port drivers joined
the supply nets only before routing; commit f04a73b mends that, and its
rebuilt layouts equal the release's byte for byte (R20, CI PASS). Release
1.0 (commit 3868ef4, run R14) keeps its figures in its own records (R12 to
R14). `doc/release_notes.rst` lists each release's contents and what is
known and left as it is.

| Release | Commit | Command, from a clean checkout with an empty build folder | Threads | Run |
|---|---|---|---|---|
| 1.0 | 3868ef4 | `make signoff THREADS=8 SIGNOFF_FLAGS="-j 6 --release"` | 8 | R14 |
| 1.1 | aef3fa4 | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in the working build (R18), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the commit that holds the record | 8 (the default since 1.1) | R18 recorded, R19 release |
| 1.2, first (superseded) | 56f5bf2 | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in a clean clone of 4d98341, the cluster's sign-off again with `--record` at c80fe76 (R23), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the commit that holds the record | 8 | R23 recorded, R24 release |
| 1.2 | 7515294 | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in a clean clone of 1e023cd (R27), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the commit that holds the record | 8 | R27 recorded, R28 release |
| 1.3 | 216730b (record in the commit after it) | `make signoff SIGNOFF_FLAGS="-j 6 --record"`; the sign-off command refuses `--release` with `--record`, and no `--release` run was made | 8 | R32 (hand-off manifest fault), R33 recorded |

The layout steps give the same layout only at the same thread count: the
make default is 8, the count that every release uses.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 0.943 ns, tile, func / shift | met at SS | +25.2 ps / +532.9 ps | R23, R24, R27 (equal) |
| Hold, tile | met at SS and FF | +8.3 ps (FF) | R23, R24, R27 (equal) |
| Setup at 0.943 ns, cluster, func / shift | met at SS | +102.1 ps / +284.0 ps (+17.9 ps / +190.6 ps in R23) | R27 |
| Hold, cluster | met at SS and FF | +9.9 ps (FF) | R27 |
| Setup and hold flat across the hierarchy | met in both modes at SS and FF | setup +101.9 ps, hold +9.9 ps (func); +283.5 ps, +9.9 ps (shift) | R27, `make flat-timing` |
| Repair and hold buffers, whole cluster | at most 22,000 | 21,970 (15,352 repair, 6,618 hold; 21,941 in R23, 19,818 in release 1.1, 34,872 in release 1.0) | R27, `make buffer-classes` |
| Power at the peak workload (the cluster workload's run window) | at most 84.0 mW | 83.99 mW (tiles 8 x 5.94 mW, SRAMs 27.50 mW with their output nets, top 8.95 mW), met with no margin; 84.72 mW with the tiles taken over their stepping cycles alone; 73.19 mW over the whole workload run (release 1.2's figure) | R29, `make power-groups` |
| Static drop at 1.25 x peak power | 3% per rail | 1.254% VDD, 1.149% VSS (both levels' shares added) | R29, `make handoff-reports` |
| Static drop, tile share at the workload | 0.4% | 0.232% VDD, 0.216% VSS at 5.94 mW | R27, R29 |
| Static drop, top share at the peak workload | 2.0% | 0.771% VDD, 0.704% VSS | R29 |
| Static and dynamic drop in the peak cycle at every cell, the project's estimate (not a sign-off check) | 49 mV (7% of VDD) | 81.9 mV at a tile clock leaf buffer (tile 36.9 mV, top at its pins 45.0 mV), 49.4 mV at a top clock leaf buffer; about 65 mV at best in three attempts; not met, listed in `signoff/pending` | R29, R31, `make dynamic-drop` |
| Decap capacitance | no limit | 19.1 pF a tile, 579.2 pF at the top, 731.9 pF in the whole cluster | R29, `make decap-table` |
| Current density at 1.25 x peak power | none in the kit, not judged | worst 2.10 mA/um (tile M2), 5.77 mA/um (top M6), 0.126 mA a via cut (top V8) | R29, `make current-density` |
| Clock insertion delay to every flop | 595 ps | 427.1 ps (SS, flat) | R27, `make cluster-clock` |
| Clock skew across the cluster | 100 ps | 81.4 ps (SS, flat, SRAMs included) | R27, `make cluster-clock` |
| Links and ring between abutted clusters | met in both modes at SS and FF | 64 hops pass; they allow `clk` skew between neighbours of -54.5 to +58.1 ps north-south and -97.2 to +47.0 ps west-east at FF | R27, `make chip-links` |
| Crosstalk reading, the router's estimate (not a sign-off check) | no negative slack by net class | 60 of 60 pass: tile worst +6.3 ps (ring hold at FF); top worst +1.7 ps (SRAM write data hold at FF) and +3.1 ps (SRAM read-back setup at SS), after the cure stage (R23: seven top classes missed, worst -361.5 ps); chip-level hops 64 of 64, worst +13.8 ps (scan hop west to east, setup at SS; -222.5 ps in R23) | R27, `make crosstalk crosstalk-links` |
| SLVT share | 25% at each level | 2.9% tile, 6.1% top | R27, `make slvt-tile slvt-cluster` |
| Tile pass-through latency | constant, at most 3 cycles | 2 cycles, testbench assertion | tile testbench |
| Register read to write-back | at most 4 cycles | 4 cycles, testbench assertion | tile testbench |
| Lane evaluations per cycle | at least 256 | 256 | R27, cluster workload |
| Tile utilization at the start | 54% of the core | 54.2% after the scan swap | R27, floorplan check |
| Outline | tile at most 3,660 um2, cluster at most 80,000 um2 | 3,625.2 um2 (60.21 um square), 80,000 um2 | R27 |

The power at the workload is the eight tiles' 5.94 mW each, the SRAMs'
3.0 mW each from the locked limits and the top's own 1.65 mW. The power
groups of `make power-groups` (run records R21 and R23) put release 1.1's
largest tile share in the register file's write data (1.40 mW with its
buffers, 0.68 mW in release 1.2) and the top's in fetch registers clocked in
every cycle while the sequencer ran in 0.3% of the cluster workload's
cycles (2.5 mW, 0.03 mW in release 1.2). Release 1.2 changes both at their
cause (review rows P1 to P4).

Both levels reach 100% line and branch coverage. The mutant check catches
30 of 30 at the tile and 29 of 30 at the cluster (20 of 20 in control logic
at each level). The cluster's survivor removes the reset of a fetch unit's
`step_fetched`, which changes the schedule bus only while `sched_valid` is
low, where the bus is free, so it is recorded as an equivalent mutant in
`doc/design_review.rst`.

## Size

The counts come from the final DEFs of R27 (`make handoff-reports`,
`scripts/cell_counts.py` of commit 810e5b1, which counts the crosstalk cure
stage's delay cells and repeaters as buffers). Placed cells are every instance but taps and
fillers, which is what the sign-off command reports as placed cells.

| Cells | Tile | Cluster top | Cluster, all levels |
|---|---|---|---|
| logic (synthesized) | 10,152 | 9,084 | 90,300 |
| repair buffers | 1,478 | 3,528 | 15,352 |
| hold buffers | 348 | 3,834 | 6,618 |
| clock tree | 59 | 446 | 918 |
| placed cells | 12,037 | 16,892 | 113,188 |
| taps | 647 | 9,160 | 14,336 |
| fillers | 12,233 | 130,531 | 228,395 |

![Routed tile (release 1.2, run R28, commit 7515294; the same picture as R24's)](doc/images/nx_tile_routed.png)

The plan estimated about 206,000 placed instances, from 24,000 a tile. The
register-file depth `RF_DEPTH` is at 48, the top of its allowed range, and
the tile still synthesizes to about 10,000 cells, so the estimate is corrected
in the specification to about 12,000 placed cells a tile. Placed with taps,
the cluster holds 127,524 instances (127,495 in R23, 126,096 in release 1.1 and 141,231 in
release 1.0, whose buffers are counted by class in run record R16).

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

The build needs the OpenROAD flow scripts with the ASAP7 platform and the
kit's cell netlists and device models, Verilator, KLayout, ngspice, Python 3
with NumPy, pandas, SciPy and Matplotlib, the installed `signoff` command
(the project's sign-off), and the synthesis tool, router, simulator and
equivalence checker named in `tools/README.rst`, which also says which tool
runs each step.

| Command | Result |
|---|---|
| `make tile-final tile-views` | routed tile, GDS, DEF, LEF, Liberty views |
| `make cluster-final cluster-clock` | routed cluster, GDS with the tiles merged, flat clock report |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and self-contained SDC of both levels, timing and drop reports, manifest, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout, both sign-off runs, every own check, the demos and the hand-off |
| `make buffer-classes` | repair and hold buffers of both levels by inserting step and net class, reconciled with the final DEFs |
| `make power-groups` | the workload's power of both levels by group of cause, with toggle rates, from the sign-off runs |
| `make dynamic-drop` | the project's estimate of static and dynamic drop in the peak cycle at every cell of both levels, against 49 mV (not a sign-off check), from `make switch-times`, `make activity`, `make decap-table` and `make supply-mesh` |
| `make current-density` | worst supply current per micrometre of width and per via cut on every layer at 1.25 times the peak workload, for the hand-off |
| `make crosstalk`, `make crosstalk-links` | worst slack by net class and of the chip-level hops, with and without coupling, by the router's estimate (not a sign-off check) |
| `make cluster-final` (its cure stage) | between the cluster's closing route pass and fill, rounds of stronger sizes, wider spacing, repeaters on long hop nets and delay cells in front of hold endpoints on the paths that the router's crosstalk reading puts inside its margins (run records R26, R27) |
| `make cluster-drive-trial` | a trial, not in the flow: rounds of stronger drivers on the cluster top's paths that miss the crosstalk reading, read after each round (run record R25) |
| `make ci` | the continuous-integration checks (the test command) |
| `signoff run signoff/nx_tile.toml` | sign-off of the tile |

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of both levels with the sign-off command, the tile's flow through
placement with its checks and equivalence proof, the scan shift and
four-state run of the tile netlist, the early sign-off check of both placed
levels, and the floorplan check of both placed levels with three planted
faults.
