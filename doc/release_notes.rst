Release notes
=============

Release 1.7
-----------

Release 1.7 is the commit that holds the figures that run R42 recorded
into ``runs/signoff.csv`` from new layouts of both levels at commit 18c1a9c
(``runs/r41_release_1_7.rst``), with SIGNOFF PASS at both levels and every
own check passing. No ``--release`` run of it was made. CI passes on the
commit. The RTL changes in one line
of the ring frame (commit 69a2153). The limits, budgets, uncertainty,
derates and corners are those of release 1.6; the testbenches of both
levels and the cluster model take one directed case each.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The addressed ring node writes the header's ``busy`` bit from its own
  state. It had OR-ed its state into the bit that the host sent, so a
  header sent with ``busy`` set left busy from a free node while the
  request was still carried out, in the ring controller and in every tile.
* ``scan_en`` is stated as static in each mode and is not timed at the core
  period. The hand-off had given it a core budget that no step timed, since
  the layout flows cut its paths and sign-off holds it constant. The
  integration notes now give the time that a change needs before the next
  clock edge, which ``make scan-en-settle`` reads on the final layout.
* A clock ECO on the routed top (``clock_eco.tcl``) puts the run request
  register, which samples ``seq_run``, back onto a clock leaf and drives
  each SRAM clock feed from a BUFx12f, with four delay cells for hold. With
  the new netlists the tree step's early clock for the sequencer's
  registers put the run request register 65.8 ps before the mean arrival,
  outside the port registers' window, and branch drivers of four and eight
  drive that took two SRAM clock feeds each put the cluster's skew at
  136.3 ps. Made at the tree step, the change laid out the whole top
  afresh, and the crosstalk cures no longer closed.
* The interface closes gaps on the SRAM index, the status outcome, the
  stopped step counter, writes at a reset edge, requests in flight at a
  reset, ``ring_in_data`` without ``valid`` and the sticky refused bit, which
  counts only the ring controller's own requests.

Figures
~~~~~~~

From R42: SIGNOFF PASS at both levels; 16,899 repair and hold buffers
against 20,000 (15,129 in release 1.6), 1,025 hold buffers at the top
(989); cluster 82.78 mW against 84.0 mW (83.60 mW); dynamic drop 44.6 mV
at one tile cell (45.8 mV), 36.2 mV at a top cell, 21.2 to 32.2 mV at the
SRAM pins; static drop at 1.25 times 0.573% VDD and 0.619% VSS; setup
+138.8 ps and hold +7.6 ps at the cluster, +40.9 ps and +11.2 ps at the
tile; clock insertion 437.9 ps and skew 95.0 ps; crosstalk 60 of 60
classes and 64 of 64 hops; ``scan_en`` settles in 1.92 ns at SS against
the 2.1 ns stated.

Known and left as it is
~~~~~~~~~~~~~~~~~~~~~~~

* The clock skew across the cluster is 95.0 ps against 100 ps, with the
  sequencer's registers clocked early on purpose and the SRAM clock feeds
  sized by the clock ECO. The tree step itself still hangs the SRAM feeds
  on branch drivers that it sized before them.
* The crosstalk cure stage's outcome moves with any change to the top's
  inputs: a clock change made at the tree step laid out the whole top
  afresh, and its cures did not close (run record R41).
* A change of ``scan_en`` at the clock edge meets hold with 1.0 ps to spare
  at FF. The chip must not change it before the edge.
* No test sends bit 18 set in a header that passes a node unaddressed; only
  reading the RTL covers that case.
* The items left as they were in release 1.6 stand: the link input
  registers' boundary hold cells, the scan enable tree only in the tile,
  SRAM contents after a scan test, the write-data assertion under a
  simulator that starts ``$past`` at 1, and the cluster's mesh reading 1.8
  to 2.4% above the sign-off's static drop.

Release 1.6
-----------

Release 1.6 is commit 76b17e1, which holds the figures that run R39
recorded into ``runs/signoff.csv`` from the layouts of commit 75b44a1; run
R40 built it with ``make signoff`` from a clean checkout with an empty build
folder under ``--release``, with SIGNOFF PASS at both levels, every own
check passing and the final DEFs and netlists equal to R39's
(``runs/r40_release_1_6.rst``). CI passes on the commit. The RTL is frozen
at commit 093f31a, which changes the fetch unit's SRAM write port only. The
testbenches, models, limits, budgets, uncertainty, derates and corners are
those of release 1.5. ``runs/r39_release_1_6.rst`` gives the before and after
table.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Hold repair pads only the ends that miss their margin. The router's
  repair had also padded ends that met it narrowly, which put most of the
  top's 1,781 boundary link delay cells on paths that met hold without them
  (review row H1).
* The SRAM write-data pins are timed for hold against the edge before a
  write, not the write edge. The fetch unit stages the word a cycle ahead
  and never changes it at a write edge, which the new assertion
  ``write_data_held`` checks in every bench run, and it holds the SRAM's
  write enable low while ``scan_en`` is high, so shift never writes an SRAM
  (rows H2, W1 to W5). This took the 1,780 delay cells off those pins. The
  address and enables stay single-cycle.
* Timing-driven placement keeps none of its own buffers, and the tile's
  ``scan_en`` gets a planned tree of leaves and branches before the stock
  repair (row H3). ``make repair-limits`` names the limit each repair buffer
  met, by class and stage.
* The sequencer's registers and the logic that only they feed stand in the
  row channel above the middle of the fetch units and are clocked two levels
  above their leaves; the broadcast takes triple spacing and double width
  from BUFx16f roots; the crosstalk cures put a buffer after a listed gate
  already at its largest size. Without them the cure stage no longer closed
  on the new tops (row H4).
* The supply mesh hangs each cell's current on the rail node that the
  sign-off's drop analysis uses, and matches its static drop within 0.06% in
  the tile (8% low before). The check holds both levels to 5% again.
* The tile's clock cells stand a strap column and two rows apart, which took
  the tile's own worst drop in the cycle from 20.2 mV (R37's tile on the
  corrected mesh) to 15.3 mV.

Figures
~~~~~~~

From R39: SIGNOFF PASS at both levels; 15,129 repair and hold buffers
(22,839 in release 1.5), 989 hold buffers at the top (3,965); cluster
83.60 mW against 84.0 mW (83.35 mW); dynamic drop 45.8 mV at one tile cell
(49.2 mV, 50.0 mV on the corrected mesh), 33.9 mV at a top cell, 21.1 to
31.9 mV at the SRAM pins; static drop at 1.25 times 0.591% VDD and 0.602% VSS;
setup +118.9 ps and hold +9.9 ps at the cluster, +39.3 ps and +9.7 ps at the
tile; clock insertion 420.3 ps and skew 95.1 ps; crosstalk 60 of 60 classes
and 64 of 64 hops.

Known and left as it is
~~~~~~~~~~~~~~~~~~~~~~~

* The clock skew across the cluster is 95.1 ps against 100 ps, since the
  sequencer's registers are now clocked earlier than the rest.
* The crosstalk cure stage ends at 0 classes failing, but its last rounds
  alternate between 0 and 2, and any change to the top's inputs moves the
  outcome.
* The link input registers stay at their tree's arrival; clocking them
  earlier would need about 45 ps at SS against the port registers' 47 ps
  window around the mean arrival. The scan enable tree was tried at the top
  and not taken.
* After a scan shift the SRAM contents are unknown to a scan test, as
  before, and from a random start the write-data assertion could act in the
  cycles before the synchronized reset reaches the fetch unit in a
  simulator that starts ``$past`` at 1 (the sign-off's starts it at 0).
* The cluster's supply mesh reads 3.4 to 3.5% above the sign-off's static
  drop, so the top's share of the estimate errs high by that much.

Release 1.5
-----------

Release 1.5 is commit d25f36a, which holds the figures that run R37
recorded into ``runs/signoff.csv`` from the layouts of commit 16eeec8,
built in an empty build folder; run R38 built it with ``make signoff`` from
a clean checkout with an empty build folder under ``--release``, with
SIGNOFF PASS at both levels and the final DEFs and netlists equal to R37's
(``runs/r38_release_1_5.rst``). CI passes on the commit. The RTL is
frozen at commit 3fad53d, which changes the top's read-back path only. The
testbenches, models, limits, budgets, uncertainty, derates and corners are
those of release 1.4. ``runs/r37_release_1_5.rst`` gives the before and
after table.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The SRAM read-back carries 32 bits from each fetch unit instead of 128.
  Each unit selects a quarter of its word a cycle by a part select of its
  own and registers it beside the SRAM, and the ring controller takes the
  word over four cycles, so a ring SRAM read answers four core cycles later
  and nothing else at the ring interface changes. The SRAM output nets had
  driven the controller's multiplexer in every step (3.5 mW, review row P5);
  the SRAMs' group fell by 2.63 mW. A reviewer with no part in the change
  read each of its three versions before it was laid out (rows V1 to V5).
* Every link port has a fixed BUFx6f beside it, the link outputs' hold delay
  lies ahead of that driver, and the retiming register of each output sits
  beside its port, because hold repair had put HB1xp67 delay cells on the
  port nets and one chip-level hop lost 283 ps to coupling there.
* Long nets between the ring controller, the sequencer and the fetch units
  are routed at double spacing on M4 to M7, chosen by their ends and their
  placed length. With it the crosstalk cure stage closes on tops where it
  had stayed one class short.
* The tile's M5 straps stand 1.35 um apart and the top's M7 grid holds two
  VDD and VSS pairs at each place, the two changes that release 1.4 turned
  down for power and crosstalk.
* The hand-off check requires an open M8 row and M9 column from edge to
  edge through every pin inside the cluster's outline, and ``make
  array-route`` routes the six broadcast nets onto the pins of a 2x2 array
  of the abstract. The abstract has opened them since release 1.3; release
  1.4's notes and review row G1 said it did not, which was wrong.
* The buffer counts include the link step's port drivers and delay cells,
  and the supply mesh check passes an error within 0.1 mV.

Figures
~~~~~~~

From R37: SIGNOFF PASS at both levels; cluster 83.35 mW against 84.0 mW
(84.56 mW in release 1.4); dynamic drop 49.2 mV at one tile cell (63.7 mV),
35.9 mV at a top cell (37.9 mV), 21.1 to 32.1 mV at the SRAM pins (31.8 to
46.0 mV); static drop at 1.25 times 0.632% VDD and 0.647% VSS (0.778% and
0.689%); 22,839 repair and hold buffers (20,785); setup +142.7 ps and hold
+10.4 ps at the cluster, +32.0 ps and +12.3 ps at the tile; clock insertion
438.0 ps and skew 89.2 ps; crosstalk 60 of 60 classes and 64 of 64 hops.

Open items
~~~~~~~~~~

* The drop budget: 49.2 mV at one tile clock leaf buffer of
  ``u_tile_r1_c2``, 0.2 mV over. The copies of columns 2 and 3 take 28.7 to
  29.8 mV from the top in M9 and M8, against 21.9 to 24.4 mV in columns 0 and
  1, because the 89.53 um column pitch walks against the 50 um bump pitch.
* The buffer target: 22,839 against 22,000. The link step's 1,188 port
  drivers and scan branch buffers replace 792 port buffers, and the ring and
  SRAM write data classes grew with the registered read-back and the spaced
  nets.
* The cure stage reads the chip-level hops for setup at SS only; hold at FF
  is read after it, by ``make crosstalk-links``.

Release 1.4
-----------

Release 1.4 is commit 384641a, which holds the figures that run R35
recorded into ``runs/signoff.csv`` from the layouts of commit b43b837; run
R36 built it with ``make signoff`` from a clean checkout with an empty
build folder under ``--release``, with SIGNOFF PASS at both levels and the
final DEFs and netlists equal to R35's (``runs/r36_release_1_4.rst``). CI
passes on the commit. The RTL,
testbenches, models, limits, budgets, uncertainty, derates and corners are
those of release 1.3 (RTL frozen at commit af78a1a). ``runs/r34_upper_grid.rst``
gives the split of the top's drop, the grids and the studies that decided
the release, and ``runs/r35_release_1_4.rst`` the before and after table.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The top's M8 and M9 carry five more VDD and VSS pairs of 1.8 um straps
  between the three under each bump row and column, except over the
  broadcast pins, because M7, M8 and the tile's M6 pins to the single M7
  pair held most of the top's 45 mV at the tile pins in the peak cycle. M7
  keeps one pair: a second one took another 5 mV off at the tile pins, but
  its top's crosstalk cures did not close.
* The tile's clock buffers and clock gates stand on rail segments of their
  own and stay there through the repairs, which took its own worst drop in
  the cycle from 36.9 to 29.9 mV.
* The tile's power is taken over its stepping cycles 354 to 20,357, checked
  against the sign-off's own workload run by ``make activity-tile-window``.
* ``make dynamic-drop`` judges the SRAM pins against the budget;
  ``make drop-split`` splits the top's drop by layer; ``make power-groups``
  judges the power target; ``make layer-usage`` maps the top's M7.
* The crosstalk cure stage runs up to twelve rounds, sizes scan flops like
  other drivers, and ends with a slew step that sizes the drivers of nets
  near the cells' 320 ps limit.

Figures
~~~~~~~

From R35: SIGNOFF PASS at both levels; dynamic drop 63.7 mV at a tile cell
(81.9 mV in release 1.3), 37.9 mV at a top cell (49.4 mV), 31.8 to 46.0 mV at
the SRAM pins; static drop at 1.25 times 0.778% VDD and 0.689% VSS (1.254% and
1.149%); cluster 84.56 mW against 84.0 mW; 20,785 repair and hold buffers
(21,970); setup +113.6 ps and hold +10.0 ps at the cluster, +40.8 ps and
+11.0 ps at the tile; clock insertion 477.6 ps and skew 79.8 ps; crosstalk
60 of 60 classes and 63 of 64 hops.

Open items
~~~~~~~~~~

* The drop budget: 63.7 mV at a tile cell. What is left lies in M8 and M9
  over the 30 to 40 um from each tile's pins to the nearest bump of its net
  at 0.4 ohm a square, and in the tile's rails and via stacks beside its
  clock leaf buffers. Spreading the tiles' clock arrivals by 50 ps took at
  most 1.3 mV off (R34), and decap at the tile cannot close it.
* The power target: 84.56 mW against 84.0 mW with the tiles over their
  stepping cycles. The SRAM read-back nets (3.5 mW, review row P5) remain
  the largest cause; no attempt was made in this release.
* One chip-level hop misses the crosstalk reading by 38.3 ps: its output
  path ends in two HB1xp67 delay cells, which the cure stage cannot size.
* The cluster's abstract opens M8 and M9 only 0.5 um around each broadcast
  pin, so a chip route cannot reach them in an abutted array from the
  abstract as written (review row G1).
* The grid script takes strap offsets as edges where the router centres the
  straps (review row G3); the documents give the gaps as drawn.

Release 1.3
-----------

Release 1.3 keeps the RTL and layouts of release 1.2 (RTL frozen at commit
af78a1a) and judges them at the peak workload. Run R33 built commit 216730b
with ``make signoff`` from a clean checkout with an empty build folder and
recorded its figures: SIGNOFF PASS at both levels, layouts byte for byte
release 1.2's, every own check passing but the dynamic drop estimate, which
``signoff/pending`` lists; CI passes on the commit
(``runs/r33_release_1_3.rst``, with the before and after table). ``runs/r29_peak_window.rst``
reads release 1.2's layouts at the workload's run window, with the power by
group beside the whole run's, the static drop, the decap, the dynamic drop
estimate and the current density; ``runs/r30_read_back_gating.rst`` gives
the power fix that was tried and not taken, and ``runs/r31_drop_trials.rst``
the attempts on the dynamic drop.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The cluster's power and static drop are taken over the cluster
  workload's run window (``run_start_ns`` to ``run_end_ns``, 763 core
  cycles), where every tile steps in every cycle. Over the whole run the
  sequencer ran in 0.3% of the cycles, so the top's own 1.65 mW was the top
  loading schedules; at the window it draws 8.95 mW, and the SRAM output
  nets 3.50 mW. The tile keeps its own workload run, of whose core cycles
  98.2% step.
* The specification derives a budget of 49 mV (7% of VDD) for static and
  dynamic drop together at every cell, from the 0.63 V of the slow corner
  and a supply held within 3% at the bumps.
* ``make decap-table`` characterises the decap and every other master in
  ngspice and maps decap and power density by 5 um region;
  ``make dynamic-drop`` solves both levels' supply meshes over the peak
  cycle; ``make current-density`` reports the worst current per width and
  per via cut for the hand-off. ``make signoff`` runs all three.

Figures
~~~~~~~

From R29: cluster 83.99 mW at the run window (target 84.0 mW; 73.19 mW over
the whole run); top static drop 0.771% VDD and 0.704% VSS (limit 2.0%), both
levels at 1.25 times 1.254% and 1.149% (limit 3%); decap 19.08 pF a tile
and 579.24 pF at the top; dynamic drop estimate 81.9 mV at a tile cell and
49.4 mV at a top cell (budget 49 mV); worst current density 2.10 mA/um
(tile M2) and 5.77 mA/um (top M6), 0.126 mA a via cut (top V8). Timing,
buffers, clock and crosstalk are release 1.2's.

Open items
~~~~~~~~~~

* The dynamic drop estimate misses its budget and stands in
  ``signoff/pending``. The drop is resistive, in the tile's via stacks
  below the M5 straps and its thin M1 and M2 rails, and is drawn by the
  clock leaf buffers and clock gates at each clock edge; more decap does
  not lower it in this estimate. Three attempts (``runs/r31_drop_trials.rst``)
  took the tile's own worst from 36.9 to 19.4 mV by spreading its clock
  cells onto rail segments of their own and doubling its M5 straps, and
  the top's own worst from 49.4 to 39.5 mV, but the top's 45 mV at the
  tile pins holds the total at about 65 mV. None was taken: the denser tile
  straps add 2% to the tile's power, and the rest would rebuild the top for
  a budget still missed.
* The power target has no margin at the peak workload: 83.99 mW as the
  sign-off counts it, 84.72 mW with the tiles over their stepping cycles
  alone. The read-back gating of review row P5 saved 2.51 mW but was not
  taken (R30).
* The estimate takes the bumps as ideal sources and leaves out inductance,
  glitches and the cells' own resistance; the activity factors count
  register bits only.
* Current density is reported, not judged, since the kit's technology LEF
  and design rule manual give no limit.

Release 1.2
-----------

Release 1.2 was first signed off at commit 56f5bf2 (runs R23 and R24) with
the router's crosstalk reading failing at the cluster top. It is made again
with a crosstalk cure stage in the cluster's flow. Release 1.2 is now
commit 7515294, which holds the figures that run R27 recorded into
``runs/signoff.csv`` from a clean clone of commit 1e023cd; run R28 built it
with ``make signoff`` from a clean checkout with an empty build folder and
ran both sign-off runs with ``--release``, and CI passes on it. The RTL is frozen for it at
commit af78a1a. The testbenches, models, limits, budgets, uncertainty,
derates and corners are those of release 1.1. ``runs/r21_power_and_crosstalk.rst``
gives the power by cause and the crosstalk reading that led to it,
``runs/r22_candidate.rst`` the candidates, ``runs/r23_recorded_run.rst`` the
before and after table against release 1.1 and ``runs/r24_release.rst`` the
first release run; ``runs/r25_drive_trial.rst`` and
``runs/r26_crosstalk_cures.rst`` the crosstalk trials and
``runs/r27_recorded_run.rst`` the before and after table of the cure
stage and ``runs/r28_release.rst`` the release run.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The top's fetch units gate their address, write data staging and fetch
  registers, which held with multiplexers while clocked in every cycle
  (2.6 mW of the top's 5.19 mW in the cluster workload), and each
  ``nx_cross_recv`` gates its response data (review rows P1 and P2).
* The tile loads its immediate only for steps that write it (P3).
* The register file's write data is isolated by banks of eight entries, so
  a write moves the data nets of one bank, not of all 48 entries (P4). This
  was the tile's largest power group (1.40 mW with its buffers, 0.68 mW
  now).
* The tile outline is held at its frozen 58.05 um core, now 54.2% used, and
  the register file's region spans 52% of the core side.
* The tile's repairs on global routes read coupling from switching
  neighbours, which the new crosstalk reading showed costing up to 152 ps of
  setup; the tile's reading passes in every class.
* Each SRAM is clocked through two buffers instead of three, since the
  nearest ungated register leaf now lies deeper in the tree.
* The cluster's detailed route ends with a closing pass on its wires and a
  repair on extracted routes aimed at 30 ps of setup, since the router's
  extraction read the SRAM read-back into the ring response about 25 ps
  better than the sign-off's.
* ``make power-groups`` and ``make crosstalk`` report power by cause and
  coupling by net class, and ``make signoff`` runs both.
* A stage between the cluster's closing route pass and fill reads the top
  with the router's coupling-aware timing, in both modes, setup at SS and
  hold at FF, and the chip-level hops with coupling, for up to eight
  rounds. Output pins of paths within 20 ps of setup take a stronger size,
  from the fourth round their nets also get double width and spacing on M2
  to M7, nets of hop paths over 150 um get a BUFx12f repeater for each
  150 um, and hold endpoints within 3 ps get an HB2xp67 in front. In R27 it
  made 1,436 resizes, widened 355 nets and added 8 repeaters and 21 delay
  cells; every class of the reading and every hop passes, at 52.9 um2 more
  cell area and 0.004 mW more power. The first release 1.2 run had
  turned the router's own crosstalk cures off at the top, since they took
  about 9,000 buffers.
* The cell counts take the cure stage's cells for buffers (commit
  810e5b1).

Figures
~~~~~~~

From R27 and R28: tile 5.942 mW at the workload (7.070 mW in release 1.1), setup
+25.2 ps, hold +8.3 ps, as in R23; whole cluster 73.19 mW at the workload
(85.75 mW; target 84.0 mW); repair and hold buffers of the whole cluster
21,970 (21,941 in R23, 19,818 in release 1.1; target 22,000); cluster setup
+102.1 ps at SS (+17.9 ps in R23), hold +9.9 ps at FF; flat setup
+101.9 ps; cluster clock insertion 427.1 ps and skew 81.4 ps; the router's
crosstalk reading 60 of 60 and the hops 64 of 64; SIGNOFF PASS at both
levels.

Open items
~~~~~~~~~~

* ``signoff/pending`` is empty.
* The router's crosstalk reading is its estimate, not a sign-off check; the
  sign-off parasitics read the worst setup class up to 17 ps below the
  router's own extraction, which the cure stage's 20 ps margin covers
  (R26). Its worst classes are +1.7 ps (SRAM write data hold at FF) and
  +3.1 ps (SRAM read-back setup at SS).
* The router's pricing of power with the workload's activity gained
  0.09 mW a tile in one trial (R21) and was not taken.
* Release 1.1's commit aef3fa4 fails CI's placed check of the tile; commit
  f04a73b mends it with equal layouts (R20).

Release 1.1
-----------

Release 1.1 is commit aef3fa4. It cuts the repair and hold buffers and the
power of release 1.0 without changing the RTL, the testbenches, the limits,
the budgets or the corners. Run R18 recorded its sign-off figures, and run
R19 built it with ``make signoff`` from a clean checkout with an empty build
folder and ran both sign-off runs with ``--release``. Run record R16 gives
the buffers of release 1.0 by class, the causes read on its layouts and the
trials; R17 and R18 the candidate runs; ``runs/r19_release.rst`` the release
run.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Hold repair may use the kit's HB delay cells, and only hold repair; the
  hold margins follow the error measured between the flow's estimate and
  the sign-off's extraction on release 1.0 (tile 12 ps, top 10 ps, from 20
  and 15).
* Each SRAM's clock pin is fed from the tree net one level above its nearest
  register leaf's parent, through three BUFx12f in series. Release 1.0
  clocked the SRAM 22 ps after the fetch registers that drive its write data
  and address, where it asks 50 ps of hold (2,223 hold buffers); one buffer
  from that net (R17) clocked it 35 to 80 ps before the registers and broke
  the 100 ps skew bound. Three buffers put it inside the registers' spread
  (R18: skew 88.2 ps, 1,220 hold buffers at the SRAMs).
* The router's cure against coupling from neighbouring wires is off at the
  top, where it buffered nets into and over the tiles that no limit covers.
* Spare setup slack goes to power recovery after the clock tree's repair,
  and the tile's tree has a leaf slew of 70 ps (47.3 ps at TT against the
  limit of 60 ps).
* Scan port drivers are BUFx8 cells that repair leaves in place; the chain
  checks follow the inverter pairs that repair adds.
* ``make buffer-classes`` classes every repair and hold buffer of both
  levels by the step that inserted it and the net class that it serves.
* ``make`` builds with eight threads by default, the count of both releases.

Figures
~~~~~~~

From R18 and R19 (equal): SIGNOFF PASS at both levels; 19,818 repair and
hold buffers in the whole cluster (34,872 in release 1.0); placed cells
11,586 a tile and 19,072 at the top (12,055 and 30,455); tile 7.07 mW,
setup +36.1 ps, hold +12.1 ps; cluster 85.75 mW, setup +85.0 ps, hold
+8.9 ps; flat setup +73.6 ps and hold +8.9 ps; clock insertion 425.7 ps and
skew 88.2 ps; static drop 1.31% (VDD) at 1.25 times the workload's power.

Open items
~~~~~~~~~~

* The power target of 84.0 mW is missed at 85.75 mW and stands in
  ``signoff/pending``. The tiles draw 8 x 7.07 mW, the SRAMs 24 mW from the
  locked limits and the top 5.2 mW; leakage is 0.008 mW a tile, and four
  tile attempts (R16) gained 0.1 to 0.2 mW a tile.
* The boundary link inputs keep 1,770 of the top's 3,252 hold buffers,
  since the locked port budget bounds their minimum input delay to 0,
  although the neighbour's fastest output arrives 46.8 ps after the mean
  clock (R16).
* The first attempt at a release run combined ``--record`` with
  ``--release``, which the sign-off command refuses; a release compares
  with a record written in a run of its own, hence R18 and R19.
* Eight and four threads build different tile clock trees, so a layout is
  rebuilt byte for byte only at the thread count of its release.
* CI's placed check failed on the release commit: the scan port drivers
  joined the supply nets only before routing. Commit f04a73b connects them
  where they are made; the rebuilt layouts equal the release's byte for
  byte (R19).

Release 1.0
-----------

Release 1.0 is the first hand-off of the NX cluster to chip integration: the
tile ``nx_tile`` (60.21 um square) and the cluster ``nx_cluster``
(400 x 200 um), routed in ASAP7 at 1.06 GHz and signed off at both levels.
The release commit is the one on which ``make signoff`` was run from a clean
checkout with an empty build folder and both sign-off runs were made with
``--release``. Its record is ``runs/r14_release.rst``.

Contents
~~~~~~~~

* RTL of both levels, frozen at commit 7901d7a, with the reference models and
  self-checking testbenches.
* Constraints of both levels in function and shift mode.
* Synthesis, scan, floorplan, power grid, placement, clock tree and routing
  scripts, run by ``make`` on the OpenROAD flow scripts.
* Sign-off configuration of both levels with the locked limits and their
  outline goals.
* The project's own checks, each shown failing once on a damaged input.

Hand-off views and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes, under ``build/handoff/``, for each level: GDS, LEF
abstract, Liberty views at SS, TT and FF, netlist, SPEF per corner and
self-contained SDC per mode, with the tile's pin order file. It also writes
the timing summary with the worst paths per level, mode and corner, the
static drop per level and rail with drop maps, the drop at 1.25 times the
workload's power with both levels' shares added, and the cell counts by kind.
``MANIFEST.tsv`` lists every file with its size and SHA-256, and the target
fails on a missing or empty file. ``doc/integration.rst`` describes the views,
the pins and how the chip reaches each of them.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tile core is sized at 54% with the margin outside it (60.21 um).
* The broadcast ports (``clk``, ``ring_clk``, both resets, ``seq_run`` and
  ``scan_en``) are M7 pins inside the outline, reachable from above in an
  abutted array, and scan data chains by abutment.
* A ring reset no longer lowers a request that the core may have seen, and
  the drop of a ring request is decided once, when its header passes.
* Every scan chain ends on a flop that its reset clears, every net has one
  driver, and the tile's chains follow its clock gates, which took the tile
  from 1,119 to 614 hold buffers.
* Every timing exception names the endpoints that its reason covers.
* The tile's link inputs have a minimum delay of 35 ps, derived from the
  tile's own fastest link output.
* The hops between abutted clusters are timed (``make chip-links``).

Figures
~~~~~~~

The release run R14 (``make signoff`` from a clean checkout, 44 minutes)
gave SIGNOFF PASS on both levels with the release bars, and every own check
passed. Its figures equal those of the sign-off runs R12 (tile) and R13
(cluster), which the README gives. In brief: setup
+45.7 ps (tile) and +87.7 ps (cluster) at SS, hold +15.9 ps and +12.6 ps at
FF, flat setup +37.5 ps and hold +12.6 ps, clock insertion 467.2 ps and skew
84.6 ps, and a static drop of 1.30% (VDD) at 1.25 times the workload's power.

Open items
~~~~~~~~~~

``signoff/pending`` lists no open item. The following are known and left as
they are:

* The schedule inputs of the tile carry 448 of its 614 hold buffers, because
  their minimum input delay is 0. The fetch registers that launch them are on
  the top's tree, and flat timing proves those hops.
* The chip-level hop check was run at SS and FF only, without a channel or
  repeaters between clusters and without crosstalk, and its skew windows are
  requirements on the chip's clock distribution, which this project does not
  build.
* The schedule SRAM has a typical-only Liberty view, so its timing carries a
  10% derate and its power (3 mW each) is an estimate.
