NX cluster integration
======================

The accelerator places ``nx_cluster`` as a hardened block of 400 x 200 um,
side by side with copies of itself. Each cluster contains eight ``nx_tile``
copies in a 2x4 mesh (instances ``u_tile_r{R}_c{C}``) and eight schedule
SRAMs. The function of every port is given in ``doc/interface.rst``, and the
budgets behind the figures below in ``doc/specification.rst``.

Ports
-----

Ports lie on M4 (left and right edges) and M5 (top and bottom edges). Every
input is sampled and every output is launched on the rising edge of its
clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge of the cluster
     - Clock
     - Budget outside the cluster
   * - ``link_n{0..3}_in``, ``link_n{0..3}_out``
     - top, over tile (1, i)
     - ``clk``
     - 40% of the core period
   * - ``link_s{0..3}_in``, ``link_s{0..3}_out``
     - bottom, under tile (0, i)
     - ``clk``
     - 40% of the core period
   * - ``link_w{0..1}_*``, ``link_e{0..1}_*``
     - left and right, beside tile (i, 0) and (i, 3)
     - ``clk``
     - 40% of the core period
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - left, y = 17 to 28 um
     - ``ring_clk``
     - 45% of the ring period
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - right, y = 95 to 98 um (row channel)
     - ``ring_clk``
     - 45% of the ring period
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - bottom, x = 202 um
     - none
     - resets bounded to one core period of wire, hold not checked
   * - ``seq_run``, ``scan_en``, ``scan_in[15:0]``, ``scan_ring_in``
     - bottom, x = 114 to 129 um
     - ``clk`` (``scan_ring_in``: ``ring_clk``)
     - 40% of the clock period
   * - ``scan_out[15:0]``, ``scan_ring_out``
     - bottom, x = 289 to 303 um
     - ``clk`` (``scan_ring_out``: ``ring_clk``)
     - 40% of the clock period

The budgets count from the mean clock arrival at the cluster's registers, as
the cluster SDC sets them with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``.
Each input has a minimum delay of 0, so a chip-level path must not be faster
than the hold margin that the cluster's fast Liberty view gives.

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

The cluster has its own clock tree from the ``clk`` and ``ring_clk`` ports.
At the slow corner the mean insertion delay of ``clk`` to the top's registers
is 363 ps, and the flops of all levels, the tiles' included, see the clock
between 342 and 427 ps after the port. The chip's tree should deliver ``clk``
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
10 ns. In function mode ``scan_en`` is held low. The chip can concatenate
clusters' chains by connecting ``scan_out`` of one to ``scan_in`` of the next.

Views handed off
----------------

``make handoff`` writes the views of both levels under ``build/handoff/``,
with ``MANIFEST.tsv`` giving every file's size and SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``nx_cluster/nx_cluster.gds``
     - final layout, with the tile GDS merged in
   * - ``nx_cluster/nx_cluster.lef``
     - abstract of the final database
   * - ``nx_cluster/nx_cluster_{slow,typical,fast}.lib``
     - timing model of the final database, one session a corner
   * - ``nx_cluster/nx_cluster_{slow,typical,fast}.spef``
     - parasitics extracted with the platform's RC rules
   * - ``nx_cluster/nx_cluster.v``
     - final netlist, the tiles as instances of ``nx_tile``
   * - ``nx_cluster/nx_cluster_{common,func,shift}.sdc``
     - constraints of both modes
   * - ``nx_tile/nx_tile.{gds,lef,v}``
     - the tile's final layout, abstract and netlist
   * - ``nx_tile/nx_tile_{slow,typical,fast}.{lib,spef}``
     - the tile's views
   * - ``nx_tile/nx_tile_{common,func,shift}.sdc``
     - the tile's constraints
   * - ``nx_tile/nx_tile_pins.tsv``
     - the tile's pin order, by edge

The cluster's timing models are written from the function mode with
``scan_en`` free, so that the scan ports keep their arcs, and from a copy of
the SDC without ``set_driving_cell``, which the model would otherwise count
into every arc. The cluster netlist joins eight ``scan_out`` bits to the
nets before their port buffers with ``assign`` statements. A tool that reads
it as Verilog sees those nets with two drivers. ``scripts/flat_timing.tcl``
renames the inner nets before it links the design.

Flat timing
-----------

``make flat-timing`` times the whole cluster flat, both netlists linked, with
the parasitics of the sign-off runs (``build/signoff/nx_cluster_layout`` and
``build/signoff/nx_tile_full``, read into each tile copy), in one session for
each mode and corner. It fails if any slack is negative, and
``FLAT_SETUP_LIMIT`` or ``FLAT_HOLD_LIMIT`` (ps) raise the bar. The port
budgets then count from the mean arrival over all registers of both levels.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - TNS (ps)
   * - func
     - SS
     - +44.6
     - +33.9
     - 0
   * - func
     - FF
     - +324.8
     - +13.5
     - 0
   * - shift
     - SS
     - +142.1
     - +33.9
     - 0
   * - shift
     - FF
     - +492.0
     - +13.5
     - 0

The worst setup path in function mode lies inside a tile, from
``u_decode.read_addr_i_q[4]`` to ``u_switch.inject_q[32]``. In shift mode it
is a ring crossing (``u_cross_send.req_data`` to ``u_cross_recv.ack_data``)
under its 943 ps bound. The worst hold paths are ``ring_in_data[28]`` into the
ring frame at SS and a write-data register of ``u_fetch_r0_c3`` at FF. In
flat timing 304 tile outputs have no parasitics. Each of them drives no load
(full-adder carries that are left unused and spare ties), and the script
fails if a loaded net lacks parasitics.

Sign-off of everything
----------------------

``make signoff-all`` builds both levels to GDS, runs the sign-off command on
the tile and then on the cluster, and runs the project's own checks (flat
timing, scan shift of the tile, the four-state runs of both levels, the SLVT
share of both levels and the cluster's clock insertion and skew). Every check
runs, and the target fails if any of them fails.

Open items
----------

The open items of both levels stand in ``signoff/pending`` with their
figures, and the README gives the state of each target. Links and ring hops
between clusters have not been timed at the chip level.
