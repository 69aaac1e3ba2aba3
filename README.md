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

![Routed cluster: eight tiles, four SRAM columns, strips (release 1.7, run R42, commit 148c8fd)](doc/images/nx_cluster_routed.png)

**Status: release 1.7 gives SIGNOFF PASS at both levels and meets every
target of the project; `signoff/pending` is empty.** Run R42 built new
layouts of both levels at commit 148c8fd and recorded their figures with
`make signoff`: SIGNOFF PASS at both levels with the installed `signoff`
command against the locked limits, outline goals included, and every own
check passes (`runs/r41_release_1_7.rst`, which also holds the trials of
R41). No `--release` run from a clean checkout was made for this release.
Release 1.7 mends the ring header's `busy` bit, which the addressed node now
writes from its own state instead of keeping a 1 that the host sent, and
the testbenches of both levels carry a directed case for it. `scan_en` is
stated as static in each mode: the layout flows cut its paths, and the
integration notes give the time that a change needs before the next clock
edge, 2.1 ns, which `make scan-en-settle` reads on the final layout
(1.92 ns at SS). A clock ECO on the routed top, ahead of the crosstalk
cures, puts the run request register, which samples `seq_run`, back onto a
clock leaf and drives the SRAM clock feeds from BUFx12f, which keeps the
port registers within the sign-off's window and the cluster's skew at
95.0 ps against 100 ps. The whole cluster holds 16,899 repair and hold
buffers against 20,000, 1,025 of them hold buffers at the top against
2,000. The cluster draws 82.78 mW at the peak workload against 84.0 mW,
and `make dynamic-drop`, the project's estimate and not a sign-off check,
reads 44.6 mV at the worst cell against 49 mV. All 64 chip-level hops and
all 60 classes of the crosstalk reading pass with coupling. The figures in
the tables below are R42's unless a row names another run.

`make signoff` from a clean checkout of commit 16e3a56, on a machine whose
`python3` has neither SciPy nor Matplotlib, gives SIGNOFF PASS at both
levels and passes every own check, with the figures that R42 recorded
(run R44, `runs/r43_clean_checkout.rst`).

Release 1.6 (commit 76b17e1, runs R39 and R40) gives SIGNOFF PASS at both
levels from a clean checkout under `--release` and meets every target.

Release 1.5 (commit d25f36a, runs R37 and R38) gives SIGNOFF PASS at both
levels from a clean checkout under `--release`, with the drop budget (by
0.2 mV) and the buffer target missed.

Release 1.4 (commit 384641a, runs R35 and R36) gives SIGNOFF PASS at both
levels from a clean checkout under `--release`, with the power target, the
drop budget and one chip-level hop missed.

Release 1.3 (commit 216730b, run R33) judged release 1.2's layouts at the
peak workload and added the supply integrity estimate; no `--release` run
of it was made.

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
| 1.4 | 384641a | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in the working build (R35), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the commit that holds the record | 8 | R35 recorded, R36 release |
| 1.5 | d25f36a | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in an empty build folder (R37), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the commit that holds the record | 8 | R37 recorded, R38 release |
| 1.6 | 76b17e1 | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in an empty build folder at 278b754, again at 75b44a1 in that folder (R39), then `make signoff SIGNOFF_FLAGS="-j 6 --release"` from a clean checkout of the commit that holds the record | 8 | R39 recorded, R40 release |
| 1.7 | the commit that holds the record of R42 | `make signoff SIGNOFF_FLAGS="-j 6 --record"` in an empty build folder (R41 trials, clock ECO added in that folder), at 148c8fd (R42); no `--release` run | 8 | R42 recorded |

The layout steps give the same layout only at the same thread count: the
make default is 8, the count that every release uses.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at 0.943 ns, tile, func / shift | met at SS | +40.9 ps / +559.8 ps | R42 |
| Hold, tile | met at SS and FF | +11.2 ps (FF) | R42 |
| Setup at 0.943 ns, cluster, func / shift | met at SS | +138.8 ps / +344.3 ps | R42 |
| Hold, cluster | met at SS and FF | +7.6 ps (FF) | R42 |
| Setup and hold flat across the hierarchy | met in both modes at SS and FF | setup +126.9 ps, hold +4.5 ps (func); +333.3 ps, +4.5 ps (shift) | R42, `make flat-timing` |
| Repair and hold buffers, whole cluster | at most 20,000 | 16,899 (13,826 repair, 3,073 hold; 15,129 in release 1.6) | R42, `make buffer-classes` |
| Hold buffers at the top | at most 2,000 | 1,025 (989 in release 1.6) | R42, `make buffer-classes` |
| Power at the peak workload (the cluster workload's run window, the tiles over their stepping cycles) | at most 84.0 mW | 82.78 mW (tiles 8 x 6.06 mW, SRAMs 24.54 mW with their output nets, top 9.76 mW) | R42, `make power-groups` |
| Static drop at 1.25 x peak power | 3% per rail | 0.573% VDD, 0.619% VSS (both levels' shares added) | R42, `make handoff-reports` |
| Static drop, tile share at the workload | 0.4% | 0.085% VDD, 0.092% VSS at 6.06 mW | R42 |
| Static drop, top share at the peak workload | 2.0% | 0.374% VDD, 0.403% VSS | R42 |
| Static and dynamic drop in the peak cycle at every cell and SRAM pin, the project's estimate (not a sign-off check) | 49 mV (7% of VDD), the tile's mesh within 5% of the sign-off's static drop | 44.6 mV at one tile cell (tile 15.3 mV, top at its pins 29.3 mV; 38.7 mV at the same instant), 36.2 mV at a top cell, 21.2 to 32.2 mV at the SRAM pins; meshes -0.07% (tile) and +2.4% (top) against the sign-off | R42, `make dynamic-drop` |
| Decap capacitance | no limit | 19.0 pF a tile, 574.9 pF at the top, 727.0 pF in the whole cluster | R42, `make decap-table` |
| Current density at 1.25 x peak power | none in the kit, not judged | worst 0.75 mA/um (tile M2), 3.70 mA/um (top M6), 0.177 mA a via cut (top V8) | R42, `make current-density` |
| Clock insertion delay to every flop | 595 ps | 437.9 ps (SS, flat) | R42, `make cluster-clock` |
| Clock skew across the cluster | 100 ps | 95.0 ps (SS, flat, SRAMs included) | R42, `make cluster-clock` |
| Links and ring between abutted clusters | met in both modes at SS and FF | 64 hops pass | R42, `make chip-links` |
| Crosstalk reading, the router's estimate (not a sign-off check) | no negative slack by net class | 60 of 60 classes pass, the worst +2.5 ps (top, scan hold at FF), after the cure stage; chip-level hops 64 of 64 at SS and FF in both modes | R42, `make crosstalk crosstalk-links` |
| SLVT share | 25% at each level | 4.6% tile, 2.1% top | R42, `make slvt-tile slvt-cluster` |
| Broadcast pins reachable from above in an abutted array | a chip route onto each pin | six nets routed onto the pins of a 2x2 array of the hand-off abstract with no violation | R42, `make handoff`, `make array-route` |
| Tile pass-through latency | constant, at most 3 cycles | 2 cycles, testbench assertion | tile testbench |
| Register read to write-back | at most 4 cycles | 4 cycles, testbench assertion | tile testbench |
| Lane evaluations per cycle | at least 256 | 256 | R42, cluster workload |
| Tile utilization at the start | 54% of the core | 54.2% after the scan swap | R27, floorplan check |
| Outline | tile at most 3,660 um2, cluster at most 80,000 um2 | 3,625.2 um2 (60.21 um square), 80,000 um2 | R42 |

The power at the peak workload is the eight tiles' 6.06 mW each over their
stepping cycles, the SRAMs' 3.0 mW each from the locked limits with 0.54 mW
on their output nets, and the top's own 9.76 mW over the cluster workload's
run window. The power groups of `make power-groups` (run records R21, R23,
R29, R37 and R39) led the fixes of each release (review rows P1 to P5). In
release 1.7 the new layouts of the same design draw 6.06 mW a tile
(6.22 mW in R39) and 9.76 mW at the top (9.30 mW).

Both levels reach 100% line and branch coverage. The mutant check catches
30 of 30 at the tile and 29 of 30 at the cluster (20 of 20 in control logic
at each level). The cluster's survivor removes the reset of a fetch unit's
`step_fetched`, which changes the schedule bus only while `sched_valid` is
low, where the bus is free, so it is recorded as an equivalent mutant in
`doc/design_review.rst`.

## Size

The counts come from the final DEFs of R42 (`scripts/cell_counts.py`,
which counts the crosstalk cure stage's delay cells, repeaters and isolating
buffers, the link step's port drivers, scan branch buffers and delay cells,
the scan enable tree and the broadcast drivers as buffers). Placed cells are
every instance but taps and fillers, which is what the sign-off command
reports as placed cells.

| Cells | Tile | Cluster top | Cluster, all levels |
|---|---|---|---|
| logic (synthesized) | 10,169 | 10,041 | 91,393 |
| repair buffers | 1,233 | 3,962 | 13,826 |
| hold buffers | 256 | 1,025 | 3,073 |
| clock tree | 91 | 323 | 1,051 |
| placed cells | 11,749 | 15,351 | 109,343 |
| taps | 647 | 9,160 | 14,336 |
| fillers | 12,169 | 131,210 | 228,562 |

![Routed tile (release 1.7, run R42, commit 148c8fd)](doc/images/nx_tile_routed.png)

The plan estimated about 206,000 placed instances, from 24,000 a tile. The
register-file depth `RF_DEPTH` is at 48, the top of its allowed range, and
the tile still synthesizes to about 10,000 cells, so the estimate is corrected
in the specification to about 12,000 placed cells a tile. Placed with taps,
the cluster holds 123,679 instances (121,704 in release 1.6, 129,250 in release 1.5, 126,379 in release 1.4, 127,524 in release 1.2, 126,096 in release 1.1 and 141,231 in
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
with its `venv` module, NumPy, pandas and KLayout's Python module, access to
PyPI, the installed `signoff` command (the project's sign-off), and the
synthesis tool, router, simulator and equivalence checker named in
`tools/README.rst`, which also says which tool runs each step. The scripts
that import SciPy or Matplotlib (supply meshes, drop, current density, decap
and layer maps, the array route's picture) run in `build/python`, a virtual
environment that `make python-env` makes from `python3` with the versions
pinned in `scripts/requirements.txt`; `make signoff` makes it first and
stops at once if it cannot.

| Command | Result |
|---|---|
| `make tile-final tile-views` | routed tile, GDS, DEF, LEF, Liberty views |
| `make cluster-final cluster-clock` | routed cluster, GDS with the tiles merged, flat clock report |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and self-contained SDC of both levels, timing and drop reports, manifest, in `build/handoff/` |
| `make array-route` | the six broadcast nets routed from M9 onto their pins in an abutted 2x2 array of the hand-off abstract, with a report and a picture |
| `make signoff` | both levels from a clean checkout, both sign-off runs, every own check, the demos and the hand-off |
| `make buffer-classes` | repair and hold buffers of both levels by inserting step and net class, reconciled with the final DEFs |
| `make power-groups` | the workload's power of both levels by group of cause, with toggle rates, from the sign-off runs |
| `make dynamic-drop` | the project's estimate of static and dynamic drop in the peak cycle at every cell of both levels, against 49 mV (not a sign-off check), from `make switch-times`, `make activity`, `make decap-table` and `make supply-mesh` |
| `make drop-split` | the top's drop at every tile copy's and SRAM's pins, split by layer and via level along the path of most current from the bumps |
| `make layer-usage` | the top's M7 track use by supply and signal and the global route's demand, as maps and by area class |
| `make activity-tile-window` | the check that the tile's power window holds exactly its stepping cycles, from the sign-off's own workload run |
| `make current-density` | worst supply current per micrometre of width and per via cut on every layer at 1.25 times the peak workload, for the hand-off |
| `make crosstalk`, `make crosstalk-links` | worst slack by net class and of the chip-level hops, with and without coupling, by the router's estimate (not a sign-off check) |
| `make cluster-final` (its cure stage) | between the cluster's closing route pass and fill, rounds of stronger sizes, wider spacing, repeaters on long hop nets and delay cells in front of hold endpoints on the paths that the router's crosstalk reading puts inside its margins (run records R26, R27) |
| `make cluster-final` (its clock ECO) | on the routed top ahead of the cure stage, the run request register back onto a clock leaf, the SRAM clock feeds' drivers sized to BUFx12f and a delay cell in front of each end left within 3 ps of hold; only the touched nets are routed again |
| `make scan-en-settle` | the time that `scan_en` needs after a change before the next `clk` edge, and from the pin to its `ring_clk` registers, flat at SS on the sign-off runs' layouts, against the 2.1 ns that the integration notes state |
| `make cluster-drive-trial` | a trial, not in the flow: rounds of stronger drivers on the cluster top's paths that miss the crosstalk reading, read after each round (run record R25) |
| `make python-env` | the Python environment of the scripts that import SciPy or Matplotlib, in `build/python`, from `scripts/requirements.txt` |
| `make ci` | the continuous-integration checks (the test command) |
| `signoff run signoff/nx_tile.toml` | sign-off of the tile |

The test command is `make ci`, which `.ci/run` calls. It makes the Python
environment (`make python-env`), runs the function checks of both levels
with the sign-off command, the tile's flow through placement with its checks
and equivalence proof, the scan shift and four-state run of the tile
netlist, the early sign-off check of both placed levels, and the floorplan
check of both placed levels with three planted faults.
