NX cluster specification
========================

The NX cluster is the net-exchange cluster of a logic-emulation accelerator.
Eight identical tiles form a 2x4 mesh, and each tile executes one 128-bit
switch instruction per core cycle from its own schedule SRAM. The schedule is
compiled ahead of time, so no link has flow control and every latency below
is part of the compiler's timing model. The accelerator carries 256 clusters.
The design is implemented in ASAP7 and signed off at two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - tile
     - ``nx_tile``
     - switch, register file, evaluator, decode, ring node; hardened once, placed eight times
   * - top
     - ``nx_cluster``
     - eight ``nx_tile``, eight schedule SRAMs, fetch, sequencer, ring controller,
       boundary retiming, reset synchronizers

Ports, registers, the instruction format and the ring protocol are given in
the NX cluster interface document. This document gives the plan behind them:
units, clocking, floorplan, power, budgets and test.

Throughput
----------

Every tile completes one step per core cycle while the sequencer runs, and
the sequencer issues step 0 right after the last step, so a cluster evaluates
8 x 32 = 256 gate lanes per cycle and drives up to 32 link words per cycle.
The cluster testbench's peak workload measures this figure.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Relation
   * - core
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     -
   * - ring
     - ``ring_clk``
     - 8.0 ns (125 MHz)
     - 10 ns
     - asynchronous to ``clk``

Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV
derates. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.
In ``shift`` the scan enable is 1 and both resets are held inactive.

Resets
~~~~~~

Each reset passes a two-stage synchronizer in its own domain that
synchronizes both edges, then one pipeline register that drives the domain's
logic and the tile reset pins. Every control register has a synchronous
reset. A reset asserted without synchronization would reach the flops of one
domain in different cycles, and a write to a schedule SRAM could then see a
partly cleared address. Synchronizing the assertion removes that case, costs
three cycles of reset latency, and lets every synchronizer flop be an ordinary
scan flop. A reset needs its clock running.

Crossings
~~~~~~~~~

Every transfer between the domains is a four-phase handshake of levels. The
ring node holds the request data in its own registers from the request until
the acknowledge has fallen, and the core registers its response before it
raises the acknowledge. Neither side resets the other's levels. The core
acknowledges every request seen during its own reset as refused. A ring reset
takes no request and leaves an open one to complete, so a core that holds a
request with its clock stopped still finishes it after the restart. It lowers
a request only while the core domain is seen in reset, and only once the
request is older than the core reset's delay into the ring domain, so that a
core which has just left reset never carries out a lowered request. A reset
of one domain alone can therefore neither invent, replay nor tear a request,
and a request is lost only where the core, being in reset, would refuse it.
The ring controller and each tile's ring node have one such crossing each.
The synchronizers are two stages, and each node also synchronizes the core
reset. The ring side captures the response with an enable that follows from
the synchronized acknowledge.

A node writes the busy bit of a header addressed to it from its own state,
and decides whether to drop the request from the bit that the header left
with, so the host's view and the node's action always agree.

Only the wire delay of a crossing is timed. It is bounded to one
function-mode core period (0.943 ns) in both modes, without clock latency,
and hold is not checked. The bounds name the registers that make a crossing
safe, so every other path between the two clocks is timed as a synchronous
path and fails.

.. list-table:: Crossing bounds
   :header-rows: 1

   * - From
     - To
     - Why it is safe
   * - ``clk`` (acknowledge level, and at the top the core reset level)
     - first stage of a ring-domain ``nx_sync``
     - two-stage synchronizer
   * - ``ring_clk`` (request level)
     - first stage of a core-domain ``nx_sync``
     - two-stage synchronizer
   * - ``ack_data`` and ``ack_refused`` of ``nx_cross_recv``
     - any ``ring_clk`` register
     - Loaded only on finish and held while the acknowledge is high. The ring
       side captures them only on the synchronized acknowledge.
   * - ``req_data`` of ``nx_cross_send``
     - any ``clk`` register
     - Loaded only while the node is idle and held until the synchronized
       acknowledge has fallen. The core reads it only after its synchronized
       request starts it.
   * - ``rst_n``, ``ring_rst_n`` (top only)
     - first stage of the reset synchronizer
     - two-stage synchronizer

The same bounds apply in flat timing across the hierarchy, where they also
find the crossings inside every tile copy. ``scan_en`` is static in each
mode and is not timed at the core period: the layout flows of both levels cut
its paths, and the time it needs to settle after a change is read on the
final layout (integration notes, Ports).

Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``nx_switch``
     - input registers on the four links and the inject register, output registers on the
       four links and the eject register, 5x5 selection per step, parity check and
       error counters on the four link inputs
   * - ``nx_regfile``
     - ``RF_DEPTH`` x 32 flops, four read ports (A, B, C, I), two write ports, one clock
       gate per entry
   * - ``nx_eval``
     - operand registers, three 32-bit rotators, a 3-input truth table on each of the 32
       lanes, result register, write-port-0 pipeline
   * - ``nx_decode``
     - schedule register at the tile edge, decode register, per-step control,
       instruction-error flag, write-port-1 pipeline
   * - ``nx_ring_node``
     - one ring stage, snapshot and clear of the error counters across the crossing

Clock gates, synchronizers and the SRAM sit behind the wrappers
``nx_clock_gate``, ``nx_sync`` and ``nx_sched_ram``.

Pipeline
~~~~~~~~

The register-file read, the switch selection, the rotation and the truth
table each have a cycle of their own, so no path holds more than one of them.
Pass-through is two cycles pin to pin in every direction, and a value read in
cycle E is written back at the end of E+3. Both latencies are constant,
because every stage of the tile advances only in execute cycles. A stop of
the sequencer freezes every stage, pending writes included, so results in
flight keep their step.

Clock gating
~~~~~~~~~~~~

The register-file entries are gated by their write enables. The link input
registers are gated by the expect bits, the output registers by their
selects, and the evaluator stages by the execute enable. While the sequencer
is stopped every data clock of the tile is gated off.

Registers that hold far more often than they load are gated as well
(release 1.2). The decode register's immediate is clocked only for steps that
write it through port 1, and so is its copy in the write-port-1 pipeline.
The response data of each ``nx_cross_recv`` is clocked only on finish. At the
top, each fetch unit gates its SRAM address register by a read or ring
access, its write data staging by a ring write, and its fetch register by
``step_fetched``. Each fetch unit gates its read-back register, and the ring
controller its read word collection, by their part selects (release 1.5).
Every gate takes ``scan_en`` on its test enable, so shift
clocks every register. None of these gates changes what a register holds in
any cycle, so the ports see the same values as before.

The register file's write data is isolated by bank. The entries form banks
of eight by address bits 5:3, and each bank receives a port's data through
AND gates that open only while that port writes into the bank. The data
nets of the other banks hold at 0, so a write moves the data nets of one
bank instead of all ``RF_DEPTH`` entries.

Sizing
~~~~~~

``RF_DEPTH`` is planned at 32 entries and may be set from 24 to 48, since
depth is emulation state that the compiler allocates. After the first
synthesis it is set to come nearest to 24,000 placed instances per tile, as
long as the tile side stays at 68.2 um or less. The core side is

.. math::

   C = \sqrt{A_{scan} / 0.54}

rounded up to the 0.27 um row grid, where A_scan is the synthesized cell area
with every flop counted as an SDFHx1 (0.073 um2 larger than DFFHQNx1), since
the flops are swapped to scan flops after the floorplan. Utilization is cell
area over core area. The die side is T = C + 2.16 um, with four rows (1.08 um)
between the die edge and the core on every side.

The first synthesis gave about 10,000 cells at 48 entries and 7,900 at 32,
far below the planned 24,000 instances, so ``RF_DEPTH`` is 48, the top of its
range, and the size estimate of the plan is corrected below. The synthesized
area of 1,805.2 um2 with scan flops gives a core of 58.05 um (53.6%) and a
tile of 60.21 um. The planned sizes are corrected to about 12,000 placed
instances per tile and 11,500 synthesized instances of the top's own.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``nx_sequencer``
     - run request register, step counter, last step, run-enable bit, run control
   * - ``nx_fetch`` (x8)
     - SRAM address and control, write data staging, fetch register, schedule bus,
       read-back selection
   * - ``nx_sched_ram`` (x8)
     - wrapper around ``fakeram_256x128``
   * - ``nx_ring_ctrl``
     - ring node 0, status and command registers, holding register, crossing to the
       sequencer and the fetch units, read word collection
   * - ``nx_link_retime`` (x12)
     - one register each way on each boundary link
   * - ``nx_reset_sync`` (x2)
     - synchronizer and pipeline register of each reset

The step counter addresses all eight SRAMs with the same step. Each fetch
register loads only in the cycle after a read, and the tile's schedule
register takes the word one cycle later, so every tile executes the same step
in the same cycle. The boundary retiming registers load in execute cycles
only, so words in flight across the cluster edge hold during a stop and
arrive at their planned step after the restart. Run enable can change only
while ``seq_run`` is low and the sequencer is stopped, so all clusters of the
accelerator start and stop on the common ``seq_run``.

A ring SRAM read returns its word over a read-back of 32 bits from each fetch
unit. The SRAM output holds after the read, because the sequencer and the
ring leave the port idle until the next request. The fetch unit selects one
quarter a cycle by a one-hot part select of its own and registers it beside
the SRAM. The controller runs the same part sequence one cycle behind, takes
the word from the selected unit over four cycles, and answers the crossing
eight cycles after it starts, four more than a 128-bit read-back needs.
While the sequencer steps, every part select is zero and the read-back wires
do not switch, and every long read-back path starts from a register.

A ring SRAM write is staged in the fetch unit: the staging register loads the
word at the edge where the ring controller's one-cycle select is seen, and
the SRAM writes it at the next edge. The select pulses once a request, and a
request takes many cycles to cross, so the staged word never changes at an
edge at which the SRAM writes. The layout relies on this: the SRAM's
write-data pins are timed for hold against the edge before the write, not the
write edge, and the assertion ``write_data_held`` in the fetch unit checks the
condition in every testbench run. While ``scan_en`` is high the fetch unit
holds the SRAM's write enable low, so shifting never writes an SRAM.

The kit's simulation model of ``fakeram_256x128`` ORs each write into the old
word. Simulation uses the project's own model, in which a write replaces the
word and contents are undefined until written.

Floorplan
---------

The cluster outline is 400 x 200 um, a 2:1 rectangle whose sides are multiples
of the 50 um bump pitch, so bump sites repeat from one cluster to the next.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Rule
   * - tile
     - 60.21 x 60.21 um
     - square, side T from the synthesized area
   * - SRAM column
     - 29.32 um
     - 0.6 um gap, 16.72 um macro, 12 um fetch strip
   * - column pitch
     - 89.53 um
     - T plus the SRAM column
   * - row channel
     - 12 um
     - plain, between the two tile rows
   * - north and south strips
     - 33.79 um each
     - (200 - 12 - 2T) / 2
   * - west and east strips
     - 20.94 um each
     - (400 - 4 x 89.53) / 2

The tiles snap to the 0.048 um grid of their pins, so the upper row is
rounded down and the row channel is 11.98 um as placed. The height is
2T + 12 + 2 x 33.79 = 200 um. The width holds four
tiles and four SRAM columns, and the floorplan script keeps the west and
east strips at 5 um at least, which allows T = 74.2 um with a 6 um fetch strip
and T = 68.2 um with the 12 um strip as built. The fetch strip was planned at about 6 um
and is 12 um wide, because at 6 um global routing overflowed beside tile
(0, 0), where the read-back and write-data buses of the column meet the
schedule bus. The smaller tile leaves room for it. Each SRAM is 84 um tall and is aligned to the row channel, so it
reaches 84 - T um into its strip and leaves about 10 um of strip beside the
column end. The north-row SRAM is placed MY and the south-row SRAM R180, so
the pins face the tile and the read data pins lie beside it, and the address
and control pins lie at the column ends. The row channel stays clear between
the two SRAMs of a column.

East-west hops between tiles cross an SRAM column on M6 over the macro, and
north-south hops cross the row channel. The schedule buses are straight
horizontal wires of a few microns. The ring controller sits at the west end
of the south strip. The sequencer's registers, and the logic that only they
feed (step compare, increment and issue), are fenced into the row channel
above the middle of the fetch units, so that its broadcast starts from the
middle of the eight units. The step address runs along both strips to the
column ends.

Boundary links sit on the edge facing each neighbour cluster, the ring enters
on the west edge and leaves on the east edge in the row channel, and the scan
chains enter on the west edge and leave on the east edge at the same heights,
so that all of them join by abutment. Each link output leaves its retiming register
through a fixed BUFx6f beside the port, and the register and its inverter
sit beside the port in the link's fence. The hold delay that the output
budget needs lies ahead of that driver, so no delay cell drives the port
net, which runs beside the link's other bits and across the edge into the
neighbour. Each link input enters through a fixed BUFx6f at its port too. The broadcast ports (``clk``,
``ring_clk``, ``rst_n``, ``ring_rst_n``, ``seq_run`` and ``scan_en``) are M7
pins inside the outline, in the row channel at the centre, under the gap
between the M8 and M9 strap groups, where a chip route reaches them from
above. The clock trees start from these pins.

Inside the tile the link registers are kept within a few microns of their
edges, the schedule register along the west edge, and the register file and
switch selection in the centre. The tile routes on M1 to M6. The top routes on
M1 to M7, and over a tile only M7 is free, so horizontal top-level wires run in
the strips and the row channel. Long nets between the shared units are
routed at double spacing on M4 to M7: the ring controller's response path
from 50 um of placed length, SRAM read data from 250 um and SRAM write data
from 400 um. The sequencer's broadcast to the fetch units takes triple
spacing from 200 um, and each of its roots drives the tree through a BUFx16f.

Power
-----

The static drop limit is 3% per rail at 1.25 times the peak-workload power.
Static drop is linear in current, so the limit is 3 / 1.25 = 2.4% at the
measured workload power. The drops of the levels add, and the budget is split
as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Measured from
   * - tile
     - 0.4%
     - its M6 supply pins
   * - top
     - 2.0%
     - the bumps to every pin

The top takes the larger share because M9 is thin and each rail's bumps are
100 um apart along a strap. Each schedule SRAM counts at 3 mW when read every
cycle. The kit's SRAM Liberty has placeholder energy tables, so the power run
uses a run-time copy without them and counts the 3 mW as the whole of the
SRAM's power.

The tile grid has M1 and M2 rails and M5 and M6 straps, with the M6 straps
as the tile's supply pins. The plan had the straps denser over the register
file and switch. At 5.4 um between straps outside the centre the drop at the
tile edges reached 0.77%, because the link registers and their clock gates sit
there, so the straps are 2.7 um apart over the whole tile. Since release 1.5
the M5 straps stand 1.35 um apart, which doubles the via stacks down to the
rails.

The top's grid carries the supply from the bumps to the tile pins, the SRAM
pins and its own rails. Bumps sit at (25 + 50i, 25 + 50j) um, VDD where
i + j is even and VSS where it is odd, and each feeds its net's M9 straps
under a 16 um pad. M8 and M9 carry only the supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width and pitch
     - Share of the layer, each net
   * - M9, vertical
     - VDD and VSS pairs, three under each bump column (the first strap
       centred at 18 + 50k um) and five between them (the first at
       37.4 + 50k um), none between x = 182.9 and 217.1 um
     - 1.8 um, 1.0 um apart, pairs 5.6 um apart
     - 28.8%
   * - M8, horizontal
     - as M9 along y, none between y = 96.7 and 103.3 um, the broadcast
       pins' row
     - as M9
     - 28.8% (25.2% between y = 68 and 118 um)
   * - M7, vertical
     - two VDD and VSS pairs side by side, repeated seven times a column
       (12.79 um), starting 1.73 um east of each SRAM
     - 0.544 um, 0.512 um apart
     - 8.5%
   * - M6 and M5
     - core straps in the strips and channels, and a macro grid over each
       SRAM down to its M4 pins
     - 0.288 um at 4.32 um, 0.12 um at 2.16 um
     -

The V6 arrays land each M7 strap on every crossing tile pin and SRAM grid
strap at a cut pitch of 0.078 um, and the V7 and V8 arrays fill each crossing
of M7, M8 and M9 (V8 at 0.114 um). M7 pairs never lie over the edge of a tile
or SRAM, where the V6 arrays of two block grids would meet. The M9 gap at the
centre and the M8 row at y = 100 um stay open for chip routes down to the
broadcast pins. M8 and M9 hold 57.6% metal between those openings, against
64% for 1.8 um straps at their 1.0 um spacing.

The grid was sized from the drop in the peak cycle (run record R34). In
release 1.3, with three pairs under each bump row and column only, the top's
share at the worst tile copy lay 45% in the M7 pair, 26% along the tile pins
to it and 22% in M8, and the worst SRAM lost half of its drop along M8 from
the nearest M9 group, since the SRAM columns repeat every 89.53 um against
the 50 um bump pitch and columns 2 and 3 lie between the groups. Filling M8
and M9 took the top's drop at the tile pins from 35.8 - 45.0 mV to
26.5 - 33.4 mV and at the SRAM pins from 44.5 - 81.2 mV to 31.5 - 48.3 mV. A
second M7 pair beside each took them to 20.0 - 28.9 and 16.0 - 31.8 mV, but
in release 1.4 it changed the top's routing so far that the crosstalk cures
no longer closed. Release 1.5 takes it, since with the narrowed read-back,
the fixed link drivers and the spaced long nets the cures close with it
(run R37). The tile's denser M5 took about 10 mV off its own drop at the
clock leaf buffers in trial T4c (run R31) for 2% of its power. What remains lies in M8 and M9 along the 30 to 40 um
from a tile's pins to the nearest bump of each net, at the upper layers'
0.4 ohm a square, and the via arrays take about 1% each.

Power at the peak workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power target (84.0 mW for the cluster) and the static drop limit hold at
the peak workload, in which every tile steps in every cycle. The cluster
testbench's workload run spends nearly all of its 236 us loading schedules
through the ring, and the sequencer runs only in its last 763 core cycles. The
testbench prints that window as ``run_start_ns`` and ``run_end_ns``, and the
cluster's power is taken over it, so the top's own cells, the schedule buses
and the SRAM read data count at their peak activity.

.. list-table::
   :header-rows: 1

   * - Level
     - Run that gives the power
     - Window
   * - tile
     - the tile testbench's ``+test=workload +seed=12 +cycles=20000 +trace``
     - its stepping cycles 354 to 20,357 (20,004 core cycles, 334.059 to
       19,197.831 ns)
   * - cluster top
     - the cluster testbench's ``+test=workload``
     - ``run_start_ns`` to ``run_end_ns`` (763 core cycles, all stepping)
   * - cluster
     - each tile copy at the tile's figure, each SRAM at 3 mW, and the top
     - as above

The tile's workload run has 20,399 core cycles, counted from the first rising
edge of clk at 0.473 ns. The tile steps in 20,036 of them: 32 while the
testbench writes the register file at power-up (cycles 73 to 104), and 20,004
in one unbroken run from cycle 354 to cycle 20,357. The tile's power is taken
over that run alone. The window opens at 334.059 ns and closes at
19,197.831 ns, each 0.236 ns before a rising edge of clk, so it holds exactly
those cycles. With ``+trace`` the testbench prints each cycle's step into the
sign-off's run, and ``make activity-tile-window`` fails if a cycle in the
window does not step or a stepping cycle lies next to it. Over the window the
tile draws 1.5% more than over its whole run.

Supply drop budget
~~~~~~~~~~~~~~~~~~

The slow corner signs timing off at 0.63 V, 90% of the nominal 0.70 V. The
supply at the bumps is taken as held within 3% of nominal, which leaves 7% of
VDD (49 mV) for the drop on the die. The budget covers static and dynamic drop
together, on both rails, at every cell and at every SRAM's supply pins: a
tile cell's drop is the tile's own from its M6 pins plus the top's drop at
that tile's pins. The static limit of
3% at 1.25 times the peak power is a part of it.

Decoupling
~~~~~~~~~~

The fill places the kit's decap cells wherever they fit, and plain fillers
only in gaps narrower than the smallest decap (four sites). The capacitance of each decap master, and
of every other master with its inputs held, is characterised between VDD and
VSS at TT from the kit's extracted cell netlists in ngspice (``make
decap-table``, a 10 mV sine at 1 GHz on 0.70 V).

.. list-table::
   :header-rows: 1

   * - Master (R flavour)
     - Capacitance
   * - DECAPx1
     - 0.560 fF
   * - DECAPx2
     - 1.134 fF
   * - DECAPx4
     - 2.191 fF
   * - DECAPx6
     - 3.248 fF
   * - DECAPx10
     - 5.359 fF

The L and SL flavours are 1% and 2% larger. A tile holds 6,540 decap cells
(19.1 pF) and the top 116,868 (579.2 pF).

Supply drop in the cycle
~~~~~~~~~~~~~~~~~~~~~~~~

``make dynamic-drop`` estimates the worst drop within the peak cycle at every
cell of both levels. It is the project's own estimate and not a sign-off
check. Each level's VDD and VSS nets form one resistive mesh, taken from the
sign-off's static drop analysis with the layout's wire widths and via cuts
and the kit's resistances, and the mesh must reproduce the sign-off's static
drop within 5% before it is used. The decap and the quiet cells join the
nets at their pins. Each cell draws its charge of the cycle from its power in
the peak window, scaled to the workload's worst cycle by register toggles,
within its switching window at TT: clock buffers and clock gates at their
clock arrival on both edges, registers from clock arrival to clock-to-output,
logic over its arrival window. At the top each tile is its own current
profile at its pins, with the tile's capacitance across them. The cycle is
solved in steps of 9.93 ps from the static solution until it repeats. The
bumps and the tile's M6 pins are ideal sources, so the package is not
modelled, and the estimate leaves out inductance, glitches, and the cells'
own resistance.

The budget is judged at every cell of both levels, a tile cell with the
top's worst drop at its copy's pins added, and at every SRAM's supply pins.
The drop inside the SRAM is not modelled, so the drop at its pins is the
least that its bit cells see. Each SRAM draws the 3 mW of its read in every
cycle as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Value
     - Basis
   * - steady current
     - 10% of 3 mW
     - the kit's SRAM Liberty gives 0.13 mW of leakage (4%), rounded up for
       the clock and periphery
   * - read charge
     - 90% of 3 mW over one period at 0.70 V, 3.64 pC
     - the rest of the specification's 3 mW
   * - read pulse
     - 100 ps from the SRAM's clock arrival, evenly
     - half of the Liberty's 218 ps clock to output, so that the charge of
       the read is drawn at twice its mean rate over the access

``make drop-split`` follows the path that carries the most current from the
bumps to the worst pin node of every tile copy and SRAM at its worst step,
and books the drop along it to each layer and via level. The dynamic drop
script also takes the tile's capacitance at the top scaled
(``--tile-capacitance-scale``), the SRAM pulse's length
(``--sram-pulse-ps``) and the clock arrival of a tile copy moved
(``--tile-clock-shift``), for the studies of run record R34.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan
   * - cluster port to tile clock pins
     - 200 ps
   * - tile clock pin to tile flops
     - 180 ps
   * - top flops and SRAM clock pins
     - balanced to the tile flops, about 380 ps
   * - insertion delay limit
     - 595 ps to every flop
   * - skew limit across the cluster
     - 100 ps (target 60 ps)

The tile tree is built first, and its insertion delay, as the tile's timing
views give it, is allowed for by the top's tree. The clock enters at the
centre of the row channel, and the top's tree is built with its skew bounded
at 40 ps, which keeps the tile flops and the top's far registers (the ring
controller's core side at the west end of the south strip) within the 100 ps
limit. Clock gates sit before the
leaves and are balanced with the free branches.

Each SRAM's clock pin is held off the tree and fed from the net one level
above its nearest register leaf's parent, through two buffers in series
beside that leaf, and the driver of that net is a BUFx12f. The SRAM clock
then arrives inside the spread of the cluster's registers, somewhat before
the fetch registers that drive its write data and address, where the SRAM
asks 50 ps of hold. The sequencer's registers are clocked two levels above
their leaves, so that its broadcast starts early, except the run request
register, which samples ``seq_run`` and stays on a leaf with the other port
registers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - cluster link ports, outside the cluster
     - 40% of the core period
   * - cluster ring ports, outside the cluster
     - 45% of the ring period
   * - other cluster ports
     - 40% of their clock, in both modes
   * - ``scan_en``
     - none, static in each mode (see Crossings)
   * - tile output register to tile pin
     - 25% (236 ps)
   * - tile pin to tile input register
     - 25% (236 ps)
   * - channel wire between tiles and clock skew
     - the remaining 50% (471 ps)
   * - tile schedule inputs, from the fetch register
     - 50% inside the tile
   * - clock domain crossings
     - 0.943 ns of data path, hold not checked
   * - SRAM write data, from the staging register
     - one cycle, hold against the edge before the write

Port budgets count from the mean clock arrival at the registers. A hop between
tiles crosses at most one SRAM column (29.32 um) or the row channel (12 um), so
the channel share holds a few buffers and the skew between neighbours. SLVT
cells are at most 25% of the instances at each level.

The tile's link inputs have a minimum input delay of 35 ps, and every other
input has none. Between tiles a link input is driven by a link output of
another copy of the tile, so data cannot reach it earlier than the tile's own
fastest link output. At FF that output arrives 44.4 ps after the mean clock
arrival on the routed tile of R07 and 39.5 ps on the routed tile of commit
31829f2, both as measured in R11. The lower figure is rounded down to 35 ps,
because the output registers' clock arrival moves by a few picoseconds from
one layout to the next, and the wire of the hop is left out, since it only
delays the data. The figure covers the tile's own timing alone. Flat timing
across the hierarchy times every hop with both tiles' netlists and the top's
wires, and the links at the cluster edge, which the top's retiming registers
drive. The exception check compares the figure with the fastest link output
of each routed tile.

Test
----

Every flop is on a scan chain, and each chain has one clock. The tile has eight
``clk`` chains and one ``ring_clk`` chain. The cluster has sixteen ``clk``
chains, each made of four tile chains and a segment of the top's own flops,
balanced within 10%, and one ``ring_clk`` chain that follows the ring. Flops
are swapped to SDFH cells after the floorplan and stitched after the first
global placement. The tile takes its flops clock gate by clock gate, nearest
gate first and nearest neighbour within each gate, and cuts that order into
equal chains, so that neighbours share a clock branch and shift paths need
few hold buffers. The top's segments are stitched by location. Every chain of
both levels ends on a flop that the reset of its own domain clears, never on
a synchronizer, and each scan output has a buffer of its own, so every scan
output is 1 after reset. SDFH has only an inverted output, so chains invert.
Clock gates take ``scan_en`` on their test enable.
