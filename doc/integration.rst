NX cluster integration
======================

The accelerator places ``nx_cluster`` as a hardened block of 400 x 200 um,
side by side with copies of itself. Each cluster contains eight ``nx_tile``
copies in a 2x4 mesh (instances ``u_tile_r{R}_c{C}``) and eight schedule
SRAMs. The function of every port is given in ``doc/interface.rst``, and the
budgets behind the figures below in ``doc/specification.rst``.

Ports
-----

Edge ports lie on M4 (left and right edges) and M5 (top and bottom edges).
The six broadcast ports are M7 pins inside the outline, at the centre of the
row channel. Every input is sampled and every output is launched on the
rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Place on the cluster
     - Clock
     - Budget outside the cluster
   * - ``link_n{0..3}_in``, ``link_n{0..3}_out``
     - top edge, over tile (1, i)
     - ``clk``
     - 40% of the core period
   * - ``link_s{0..3}_in``, ``link_s{0..3}_out``
     - bottom edge, under tile (0, i)
     - ``clk``
     - 40% of the core period
   * - ``link_w{0..1}_*``, ``link_e{0..1}_*``
     - left and right edges, beside tile (i, 0) and (i, 3)
     - ``clk``
     - 40% of the core period
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - left edge, y = 94.7 to 105.3 um (row channel)
     - ``ring_clk``
     - 45% of the ring period
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - right edge, at the heights of ``ring_in_*``
     - ``ring_clk``
     - 45% of the ring period
   * - ``scan_in[15:0]``, ``scan_ring_in``
     - left edge, y = 8.4 to 25.4 um
     - ``clk`` (``scan_ring_in``: ``ring_clk``)
     - 40% of the clock period
   * - ``scan_out[15:0]``, ``scan_ring_out``
     - right edge, at the heights of ``scan_in[15:0]`` and ``scan_ring_in``
     - ``clk`` (``scan_ring_out``: ``ring_clk``)
     - 40% of the clock period
   * - ``ring_clk``, ``ring_rst_n``
     - M7 at x = 187.7 and 190.7 um, y = 100.0 um
     - none
     - reset bounded to one core period of wire, hold not checked
   * - ``clk``, ``rst_n``
     - M7 at x = 200.5 and 203.5 um, y = 100.0 um
     - none
     - as above
   * - ``seq_run``
     - M7 at x = 212.6 um, y = 100.0 um
     - ``clk``
     - 40% of the core period
   * - ``scan_en``
     - M7 at x = 215.6 um, y = 100.0 um
     - none
     - static in each mode, not timed at the core period (below)

Each broadcast pin is 0.032 x 0.576 um, on an M7 track, and drawn as metal of
its own net under the pin shape. The pins stand under the gap between the M9
strap groups at x = 182.9 and 217.1 um and between the M8 straps at y = 96.7
and 103.3 um, and clear of the cluster's M7 straps. The chip reaches them
from above without a channel, in any abutted array. A chip route runs on M8
along the row of clusters or on M9 along the column, and drops by V8 and V7
vias onto each pin. The layout keeps that row and column free of straps from
edge to edge, and the cluster's abstract leaves both open across the whole
outline (below), so a chip router can use the abstract as it is. Scan data
and the ring chain by abutment instead, each output facing the matching input
of the east neighbour.

The budgets count from the mean clock arrival at the cluster's registers, as
the cluster SDC sets them with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``.
Each input has a minimum delay of 0, so a chip-level path must not be faster
than the hold margin that the cluster's fast Liberty view gives.

``scan_en`` holds one value in each mode and is timed in neither, and the
layout flows of both levels cut its paths. A change must come at or after
a ``clk`` edge and settle 2.1 ns before the next one, counted from the mean
clock arrival. On the final layout it needs 1.92 ns at SS to its ``clk``
registers and 1.68 ns from the pin to its ``ring_clk`` registers, and a
change at the edge itself meets hold with 1.0 ps to spare at FF (run R42,
``make scan-en-settle``, flat across both levels). The cluster's Liberty
views carry its setup and hold arcs.

The boundary registers are clocked from the cluster's own tree like every
other register of the top, within the 47 ps that the sign-off allows port
registers around the mean arrival (32.3 ps at most in run R42); no register
is clocked apart for pin timing. The sequencer's registers are clocked two
levels above their leaves and arrive early within the cluster's spread, so
the cluster's skew is 95.0 ps (R42). None of them drives a port, and the run
request register, which samples ``seq_run``, stays on its leaf with the
other port registers.

Inside the cluster one timing exception concerns the SRAMs: their write-data
pins are held for hold against the edge before a write (the hand-off SDC
holds it as ``set_multicycle_path -hold 1`` to ``u_sched_*.u_ram/wd_in*``).
It rests on the fetch unit's staging, checked by the assertion
``write_data_held``, and on the write enable being held low while
``scan_en`` is high, so shifting the scan chains writes no SRAM. A capture
cycle of a scan test can still write one, so SRAM contents and read data are
unknown after a scan test and must be loaded again over the ring.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
   * - ``clk``
     - 0.943 ns
     - 10 ns
   * - ``ring_clk``
     - 8 ns, asynchronous to ``clk``
     - 10 ns

The cluster has its own clock tree from the ``clk`` and ``ring_clk`` pins at
the centre of the row channel. At the slow corner the mean insertion delay of
``clk`` to the top's port registers is 412 ps (R13), and the flops of all
levels, the tiles' included, see the clock between 382.7 and 467.2 ps after
the pin (``make cluster-clock``, R13). The chip's tree should deliver ``clk``
to every cluster with the skew that the link budgets leave, and balance the
cluster's ``clk`` pin against the insertion delay of the Liberty view of the
corner being timed (its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs). Links between clusters are timed from register to register across
both clusters, so the difference of the two clusters' pin arrivals counts
directly against the 20% of the period that the two outside budgets leave to
the wire between them.

Both resets are asynchronous at the cluster and are synchronized inside it.
They must be asserted together, with both clocks running, for power-up.

Supplies and bumps
------------------

The cluster has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its pins are
M9 straps. Bumps sit at (25 + 50i, 25 + 50j) um from the cluster's lower left
corner, with ``VDD`` where i + j is even and ``VSS`` where it is odd, each
over its net's M9 strap under a 16 um pad. The outline is a multiple of the
50 um bump pitch on both sides, so the pattern continues unbroken across
abutted clusters.

Abutment
--------

Clusters are placed edge to edge, each link group facing its partner
(``link_e{i}_*`` of one cluster facing ``link_w{i}_*`` of its east neighbour,
``link_n{i}_*`` facing ``link_s{i}_*`` of the cluster above). Each link has one
retiming register in each direction at the cluster edge, so a link word
spends 40% of the period inside the sending cluster, 40% inside the receiving
one, and 20% on the wire and skew between. A hop between tiles of
neighbouring clusters takes two steps more than a hop inside a cluster.

Each link group lies within its tile's span, and facing edges take the same
positions with input and output of each bit swapped. Bit k of
``link_n{i}_out`` sits above bit k of ``link_s{i}_in`` of the cluster above,
and bit k of ``link_e{i}_out`` beside bit k of ``link_w{i}_in`` of the east
neighbour, so abutted clusters meet pin to pin.

Configuration ring
------------------

The ring enters at ``ring_in_*`` on the left edge and leaves at
``ring_out_*`` on the right edge, so clusters are chained west to east, the
ring output of one cluster feeding the ring input of its east neighbour.
Both groups lie in the row channel at the same heights, so the hop is pin to
pin between abutted clusters. It has
45% of the 8 ns ring period outside each cluster. Each cluster adds nine ring
cycles (the ring controller and eight tiles).

A packet header carries ``cluster_hop``, the number of clusters still to
pass. Each ring controller decrements it, modulo 256, and acts on the packet
when it arrives at 0. A chain can therefore address up to 256 clusters, and
the host sets ``cluster_hop`` to the position of the target cluster in the
chain, counting from 0 at the first cluster.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - ``clk``
     - four tile chains and a segment of the top's flops each, balanced within 10%
   * - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - the ring domain, in ring order

Chains invert, because SDFH has only an inverted output. In shift mode
``scan_en``, ``rst_n`` and ``ring_rst_n`` are held high and both clocks run at
10 ns. In function mode ``scan_en`` is held low. Scan inputs enter on the left
edge and scan outputs leave on the right edge at the same heights, so a row
of abutted clusters forms chains that run from the west end of the row to its
east end, with no wire between clusters.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/``,
with ``MANIFEST.tsv`` giving every file's size and SHA-256. The cluster's
views, the constraints and the reports are made under ``build/handoff/work/``
first, and the level folders are then filled afresh. The target fails if an
abstract does not match its GDS, if a written SDC is not self-contained, or if
a file of the list below is missing or empty or a file outside it is found.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``nx_cluster/nx_cluster.gds``
     - final layout, with the tile GDS merged in
   * - ``nx_cluster/nx_cluster.lef``
     - abstract of the final database, open above pins inside the outline
   * - ``nx_cluster/nx_cluster_{slow,typical,fast}.lib``
     - timing model of the final database, one session a corner
   * - ``nx_cluster/nx_cluster_{slow,typical,fast}.spef``
     - parasitics extracted with the platform's RC rules
   * - ``nx_cluster/nx_cluster.v``
     - final netlist, the tiles as instances of ``nx_tile``
   * - ``nx_cluster/nx_cluster_{func,shift}.sdc``
     - self-contained constraints of each mode
   * - ``nx_tile/nx_tile.{gds,lef,v}``
     - the tile's final layout, abstract and netlist
   * - ``nx_tile/nx_tile_{slow,typical,fast}.{lib,spef}``
     - the tile's views
   * - ``nx_tile/nx_tile_{func,shift}.sdc``
     - self-contained constraints of each mode
   * - ``nx_tile/nx_tile_pins.tsv``
     - the tile's pin order
   * - ``reports/timing.txt``
     - setup and hold of both levels by mode and corner, with the worst paths
   * - ``reports/ir.txt``, ``reports/drop_{nx_tile,nx_cluster}_{VDD,VSS}.png``
     - static drop of both levels by rail, with drop maps

The cluster's timing models are written from the function mode with
``scan_en`` free, so that the scan ports keep their arcs, and from a copy of
the SDC without ``set_driving_cell``, which the model would otherwise count
into every arc. Every net of both netlists has one driver and no ``assign``
statement, which ``make netlist-drivers`` checks.

Constraints
~~~~~~~~~~~

The project's SDC of each level and mode is read on the routed netlist and
the slow-corner parasitics, as sign-off reads it, and written back with
``write_sdc``. The port budgets thus resolve to the reference pin of this
layout (the register nearest the mean clock arrival), and the written files
name no procedure, variable, sourced file or installed path. Library names are
replaced by ``*`` so that a file serves every corner. A second session links
the design afresh, reads only the written file, and must give the same worst
setup and hold slack as the project's SDC. The target then rejects any command
outside SDC, any variable, absolute path or corner-specific library name.

Reports
~~~~~~~

``make handoff-reports`` takes its figures from the sign-off runs of both
levels (``build/signoff/nx_tile_full`` and ``nx_cluster_full``), from their
``report.json`` and their own timing and drop files, and also copies them to
``runs/r10_handoff``. The drop maps show, for each pixel, the largest drop of
the cell terminals under it, from blue (none) to red (the worst), with grey
where the level has no terminal of its own (tiles and SRAMs in the cluster).
Static drop scales with the current, so the drop at 1.25 times the workload's
power is 1.25 times the sum of the tile's and the top's shares, and it must
stay within 3% on each rail. The target fails on a missing report, figure or
section, and on a sum over 3%. The cluster's power and drop are those of the
workload's run window, where every tile steps in every cycle.

The hand-off also holds ``current_density_nx_tile`` and
``current_density_nx_cluster`` (``.txt`` and ``.tsv``), from ``make
current-density``: for each supply net and layer, the worst current per
micrometre of wire width and per via cut at 1.25 times the peak workload,
with its place. A long power cut counts as the number of minimum cuts that
the kit's cut class gives it. The kit states no current-density limit, so
these figures are not judged here and are given for the chip's own check.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst wire
     - Worst via
   * - tile
     - 0.75 mA/um, M2 rail
     - 0.010 mA a cut, V3 and V4
   * - cluster top
     - 3.70 mA/um, M6
     - 0.177 mA a cut, V8

The figures are those of run R42.

Supply drop in the cycle
~~~~~~~~~~~~~~~~~~~~~~~~

``make dynamic-drop`` estimates the worst drop within the peak cycle at every
cell, static drop included, with ideal bumps (the specification, Power).
On release 1.7's layouts (run R42) it reads 44.6 mV at the worst cell
against the budget of 49 mV, a clock leaf buffer of ``u_tile_r1_c2`` where
the tile's own worst (15.3 mV) and the top's worst at the copy's pins
(29.3 mV) are added, 38.7 mV when they are added at the same instant. The
top's own cells read 36.2 mV and the SRAM pins 21.2 to 32.2 mV. A package
with inductance would add to these figures, and the on-die decap (727.0 pF
in the whole cluster) would then matter more than it does here.

Pin order and abstracts
-----------------------

The tile's pin order file, ``nx_tile_pins.tsv``, has one row for every pin
shape, ordered by edge (north, east, south, west, then any inside) and along
the edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``north``, ``east``, ``south``, ``west`` or ``inside``
   * - ``pin``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - metal of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the shape from the tile's lower left corner

The abstracts are written with every layer that the block uses blocked over
its whole outline, so the top sees pins and no inner geometry.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal pins
     - Supply pins
     - Blocked
     - Free for the top
   * - ``nx_tile``
     - M4 on the left and right edges, M5 on the top and bottom
     - ``VDD``, ``VSS`` on M6
     - M1 to M6
     - M7 to M9
   * - ``nx_cluster``
     - M4 on the left and right edges, M5 on the top and bottom
     - ``VDD``, ``VSS`` straps on M9, with their M1, M2, M6 and M8 shapes at the edges
     - M1 to M9
     - openings on M8 and M9 only

When the cluster has pins inside the outline (the broadcast ports ``clk``,
``ring_clk``, ``rst_n``, ``ring_rst_n``, ``seq_run`` and ``scan_en`` on M7),
its abstract blocks M8 and M9 only over the supply straps, each grown by
0.5 um, and leaves every gap between them open from edge to edge. The margin
keeps a V8 or V7 cut and its wire at their spacing from a strap. Pins inside
the outline are found by their shapes, so no list of names is kept. Release
1.5's abstract has the openings below (run R37), as release 1.4's had. Clusters abut, so the bands at the
outline's edges join those of the neighbour.

.. list-table::
   :header-rows: 1

   * - Layer
     - Open across the outline, with the broadcast pins
     - Other open bands
   * - M8 (rows, west to east)
     - y = 97.2 to 102.8 um
     - eight gaps of 2.6 um, and 2.8 um at the south and north edges
   * - M9 (columns, south to north)
     - x = 183.4 to 216.6 um
     - fourteen gaps of 2.6 um, and 2.8 um at the west and east edges

``make handoff`` checks both abstracts against the GDS of their level. Every
signal pin shape of the LEF must equal, in layer and position, the GDS pin
shape that carries the pin's label, and the supply shapes of the LEF must
equal the remaining GDS pin shapes. Every row of the pin order file must sit
at the centre of a LEF shape of its pin, layer and edge. The blocked layers
must be covered over the outline and the free ones must carry no blockage.
On M8 and M9 no blockage may lie over a pin inside the outline and no strap
may be left open. Each such pin must also lie in an M8 row that runs from the
west edge to the east edge and holds the pin's y range, and in an M9 column
that runs from the south edge to the north edge and holds its x range. Pin
shapes on the layer count as blocked. A row or column must be at least the
layer's minimum width plus twice its spacing wide, as the kit's technology
LEF gives them (0.12 um on M8 and M9). The check prints the row and column
that it finds for each pin. A cluster without pins inside the outline must be
blocked on all of M8 and M9, as at the R08 layout.

``make array-route`` reads the hand-off abstract as a chip would. It places
four clusters abutted in a 2x2 array (800 x 400 um), joins each broadcast pin
of the four to one chip pin on M9 at the north edge, and has the router route
the six nets on M7 to M9. The touching edge pins of neighbouring clusters are
given nets of their own, so that the router sees them as joined by abutment.
The target fails if the route stops, if any violation is left, or if the
wires of a net do not join all five of its pins in one piece. It writes
``build/array_route/array_route.txt`` and a picture of the routed array. On
release 1.5's abstract the six nets route with no violation, with 900 to
913 um of wire each (run R37). Antennas and the timing of the chip nets are not
checked there.

Chip-level hops
---------------

Clusters abut pin to pin, so every link bit and the ring go from a register
in one cluster to a register in its neighbour with no wire between the pins.
``make chip-links`` times these hops from the cluster's hand-off views (the
netlist, the parasitics of the slow and fast corners, and the tile's Liberty
views). It builds a wrapper of four clusters, ``u_west`` beside ``u_east`` and
``u_south`` below ``u_north``. Each ``link_e{i}_out`` drives ``link_w{i}_in``
of the eastern cluster and each ``link_w{i}_out`` drives ``link_e{i}_in`` of
the western one, the north and south links likewise, and ``ring_out_*`` of
``u_west`` drives ``ring_in_*`` of ``u_east``. The parasitics of each
crossing net are those of both clusters' port nets, joined at the pins.

Every cluster's inputs are driven by a cell of their own, as at the cluster's
sign-off, and the clocks, case analysis, uncertainty and derates are those of
the cluster's SDC of the mode. Setup is timed at SS and hold at FF, in both
modes. The slack of every bit's worst path is then moved to the clock
arrivals that the cluster's own tree allows at its link and ring registers.
For setup the launching register is taken at the latest arrival of any of
them and the capturing register at the earliest, and for hold the reverse. A
register inside a tile (the ring output comes from tile (0, 3)) counts with
the tile pin's arrival plus the shortest or longest internal tree path of the
tile's view, whichever gives less slack. The target fails on a bit with no
timed path or with negative slack after this move.

In function mode the scan hop (``scan_out`` into the eastern cluster's
``scan_in``) is timed at the core period as well, although the chains shift
only at 10 ns in shift mode. The figures below are those of run R13,
``make chip-links`` on the views of the R13 layout.

.. list-table:: Clock arrivals at the link and ring registers (ps)
   :header-rows: 1

   * - Clock
     - SS, earliest to latest
     - FF, earliest to latest
   * - ``clk``
     - 350.7 to 463.4
     - 193.1 to 261.6
   * - ``ring_clk``
     - 323.4 to 406.1
     - 178.6 to 222.2

The latest ``clk`` arrival at SS lies within the range that ``make
cluster-clock`` reports for all registers of the top (408.6 to 467.2 ps, late
arrivals).

.. list-table:: Worst hop slack in function mode, after the move (ps)
   :header-rows: 1

   * - Hops
     - Setup at SS
     - Hold at FF
   * - west to east, ``link_e*``
     - 292.7
     - 81.8
   * - east to west, ``link_w*``
     - 302.1
     - 56.2
   * - south to north, ``link_n*``
     - 267.5
     - 52.1
   * - north to south, ``link_s*``
     - 240.9
     - 38.9
   * - west to east, ring
     - 6243.6
     - 121.3
   * - west to east, scan
     - 90.7
     - 114.4

In shift mode hold is the same, and setup has more than 9.1 ns.

Run R42 (release 1.7) reads every hop with margin: link setup slack at
least 465.6 ps at SS and the scan hop 296.4 ps, link hold slack at least
65.8 ps at FF (``build/chip_links/summary.txt`` of ``make chip-links``).

Let s be the arrival at the western (or southern) cluster's clock pin minus
the arrival at its neighbour's. A later launch costs setup and gains hold,
and a later capture does the opposite. Setup of the hops leaving the western
cluster and hold of the hops entering it bound s from above, and the other two
bound it from below.

.. list-table:: Skew between the clock pins of abutted clusters that the hops allow (ps)
   :header-rows: 1

   * - Pair
     - Clock
     - SS (setup)
     - FF (hold)
   * - west, east
     - ``clk``
     - -302.1 to +90.7
     - -81.8 to +56.2
   * - south, north
     - ``clk``
     - -240.9 to +267.5
     - -52.1 to +38.9
   * - west, east
     - ``ring_clk``
     - up to +6243.6
     - from -121.3

The chip's clock distribution must therefore deliver ``clk`` to the ``clk``
pins of any two abutted clusters within 38.9 ps of each other at FF, either
way, and within 90.7 ps at SS. ``ring_clk`` may reach a cluster at most
121.3 ps after its western neighbour at FF. The windows already contain the
spread of the cluster's own tree at its link and ring registers, so they bound
the pins alone. The link budgets leave 20% of the period (188.6 ps) to wire
and skew, all of which goes to skew between abutted clusters. Hold at FF is
the tighter bound.

The hops were not timed at TT, nor with a channel or repeaters between
clusters. The resistance and capacitance of the crossing nets are those of
the two clusters' own wires up to their pins. On the R27 layout the windows
at FF are -54.5 to +58.1 ps north-south and -97.2 to +47.0 ps west-east, and
on release 1.5's (run R37) -37.8 to +36.6 ps north-south and -55.9 to
+50.5 ps west-east, so the chip must deliver ``clk`` to abutted clusters
within 36.6 ps of each other at FF. ``make crosstalk-links`` reads the same
hops with the router's estimate of coupling from switching neighbours (not
a sign-off check), setup at SS and hold at FF in both modes. In release 1.5
all 64 pass. The tightest is the scan hop west to east in function mode at
SS (+18.7 ps with coupling, +230.0 ps without, after the move), and the
link hops keep at least 214.6 ps at SS and 26.4 ps at FF with coupling,
their coupling costing 82 to 129 ps at SS. Each link port has a fixed
BUFx6f beside it, and the hold delay of a link output lies ahead of that
driver, so the port nets that meet at the cluster edge are driven
strongly on both sides.

Flat timing
-----------

``make flat-timing`` times the whole cluster flat, both netlists linked, with
the parasitics of the sign-off runs (``build/signoff/nx_cluster_full`` and
``build/signoff/nx_tile_full``, read into each tile copy), in one session for
each mode and corner. It fails if any slack is negative, and
``FLAT_SETUP_LIMIT`` or ``FLAT_HOLD_LIMIT`` (ps) raise the bar. The port
budgets then count from the mean arrival over all registers of both levels.

The figures are those of run R13.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
   * - func
     - SS
     - +37.5
     - +20.0
     - 0
   * - func
     - FF
     - +300.8
     - +12.6
     - 0
   * - shift
     - SS
     - +168.9
     - +20.0
     - 0
   * - shift
     - FF
     - +494.5
     - +12.6
     - 0

The worst setup path in function mode lies inside tile (0, 2) and ends on
``u_eval.result[30]``. In shift mode it is a ring crossing into a fetch
unit's write data (``u_fetch_r1_c3.ram_write_data[86]``) under its 943 ps
bound. The worst hold path at FF is a fetch unit's write data into its SRAM
(``u_sched_r0_c2.u_ram/wd_in[51]``). In flat timing 296 tile outputs have no
parasitics. Each of them drives no load (full-adder carries that are left
unused and spare ties), and the script fails if a loaded net lacks
parasitics.

Sign-off of everything
----------------------

``make signoff`` builds both levels to GDS, runs the sign-off command on the
tile and then on the cluster, and runs the project's own checks: flat timing,
scan shift and four-state runs of both levels (RTL and routed netlists), the
drivers of every net, the SLVT share of both levels, the cluster's clock
insertion and skew, the chip-level hops, the router's crosstalk readings of
both levels and of the hops, the power groups, the exception count, the
floorplan
checks of both levels, the supply integrity estimate (switching windows,
worst-cycle activity, decap table and maps, supply meshes, dynamic drop and
current density), every check once on a damaged input, and the
hand-off. Every check runs, and the target fails if any of them fails.
``SIGNOFF_FLAGS`` passes flags to both sign-off runs (``--release`` for a
release).

Open items
----------

Open items of both levels would stand in ``signoff/pending`` with their
figures, and the README gives the state of each target. In release 1.7 the
list is empty. The skew windows of
the chip-level hops are requirements on the chip's clock tree, which this
project does not build.
