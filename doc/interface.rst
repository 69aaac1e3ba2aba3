NX cluster interface
====================

This document gives what is seen at the ports and registers of ``nx_tile``
and ``nx_cluster``. It is complete enough to build a reference model and a
testbench from. Cycle numbers count rising edges of the clock named.
"Sampled at edge k" means the value that the register captures at rising edge
k, and "during cycle k" means between edge k-1 and edge k.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - core clock, 0.943 ns in function mode, 10 ns in shift mode
   * - ``ring_clk``
     - both
     - ring clock, 8 ns in function mode, 10 ns in shift mode, asynchronous to ``clk``
   * - ``rst_n``
     - both
     - core-domain reset, active low
   * - ``ring_rst_n``
     - both
     - ring-domain reset, active low

At the cluster both resets are asynchronous inputs. Each passes a two-stage
synchronizer in its own clock domain, which synchronizes assertion as well as
release, and then one pipeline register, so the domain's logic is in reset
from the third edge after the edge that samples the pin low, to the third edge
after the edge that samples it high. A reset acts only while its clock runs.
Every register that holds control state has a synchronous reset. The register
file, operand pipeline, holding registers and the data registers of a crossing
have none.

At the tile both reset pins are synchronous inputs of their own clock domains.
The tile registers ``rst_n`` once before its fanout, so a core-domain tile
register with a reset is reset at every edge that follows an edge that sampled
``rst_n`` low. A ring-domain tile register is reset at every edge that samples
``ring_rst_n`` low. The cluster drives the tile reset pins from its pipeline
registers, so the tiles' core logic enters and leaves reset one cycle after the
top's.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Cleared by it
   * - ``rst_n``
     - 64 ``clk`` cycles
     - synchronizer and pipeline (3 cycles), a schedule SRAM access in flight, every crossing
       request in flight toward the core (answered as refused). A request is in flight
       until the core raises its acknowledge. A refused SRAM write writes no word, a refused
       SRAM read or sequencer snapshot leaves the holding register unchanged, and a
       tile's refused snapshot changes only bit 1 of word 1 of its holding register.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - synchronizer and pipeline (3 cycles), a packet in the ring, every ring node's state
       except an open crossing request (see `Crossings`_)

The minimum lengths hold at the pins of both levels.

A reset of one domain alone leaves the other domain running. The effects are
given under `Crossings`_. For power-up both resets must be asserted together,
with both clocks running, for their minimum lengths.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronous reset, active low
   * - ``sched_valid``
     - in
     - 1
     - ``clk``
     - the instruction on ``sched_instr`` is a step to execute
   * - ``sched_instr``
     - in
     - 128
     - ``clk``
     - switch instruction, format below
   * - ``link_n_in``, ``link_s_in``, ``link_e_in``, ``link_w_in``
     - in
     - 33
     - ``clk``
     - link words from the neighbour on each side, bit 32 is even parity
   * - ``link_n_out``, ``link_s_out``, ``link_e_out``, ``link_w_out``
     - out
     - 33
     - ``clk``
     - link words to the neighbour on each side, driven by the output registers
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - configuration ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - configuration ring output, registered
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - ``clk`` scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1, 1
     - ``ring_clk``
     - ``ring_clk`` scan chain

In the RTL ``scan_out`` and ``scan_ring_out`` are tied low and ``scan_in`` and
``scan_ring_in`` are unread. The chains are stitched after placement. In
function mode ``scan_en`` is 0. What the scan outputs show then is given
under `Scan outputs in function mode`_.

Cluster ports
-------------

North and south links are numbered 0 to 3 from west to east, east and west
links 0 to 1 from south to north. Tile (r, c) is in row r (0 south, 1 north)
and column c (0 west to 3 east).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Connects to
   * - ``link_n{0..3}_in``, ``link_n{0..3}_out``
     - in, out
     - 33
     - ``clk``
     - tile (1, i) north side, through one retiming register each way
   * - ``link_s{0..3}_in``, ``link_s{0..3}_out``
     - in, out
     - 33
     - ``clk``
     - tile (0, i) south side
   * - ``link_e{0..1}_in``, ``link_e{0..1}_out``
     - in, out
     - 33
     - ``clk``
     - tile (i, 3) east side
   * - ``link_w{0..1}_in``, ``link_w{0..1}_out``
     - in, out
     - 33
     - ``clk``
     - tile (i, 0) west side
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - 1, 32
     - ``ring_clk``
     - ring input, west edge
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - 1, 32
     - ``ring_clk``
     - ring output, east edge
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - clocks and asynchronous resets
   * - ``seq_run``
     - in
     - 1
     - ``clk``
     - run request, common to every cluster of the accelerator
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``clk``
     - ``clk`` scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1
     - ``ring_clk``
     - ``ring_clk`` scan chain

Inside the cluster tile (r, c) drives ``link_e_out`` into ``link_w_in`` of
tile (r, c+1) and ``link_n_out`` of tile (0, c) into ``link_s_in`` of tile
(1, c), and the reverse directions alike, with no register between.

Scan outputs in function mode
-----------------------------

Every chain ends on a flop of its own clock domain that the domain's reset
clears to 0. It is never a synchronizer stage or a register of the reset
pipeline, whose values follow the reset pin. A scan output equals the
inverted output (``QN``) of its end flop, so in function mode it is 1 from
the edge that clears the end flop until that flop is first loaded in
operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Chain ends on
     - After reset
   * - ``scan_out[7:0]``
     - tile
     - a ``clk`` flop that ``rst_n`` clears
     - 1
   * - ``scan_ring_out``
     - tile
     - a ``ring_clk`` flop that ``ring_rst_n`` clears
     - 1
   * - ``scan_out[15:0]``
     - cluster
     - a top ``clk`` flop that the synchronized ``rst_n`` clears
     - 1
   * - ``scan_ring_out``
     - cluster
     - a ring controller flop that the synchronized ``ring_rst_n`` clears
     - 1

The flop that ends each chain of a layout is listed in the stitch report,
``scan_chains.tsv`` among the layout flow's reports of each level.

Instruction format
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``imm``
     - immediate for write port 1
   * - 34:32
     - ``sel_n``
     - source of the north output register
   * - 37:35
     - ``sel_s``
     - source of the south output register
   * - 40:38
     - ``sel_e``
     - source of the east output register
   * - 43:41
     - ``sel_w``
     - source of the west output register
   * - 46:44
     - ``sel_ej``
     - source of the eject register
   * - 52:47
     - ``rd_a``
     - read address of operand A
   * - 58:53
     - ``rd_b``
     - read address of operand B
   * - 64:59
     - ``rd_c``
     - read address of operand C
   * - 70:65
     - ``rd_i``
     - read address of the inject word
   * - 76:71
     - ``wr0_addr``
     - write address of port 0 (evaluator result)
   * - 77
     - ``wr0_en``
     - write enable of port 0
   * - 83:78
     - ``wr1_addr``
     - write address of port 1
   * - 84
     - ``wr1_en``
     - write enable of port 1
   * - 85
     - ``wr1_src``
     - data of port 1: 0 the eject register, 1 ``imm``
   * - 90:86
     - ``rot_a``
     - left rotation of A
   * - 95:91
     - ``rot_b``
     - left rotation of B
   * - 100:96
     - ``rot_c``
     - left rotation of C
   * - 108:101
     - ``tt``
     - truth table
   * - 109
     - ``exp_n``
     - expect a word on the north input
   * - 110
     - ``exp_s``
     - expect a word on the south input
   * - 111
     - ``exp_e``
     - expect a word on the east input
   * - 112
     - ``exp_w``
     - expect a word on the west input
   * - 127:113
     - reserved
     - must be zero

.. list-table:: Select codes
   :header-rows: 1

   * - Code
     - Source
   * - 0
     - idle, the register holds
   * - 1
     - north input register
   * - 2
     - south input register
   * - 3
     - east input register
   * - 4
     - west input register
   * - 5
     - inject register
   * - 6, 7
     - invalid, taken as idle and flagged

A step that has a reserved bit set, or a select code of 6 or 7, executes with
the reserved bits ignored and sets the sticky instruction-error flag. Read
addresses at or above ``RF_DEPTH`` read zero, and writes there have no effect.

Tile pipeline
-------------

The tile executes a step in every cycle in which its decode register holds a
valid instruction. Such a cycle is an execute cycle. The instruction reaches
the decode register in two cycles:

* The schedule register samples ``sched_valid`` at every edge, and samples
  ``sched_instr`` only at an edge where ``sched_valid`` is 1.
* The decode register samples the schedule register's valid bit at every
  edge, and its instruction only where that bit is 1.

An instruction with ``sched_valid`` high at edge k therefore executes in the
cycle that ends at edge k+2. In the rest of this document E+n means the n-th
execute cycle after E. Execute cycles follow one another while the sequencer
runs, so E+n is then cycle E plus n. In a cycle that is not an execute cycle
no register of the data path changes: link input and output registers, inject
and eject registers, operand, rotate and result registers, pending register
file writes and the register file itself all hold. Results in flight at a stop
are therefore written at the same step after the restart as without the stop.

While ``sched_valid`` is 0 the schedule bus carries no instruction, and the
value of ``sched_instr`` is free. The cluster does not define it, and the tile
does not use it. The fetch register holds its last word while
``sched_valid`` is 0. Its clock gate, added in release 1.2, opens only in the
cycle after a read, and none of that release's clock gates changed a value,
a port timing or a latency.

.. list-table:: Step s, executed in cycle E
   :header-rows: 1

   * - Cycle
     - Switch
     - Evaluator
   * - E
     - each output register with a select other than idle loads the selected input
       register or the inject register; the eject register likewise by ``sel_ej``;
       each input register with its expect bit set loads its pin
     - A, B and C read from the register file into the operand registers,
       I read into the inject register with its parity bit
   * - E+1
     - write port 1: ``wr1_addr`` gets the eject register's bits 31:0, or ``imm``,
       if ``wr1_en``
     - A, B and C rotated left by ``rot_a``, ``rot_b``, ``rot_c``
   * - E+2
     -
     - result bit i is ``tt[{A[i], B[i], C[i]}]``, A being the index's most significant bit
   * - E+3
     -
     - write port 0: ``wr0_addr`` gets the result, if ``wr0_en``

Every write lands at the end of its cycle. A read in the cycle of a write to
the same entry returns the old value. A value read in E is written back at the
end of E+3 and seen by a read in E+4. When both ports write one entry in one
cycle, port 0 wins. The input registers and the inject register are selected
by the next step, so a word sampled at an input pin at the end of cycle c
leaves the output pin after the end of cycle c+1: two cycles pin to pin in
every direction, when c and c+1 are execute cycles. A word injected by step s
leaves an output register loaded by step s+1 or later.

Parity is even over 33 bits. The inject register's bit 32 is the exclusive OR
of its bits 31:0. A word loaded into an input register whose 33 bits have odd
parity increments that input's error counter, at most two cycles later. Each
counter is 8 bits and stops at 255. No other register checks or changes
parity.

After ``rst_n`` the output, eject, inject and input registers hold zero, the
schedule and decode registers are invalid, the error counters and the
instruction-error flag are zero, and nothing is pending toward the register
file. The register file and the evaluator's data registers keep their
contents. A cycle that ends at a reset edge is not an execute cycle, so a
write due at the first reset edge is dropped.

Cluster pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - a
     - ``seq_run`` sampled into the run request register
   * - a+1
     - sequencer: running and step 0, if it was stopped and both the run request and
       the run-enable bit are 1
   * - a+2
     - the eight SRAMs sample the step as address (read)
   * - a+3
     - fetch registers capture the read words, ``sched_valid`` high
   * - a+4
     - tile schedule registers
   * - a+5
     - tile decode registers
   * - a+6
     - end of the execute cycle of step 0

While running the sequencer issues one step every cycle. After it issues step
``last_step`` it samples the run request and run-enable bits. If both are 1
it issues step 0 in the next cycle, with no gap. Otherwise it stops. While
stopped it samples them in every cycle. It never samples them at another
step, so a pulse on ``seq_run`` in mid-cycle has no effect. While stopped the
fetch drives ``sched_valid`` low.

Each boundary link has one retiming register in each direction, loaded at the
end of every execute cycle of the tiles and holding otherwise. A word that a
tile's output register loads at the end of step s is loaded into the output
retiming register, and so driven on the cluster pin, at the end of step s+1.
A word that an input retiming register samples from the cluster pin at the end
of step s can be loaded by the tile's input register at the end of step s+1.
A hop between tiles of neighbouring clusters therefore takes two steps more
than a hop inside the cluster. The retiming registers reset to zero.

Schedule SRAMs
--------------

Each tile has a 256 x 128 single-port schedule SRAM. SRAM index i, the
``addr[10:8]`` of a ring access, is the SRAM of ring node i + 1. Address i
holds step i of the emulated cycle. A write replaces the whole word. A word never written
since power-up reads undefined. The sequencer owns the port while it runs or
while the run-enable bit is 1. Ring reads and writes are refused then, and
never disturb the fetch.

Configuration ring
------------------

The ring carries 33-bit words (``valid`` and 32 data bits) at the ring clock.
It runs from ``ring_in_*`` through the ring controller (node 0) and the tiles
(1, 0)... in the order (0,0), (1,0), (1,1), (0,1), (0,2), (1,2), (1,3), (0,3),
which are nodes 1 to 8, to ``ring_out_*``. Each node registers the word, so
the cluster adds nine ring cycles. ``ring_in_data`` is ignored while
``ring_in_valid`` is 0. When ``ring_out_valid`` is 0, ``ring_out_data`` is
zero.

A packet is a header followed by exactly four payload words, all with
``valid`` high. Packets are separated by at least one word with ``valid``
low.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - ``cluster_hop``
     - clusters still to pass before the addressed one
   * - 23:20
     - ``node_hop``
     - nodes still to pass in the addressed cluster
   * - 19
     - ``done``
     - set by the addressed node
   * - 18
     - ``busy``
     - written by the addressed node: 1 if its crossing request or acknowledge is active as
       the header passes, 0 otherwise
   * - 17:15
     - ``op``
     - operation
   * - 14:11
     - reserved
     - passed unchanged
   * - 10:0
     - ``addr``
     - register, or SRAM index (10:8) and word address (7:0)

Routing. A header with ``done`` set passes every node unchanged. Otherwise:

* The ring controller forwards ``cluster_hop`` less one, modulo 256. If
  ``cluster_hop`` was 0, the packet is for this cluster: with ``node_hop`` 0
  the controller is addressed, otherwise it forwards ``node_hop`` less one.
* A tile acts only on a header whose ``cluster_hop`` is 255, which marks a
  packet for its own cluster. With ``node_hop`` 0 the tile is addressed,
  otherwise it forwards ``node_hop`` less one. Other headers pass unchanged.

The addressed node sets ``done`` and writes ``busy``, whatever the operation
and whatever the host sent in bit 18: 1 if its crossing request or
acknowledge is active as the header passes, 0 otherwise. The node keeps the
``busy`` bit that it sent for the rest of the packet. A crossing request
whose header left with ``busy`` set is dropped, and one whose header left
with it clear is taken, even if the node's state changes in between.
Payload words pass unchanged except in a read, where the addressed node
replaces them. Writes and crossing requests act only when all four payload
words have arrived.

Framing. Each node is idle, inside a packet, or discarding. After reset it is
discarding. While discarding it forwards nothing and returns to idle after a
word with ``valid`` low. If ``valid`` falls before the fourth payload word the
packet is dropped, with no effect at that node. A word with ``valid`` high
right after the fourth payload word starts discarding. Words not forwarded
leave with ``valid`` low.

A packet may enter the cluster when its header is sampled at the fourth
``ring_clk`` edge after the edge that first samples ``ring_rst_n`` high, or
later, with ``ring_in_valid`` low at the edge before it. A packet whose header
is sampled earlier is discarded whole.

.. list-table:: Operations
   :header-rows: 1

   * - ``op``
     - Name
     - Ring controller
     - Tile
   * - 0
     - none
     - sets ``done``
     - sets ``done``
   * - 1
     - register write
     - payload word 0 written to the register at ``addr``
     - no effect
   * - 2
     - register read
     - payload words 0 to 3 replaced, see below
     - payload words 0 to 3 replaced, see below
   * - 3
     - SRAM write
     - crossing request: payload words 0 to 3 (bits 31:0 to 127:96) written to SRAM
       ``addr[10:8]`` at ``addr[7:0]``
     - no effect
   * - 4
     - SRAM read
     - crossing request: SRAM ``addr[10:8]`` at ``addr[7:0]`` read into the holding register
     - no effect
   * - 5
     - snapshot
     - crossing request: sequencer state into the holding register
     - crossing request: error counters and flag into the holding register
   * - 6
     - snapshot and clear
     - as 5
     - as 5, then the counters and the flag are cleared
   * - 7
     - reserved
     - sets ``done``
     - sets ``done``

.. list-table:: Ring controller registers
   :header-rows: 1

   * - ``addr``
     - Access
     - Contents
   * - 0
     - read
     - status: bits 1:0 outcome of the latest crossing request that the controller took
       (0 none, 1 busy, 2 done, 3 refused), bit 2 sticky refused, bit 3 core domain in
       reset; other bits zero. A dropped request sets only bit 2.
   * - 1
     - write
     - command: bit 0 clears sticky refused
   * - 2
     - write
     - run enable: crossing request setting the run-enable bit to bit 0
   * - 3
     - write
     - last step: crossing request setting the last step to bits 7:0
   * - 4
     - read
     - holding register, 128 bits, as payload words 0 to 3

A register read of address 0 returns the status as payload word 0 and zero
as words 1 to 3. A read of address 4 returns the holding register. A read of
any other address returns zeros. A write to any other address has no effect.
The sequencer snapshot fills the holding register with the step counter in
bits 7:0, the last step in 15:8, running in bit 16, the run-enable bit in bit
17, and zeros above. While stopped the step counter is 0.

.. list-table:: Tile registers
   :header-rows: 1

   * - ``addr``
     - Access
     - Contents
   * - 0
     - read
     - holding register: word 0 the error counters (north 7:0, south 15:8, east 23:16, west
       31:24), word 1 bit 0 the instruction-error flag and bit 1 set when the latest
       snapshot completed after the last ring reset was refused by the core in reset;
       words 2 and 3 zero

Any other tile address reads zeros.

Crossings
---------

Every operation that reaches the core domain is a crossing request from a ring
node. The node holds the request's data in ring-domain registers, raises a
request level that is synchronized into the core domain, and keeps the data
unchanged until the acknowledge level, synchronized back, has risen and fallen
again. The core performs the operation once, registers its response and
outcome, and raises the acknowledge. The ring node then captures the response,
lowers the request, and is free again once the acknowledge has fallen. A node
has one request at a time and is busy from the request until the acknowledge
has fallen. A crossing request whose header passes while the node is busy is
dropped (see `Configuration ring`_). A node takes no request while it is in
reset.

Outcomes. The ring controller's status shows busy from the request until the
acknowledge rises, then done or refused. The sticky refused bit counts the
ring controller's own requests: it is set by every one of them that is
refused or dropped, and cleared only by the command register or
``ring_rst_n``, so a host can check one status read after a whole schedule
load. The ring controller sits upstream of the tiles and never sees a tile's
header or response: a tile's dropped request shows only as ``busy`` in its
returned header, and a refused one in bit 1 of word 1 of its holding
register.

.. list-table:: Refusal rules in the core domain
   :header-rows: 1

   * - Request
     - Refused when
   * - run enable
     - ``seq_run`` is sampled high or the sequencer is running
   * - last step, SRAM write, SRAM read
     - the sequencer is running or the run-enable bit is 1
   * - snapshot
     - never, except in reset
   * - any
     - the core domain is in reset

Because run-enable writes are refused while ``seq_run`` is high, only
``seq_run``, which reaches every cluster in the same cycle, starts or stops
the enabled clusters, and no emulated cycle is cut or shifted against a
neighbour.

Reset of one domain alone:

* ``rst_n`` alone. A request pending when the core domain enters reset, and
  every request made during it, is acknowledged as refused. Core-domain
  registers that hold control state take their reset values: the sequencer is
  stopped at step 0, the run-enable bit is 0, the last step is 255, the fetch
  registers are invalid. Ring nodes keep running.
* ``ring_rst_n`` alone. Ring nodes go to discarding, ``ring_out_valid`` is 0,
  and the controller's status, outcome and sticky bits and each tile's refused
  bit are 0 while the reset lasts. A request open when the reset begins keeps
  its level and data until its acknowledge completes it, unless the core
  domain is in reset as given below. The core therefore carries it out once
  and whole, and the node stays busy until then. Its response is written to
  the holding register when it completes, unless it was refused. Its outcome
  is recorded only if it completes after the reset has ended. With both clocks
  running at their function-mode periods a request open at a reset of the
  minimum length completes, and the node is free, before the reset ends. With
  ``clk`` stopped the request stays open until the clock runs again, and
  meanwhile every addressed header comes back with ``busy`` set and every
  crossing request is dropped. The core domain keeps running, and the
  sequencer keeps its schedule.

A ring reset lowers an open request without its acknowledge only from its
fourth cycle on, and only while the ring domain sees the core domain in reset
through a two-stage synchronizer into ``ring_clk``. The core then refuses
every request, so the request is lost and nothing of it is recorded. This also
sets the request level at power-up. The core reset reaches the ring domain up
to three ring cycles late, and a request is at least four ring cycles old when
a ring reset lowers it, so the core has either answered it as refused or had
it cut by a later core reset. A core that has just left reset therefore never
carries out a request that the ring has lowered. This holds while a ring cycle
lasts at least two core cycles, as the function-mode periods give. At power-up
the request level is lowered in the fourth cycle of the ring reset and the
acknowledge has fallen three cycles later, within the minimum length.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both write ports on one entry in one cycle
     - port 0 is written
   * - read and write of one entry in one cycle
     - the read returns the old value
   * - ring SRAM access while the sequencer runs or run enable is 1
     - refused, the fetch keeps the port
   * - ring SRAM write as ``seq_run`` rises
     - the core decides in one cycle: the write is refused if run enable is 1, and run
       enable cannot become 1 while ``seq_run`` is high
   * - second request at a node while one is pending
     - dropped when its header leaves with ``busy`` set, even if the node is free by its
       fourth payload word; at the ring controller the sticky refused bit is set
   * - crossing request open at a ring reset, clocks running
     - completes within a reset of the minimum length, with its response in the holding
       register and no outcome in the status
   * - crossing request open at a ring reset, ``clk`` stopped
     - stays open, and the node answers ``busy`` and drops requests until it completes after
       the restart, with its outcome recorded
   * - request taken as the core domain leaves reset, ring reset right after
     - carried out and recorded as with the clocks running
   * - request open while the core domain is in reset with ``clk`` stopped
     - lowered by a ring reset from its fourth cycle, lost without record
   * - snapshot and clear as an error arrives
     - an error counted in the cycle of the clear is lost
   * - last-step write while running
     - refused
   * - ``seq_run`` high while stopped and run enable 0
     - no effect
