Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each finding below is a case that failed on the plan as it stood, with the fix
that the specification now carries and the test or run that covers it. Bench
runs are named by their plusargs (``+test=NAME``) in the cluster testbench
``nx_cluster_tb`` and the tile testbench ``nx_tile_tb``. Rows R1 to R12 are
the findings on the first plan. Rows S1 to S4 are cases from a second reading
of the plan, each of which held for it. Rows T1 to T4 are cases from a reading
of the design as built. T2 and T3 changed the RTL, T1 and T4 the layout of
both levels. Rows P1 to P4 are power findings of release 1.2, each from a line
of the sign-off's power report at the workload (release 1.1 layouts, run
R18), and none of them changes what a register holds in any cycle. Row P5 is
a power finding of release 1.3, from the power report over the cluster
workload's run window (release 1.2 layouts, run R29). Two fixes were tried
on the layout and not taken (run R30), and release 1.5 takes a third. Rows G1 to G4 are cases from a reading of
release 1.4's supply grid (run R34) against the floorplan, the broadcast pins
and the technology rules. Rows V1 to V5 are cases from a reading of release
1.5's read-back change (row P5) by a reviewer with no part in it, made before
each version of the change was laid out. V1 to V4 held for the version
taken, V5 changed the RTL twice. Rows H1 to H4 are release 1.6's findings on
the repair and hold buffers and the sequencer's broadcast, each from a report
of release 1.5 (run R37) or of a trial layout, and rows W1 to W5 are cases
from two readings of the fetch unit's change for row H2 by a reviewer with no
part in it, made before it was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring write completes and leaves both toggles at 1. A ring reset alone
       clears the ring toggle, and the core sees the change as a new request and
       writes zeros into the last-step register. A core reset alone replays the
       last request the same way.
     - high
     - Four-phase levels instead of toggles. Neither side resets the other's
       level, the core acknowledges every request seen in its reset as refused,
       and a ring reset only lowers the request.
     - cluster ``reset`` (each reset alone, together and from a random start) and ``sweep`` (a reset in each cycle of a crossing); tile ``resets``
   * - R2
     - A ring SRAM write arrives as ``seq_run`` rises and is reported as done
       although the fetch owns the port. A snapshot followed at once by a read
       returns a mix of old and new words with done set.
     - high
     - Crossing operations are posted. Their outcome is kept in a ring-side status
       register, a holding-register read returns the busy bit, and SRAM and
       sequencer writes are refused while run enable is 1.
     - cluster ``review``
   * - R3
     - The host sends a packet in the ring cycle after releasing ``ring_rst_n``.
       The synchronizer still holds the controller in reset, the header and the
       first payload word are dropped, and the second payload word is taken as a
       header.
     - high
     - The first allowed header is stated exactly. Packets are separated by an
       invalid word, and a node that leaves reset or sees ``valid`` fall inside a
       packet discards words until ``valid`` has been low.
     - cluster ``reset``, ``review``; tile ``ring``
   * - R4
     - A tile sends X at step 254 and Y at step 255 toward a neighbour cluster.
       The sequencer stops, the ungated retiming registers move on to Y, and after
       the restart the neighbour samples Y where X was planned.
     - high
     - The retiming registers load only in execute cycles, so the whole boundary
       path holds during a stop.
     - cluster ``review``
   * - R5
     - Two stacked 84 um SRAMs are 168 um high against 154 um between fixed
       23 um strips.
     - high
     - Strips are 94 - T um, each SRAM is aligned to the row channel and reaches
       84 - T um into its strip. North SRAMs are MY, south SRAMs R180.
     - floorplan check in CI, placed layout picture
   * - R6
     - About 1,700 flops grow by 0.073 um2 each when swapped to SDFHx1, which
       takes a tile sized at 54% to 56.5%.
     - high
     - The tile side is sized with every flop counted as a scan flop.
     - floorplan check in CI (utilization after the swap)
   * - R7
     - ``seq_run`` falls at step 100 and rises at step 110, and the emulated cycle
       is cut short or shifted. A last-step write while running reaches the next
       cluster later, so two clusters run different schedule lengths.
     - medium
     - The sequencer samples its run inputs only while stopped and at the last
       step, and last-step writes are refused while running.
     - cluster ``review``
   * - R8
     - The kit SRAM model ORs each write into the old word and starts unknown, so
       a reloaded schedule reads back as the OR of both.
     - medium
     - The project's own SRAM model replaces the word and leaves contents
       undefined until written. The fetch register loads only after a read.
     - cluster ``review``; gate-level runs from random and all-ones starts
   * - R9
     - The instruction fields add up to 113 bits, not 128.
     - medium
     - The other 15 bits are reserved and set a sticky instruction-error flag,
       read over the ring.
     - tile ``errors``; cluster ``review``
   * - R10
     - At 21,500 instances with 32 entries the depth rule would pick 48 entries
       and a 77 um tile, beyond the outline.
     - medium
     - The chosen depth must keep the tile side at 75 um or less.
     - first synthesis record in runs/
   * - R11
     - With checkerboard bumps each rail meets a bump every 100 um along a strap,
       and the top grid alone drops about 1.8%, more than its share.
     - medium
     - The split is 0.4% tile and 2.0% top, with a VDD and VSS strap pair on M9
       under every bump column and on M8 under every bump row.
     - IR runs at both levels with the bumps as sources
   * - R12
     - The only ASAP7 flop with an asynchronous reset has no scan input, so
       asynchronously asserted reset synchronizers break full scan.
     - medium
     - Superseded by S2: the synchronizers assert synchronously, so they are
       ordinary scan flops.
     - scan shift simulation through every chain
   * - S1
     - The host clears run enable in every cluster over the ring. A cluster four
       places along the ring sees its write at least 288 ns later and stops an
       emulated cycle later than its neighbour, whose boundary registers then
       capture stale words with good parity.
     - high
     - Run-enable writes are refused while ``seq_run`` is high or the sequencer
       runs, so only the common ``seq_run`` starts and stops enabled clusters.
     - cluster ``review``
   * - S2
     - ``ring_rst_n`` falls just before a ring edge while the core samples a held
       SRAM write. The held address and data clear under it, and core flops that
       see an asynchronously asserted reset in different cycles write mixed data
       to a partly cleared address.
     - high
     - Both reset edges are synchronized before any logic uses them, and the held
       request data have no reset, so the core completes the write whole or never
       sees it.
     - cluster ``sweep``
   * - S3
     - Step 255 writes r5 and step 0 of the next emulated cycle reads it. Whether
       the write drains during a stop or waits decides what step 0 reads.
     - medium
     - One execute enable freezes every tile pipeline stage, pending writes from
       both ports included.
     - tile ``pipeline`` (stops with results in flight) and ``random`` with gaps; cluster ``review``
   * - S4
     - The host loads a schedule while the sequencer still runs. The first writes
       are refused, the later ones succeed, and the single outcome field then
       reads done.
     - medium
     - A sticky refused bit beside the latest outcome, set by every refused or
       dropped request and cleared only by a command.
     - cluster ``review``
   * - T1
     - Clusters abut on every side, yet ``clk``, ``ring_clk``, both resets, ``seq_run``,
       ``scan_en`` and the scan ports sat on the south edge, facing a neighbour with no
       pins there. The abstract blocked every layer over the outline and M8 and M9 carry
       the bump straps, so a chip route reached these ports only in the bottom row of
       clusters.
     - high
     - The six broadcast ports are M7 pins inside the outline at the centre of the row
       channel, under the gap between the M8 and M9 strap groups, each drawn as metal of
       its own net, and the abstract blocks M8 and M9 only around the straps. Scan data
       enters on the west edge and leaves on the east edge at the same heights, so chains
       join by abutment. The clock trees start from the new pins, with the top's tree
       skew bounded at 40 ps to keep the flat skew under 100 ps.
     - floorplan check of the placed cluster (pin edges and layers, open broadcast pins,
       bump straps), abstract check of the hand-off, chip-level hop check (links, ring and
       scan between abutted clusters), cluster clock report
   * - T2
     - A write to SRAM 2, word 9, is held by the core with ``clk`` stopped. A ring reset
       of the minimum length lowers the request, the controller takes a write to SRAM 5,
       word 17, and after the restart SRAM 2 gets the second write's data at word 17,
       reported done, while the first write is lost. A tile's snapshot and clear held the
       same way is lost and the snapshot behind it is taken. The ``sweep`` run kept ``clk``
       running, so the core always finished first. At commit 1d9d550 the new cases failed:
       ``clock stopped after 3 edges: SRAM 2 word 9: expected 0e1b896a... seen 4a68e1c5...``
       and ``SRAM 2 word 17: expected 8866d1fd... seen 3b6bc2c5...`` (cluster ``sweep``),
       ``clock stopped after 0 edges: snapshot after the ring reset not marked busy``
       (tile ``resets``).
     - high
     - A ring reset takes no request and leaves an open one to complete, so the node stays
       busy until the core has answered. It lowers a request only from its fourth cycle on
       and only while the core domain is seen in reset, through a synchronizer of the core
       reset in each node, so a core that has just left reset never holds a lowered
       request. A response is written to the holding register whenever it completes, its
       outcome only after the reset.
     - cluster ``sweep`` (``clk`` stopped 0 to 6 edges after the request, a write whose last
       word meets the first reset edge) and ``reset`` (a request at each node as the core
       leaves reset, requests held in a stopped core reset); tile ``resets``
   * - T3
     - Two packets to one node at the minimum spacing, clocks running. The second header
       passes while the first request is busy and comes back with ``busy`` set, but the
       node is free at its fourth payload word and carries it out, so a host that retries
       a snapshot and clear loses the counts that the first clear took. At commit 1d9d550:
       ``tile node 1: snapshot and clear marked busy acted, counters 0000000000000000 before
       00000000ffffffff`` and ``second of two writes at the minimum spacing, header ff0d8429``
       written (cluster ``review``), ``counts after a snapshot and clear whose header came
       back busy: holding 00000000`` (tile ``all``).
     - medium
     - The ring frame registers ``busy`` as the header passes. That bit goes out in every
       addressed header, whatever the operation, and alone decides whether a crossing
       request is dropped at its fourth payload word.
     - tile ``errors`` and ``all``; cluster ``review``
   * - T4
     - The tile side was set from 54% of the die area, and then a 1.08 um core margin was
       taken on each side, so the core held 1,805.2 um2 of cells in 3,123.7 um2 (57.8%),
       while the floorplan check divided by the die and reported 53.6%.
     - medium
     - The core is sized from 54% (58.05 um on the row grid) and the margin added outside
       it, for a 60.21 um tile. The floorplan check and the README measure utilization as
       cell area over core area. The cluster keeps its 400 x 200 um outline with a column
       pitch of 89.53 um.
     - tile floorplan check (utilization on the core), outline goals of both levels'
       sign-off runs
   * - P1
     - The cluster workload runs the sequencer in 0.3% of its cycles (``sched_valid``
       duty 0.003), yet the fetch units' hold-multiplexer registers are clocked in
       every cycle. Power report: ``u_fetch_rX_cX.sched_instr`` 1,024 flops 1.311 mW,
       ``u_fetch_rX_cX.ram_write_data`` 1,024 flops 1.215 mW,
       ``u_fetch_rX_cX.ram_address`` 64 flops 0.075 mW, of the top's 5.19 mW, and
       their leaf clock buffers in ``clkbuf_leaf_*_clk`` (1.43 mW in all).
     - power
     - Each fetch unit gates its address register by a read or ring access, its write
       data staging by a ring write and its fetch register by ``step_fetched``. The SRAM
       clock is taken only from an ungated register leaf.
     - cluster benches, mutants and coverage; equivalence of the routed netlist; scan
       shift of the cluster; cluster clock report
   * - P2
     - ``ack_data`` of ``nx_cross_recv`` loads only on finish of a crossing request, but
       is clocked in every cycle. Power report: ``u_ring_node.u_recv.ack_data`` 33 flops
       0.043 mW at the tile, ``u_ring_ctrl.u_cross_recv.ack_data`` 128 flops 0.169 mW at
       the top.
     - power
     - The response register has a clock gate enabled by finish outside reset.
     - tile ``errors`` and ``all``, cluster ``review`` and ``sweep``; crossings check
   * - P3
     - The workload's steps write port 1 from the immediate in 49% of steps (bit 85 of
       the schedule word at a duty of 0.494), but the immediate is loaded in every step.
       Power report: ``u_decode.immediate_q`` 32 flops 0.067 mW and
       ``u_decode.immediate_late`` 32 flops 0.082 mW a tile.
     - power
     - Both immediate registers are clocked only for steps whose port-1 write takes the
       immediate.
     - tile ``pipeline``, ``random`` and ``all``; mutants; equivalence of the routed
       netlist
   * - P4
     - Each write port's data reaches all 48 entries, so every change of the data moves
       48 multiplexer inputs and their buffer tree, while the entries are clocked in
       7.6% of cycles. Power by group (release 1.1 layouts): register-file write data
       1,769 cells 0.931 mW at 0.46 toggles a cycle, and its 246 repair buffers
       0.464 mW, the largest group of the tile's 7.07 mW.
     - power
     - Write data is isolated by banks of eight entries. A bank's data nets follow a
       port only while that port writes into the bank.
     - tile benches, coverage and mutants; equivalence of the routed netlist; tile power
       and timing at sign-off
   * - P5
     - In the run window every fetch unit reads its SRAM in every cycle, and the read
       data also drives the ring controller's read-back multiplexer at the west end of
       the south strip, up to 350 um away, although the ring reads an SRAM only while
       the sequencer is stopped. Power report at the run window: the SRAMs' output
       switching 3.50 mW in all at 0.41 toggles a cycle, rising from 0.19 to 0.22 mW an
       SRAM in column 0 to 0.69 and 0.70 mW in column 3 with the distance to the
       controller.
     - power
     - Release 1.5 narrows the read-back to 32 bits a fetch unit. Each unit selects one
       quarter a cycle by a part select of its own, zero while the sequencer steps, and
       registers it beside the SRAM, and the controller takes the word over four cycles
       (rows V1 to V5). In a trial layout of the change the SRAMs' group fell from 27.16
       to 24.52 mW and the ring's from 0.28 to 0.02 mW. Two earlier gates by a ring-read
       flag (run R30) saved 0.66 and 2.51 mW, the second with 1,024 AND cells that
       crowded the fetch strips.
     - cluster benches, coverage and mutants; equivalence of the routed netlist; cluster
       power and timing at sign-off (runs R29, R30, R35 and R37)
   * - G1
     - An abstract that opens M8 and M9 only 0.5 um around each broadcast pin (for
       ``clk`` at x = 199.4 um, y = 100.0 um a hole of 1.03 x 1.58 um) leaves a chip
       route no way in, since clusters abut on every side and M9 is the top layer. The
       layout keeps the M8 row (y = 96.7 to 103.3 um) and the M9 column (x = 182.9 to
       217.1 um) free of straps from edge to edge. The hand-off check asked only that no
       blockage lie over a pin, so such an abstract passed it.
     - high
     - Since before release 1.4 the abstract blocks M8 and M9 only over the straps,
       grown by 0.5 um, so release 1.4's LEF opens the row (y = 97.2 to 102.8 um) and
       the column (x = 183.4 to 216.6 um) across the outline. The fault lay in the
       documents, which still described the 0.5 um windows, and in the check. The check
       now requires, for each pin inside the outline, an M8 row and an M9 column across
       the outline at least one route wide, and fails an abstract with 0.5 um windows.
       The six broadcast nets route onto the pins of a 2x2 array of release 1.4's
       abstract, and of release 1.5's (run R37), with no violation.
     - ``make handoff`` (abstract check), ``make handoff-demo`` and ``make array-route``
   * - G2
     - The drop figures of the grid study are the worst VDD drop plus the worst VSS
       bounce. At the SRAM pins the grid as built leaves 31.5 to 48.3 mV against 49 mV,
       0.7 mV of margin, while the drop inside the SRAM is not modelled.
     - medium
     - The specification says the figures add both rails. The SRAM pins are judged in
       ``make dynamic-drop``; a second M7 pair over the SRAMs would give 16 to 32 mV but
       was not taken (run R34).
     - ``make dynamic-drop``
   * - G3
     - The grid script takes each strap's offset as its low edge, while the router
       centres the strap on it. The M9 gap is 182.9 to 217.1 um, not 183.8 to 218.0 um,
       and the third broadcast window ends 0.1 um from the VDD strap at 217.1 um, not
       1.0 um. The pins themselves stand 2.6 um clear of it.
     - low
     - None in release 1.4, since a change moves the windows and the pins and routes the
       top anew. The documents give the gaps as drawn.
     - ``make handoff`` (pins inside the M8 and M9 openings)
   * - G4
     - The floorplan claimed room for a 75 um tile with a 6 um fetch strip. The floorplan
       script keeps the west and east strips at 5 um at least, which allows 74.2 um with
       a 6 um strip and 68.2 um with the 12 um strip as built.
     - low
     - The specification states 68.2 um (74.2 um with a 6 um strip).
     - the floorplan script's own check
   * - V1
     - The fetch unit's part sequence and the controller's fall out of step, through a
       core reset in one of the read's cycles, a refused read or a ring write that pulses
       the select, so that a word mixes quarters or quarters of two reads.
     - high
     - None needed. Both sequences load from the same select and write flag at the same
       edges and take the same synchronous core reset, so they start, run and clear
       together. A core reset up to the read's sixth cycle leaves it refused with the
       holding register unchanged, and from the seventh it completes whole.
     - cluster ``reset`` and ``sweep`` (a reset in each cycle of a crossing), ``review``;
       mutants
   * - V2
     - A quarter left in another fetch unit's read-back register by an earlier read, or
       from power-up, reaches the holding register.
     - high
     - None needed. The controller selects by the request's SRAM index, which is held
       until the acknowledge falls, and rewrites its collection register in every read
       before the word is taken.
     - cluster ``review`` and ``workload`` (reads of all eight SRAMs against the model)
   * - V3
     - The SRAM output changes during the four cycles of the read-back.
     - high
     - None needed. A ring read is refused while the sequencer runs or run enable is 1,
       and run enable changes only through the crossing that the read holds.
     - cluster ``review`` (refused read), ``reset``
   * - V4
     - A ring reset of the minimum length meets a read open at the node, and the read
       now takes four core cycles more.
     - medium
     - None needed at the function-mode periods: the node was free at least three ring
       cycles before the reset ended. With the ring cycle at twice the core cycle, the
       lower limit of the crossing's rules, the read can still be busy at the first header
       after the reset.
     - cluster ``sweep``, ``reset`` with ``ring_ns`` 10.3 and 12.1
   * - V5
     - In the first version the controller drove one part select to all eight fetch
       units, so a read-back path ran from the controller out to the farthest unit and
       back in one cycle (ring class -159 ps with coupling in a trial layout). In the
       second, with a part select in each unit, the path ran from the SRAM output
       through the selection and across the die (-155 ps).
     - high
     - Each fetch unit has its own part select and registers the selected quarter beside
       the SRAM, and the controller runs its sequence one cycle behind, so every long
       read-back path starts from a register.
     - the router's crosstalk reading and the sign-off's slack (run R37)
   * - H1
     - The top held 1,781 hold buffers on its boundary links (R37). Read at FF on the
       sign-off's extraction with the delay cells' own delay taken out, the paths
       from the tile outputs to the link output registers kept 15.8 to 42.7 ps of hold
       slack and those from the registers to the ports 40.8 to 67.7 ps, against margins
       of 10 and 20 ps. Only the link inputs fell short, by 24.6 ps at worst. The hold
       repair pads by default also ends that meet its margin narrowly: at global route
       it found 13 ends under the margin and added 1,778 delay cells.
     - medium
     - Hold repair pads only the ends that miss the margin, at every stage. The link
       input registers were not moved to an earlier point of the tree: the 24.6 ps at FF
       is about 45 ps at SS, where the port registers must stay within 47 ps of the mean
       arrival, and they already sit 14 ps early.
     - ``make buffer-classes``, the sign-off's hold slack
   * - H2
     - The SRAM asks 50 ps of hold on each of its 128 write-data pins, and the layout
       padded all 1,024 of them (1,780 delay cells, R37), although the fetch unit stages
       the word at the edge before the write and a ring write's select pulses once a
       request.
     - medium
     - The write-data pins are timed for hold against the edge before the write
       (constraints, "schedule SRAM write data"). In function mode the assertion
       ``write_data_held`` checks in every bench run that the staged word does not change
       at any write edge. In shift mode the fetch unit holds the SRAM's write enable low,
       and the exception check accepts the exception there only where the timer holds
       ``we_in`` at 0. The address, chip enable and write enable stay single-cycle. After
       a scan shift the SRAM's contents and ``rd_out`` are unknown to the scan test, as
       before.
     - cluster benches, ``make write-hold-demo``, ``make exceptions`` and
       ``make exceptions-demo``; rows W1 to W5
   * - H3
     - Timing-driven global placement kept the buffers of its own repair passes (1,008 in
       the tile and 2,584 at the top, R37), and scan_en's 171 buffers a tile came from
       the stock repair of slew and capacitance (``make repair-limits``).
     - low
     - Placement leaves the netlist to the later repairs, and the tile's scan_en gets a
       planned tree of leaves and branches before the stock repair. At the top the same
       tree saved 55 cells on scan_en in a trial while the ring class took 228 more, so
       the top keeps the stock repair.
     - ``make buffer-classes``, ``make repair-limits``, the sign-off's electrical check
   * - H4
     - With the hold and placement changes the top's crosstalk cures no longer closed.
       The sequencer stood in the ring controller's corner, its compare and increment
       logic in the south strip, and its registers ten clock buffers deep against six and
       a clock gate for the fetch registers, so its step and issue broadcast to the far
       fetch units missed by up to 161 ps with coupling (214 ps without) in trials.
     - high
     - The sequencer's registers and the logic that only they feed are fenced into the
       row channel above the middle of the fetch units, its registers are clocked two
       levels above their leaves, the broadcast takes triple spacing and double width with
       a BUFx16f at each root, and the cure stage puts a buffer after a gate on a missing
       path that is already at its largest size.
     - the router's crosstalk reading, ``make crosstalk``, the sign-off's slack and port
       skew
   * - W1
     - With ``scan_en`` low, a register of the fetch unit or its ports behave otherwise
       than in release 1.5.
     - high
     - None needed. The write enable reduces to the old register, the staging enable is
       the same expression under a name, and the assertion adds no logic.
     - cluster benches, coverage and mutants (29 of 30, the known survivor), equivalence
       of the routed netlist
   * - W2
     - The first version of the assertion read the net that drives the staging gate's
       enable, so a change at the gate's port passed it, and it was disabled at the first
       edge of a reset, where the SRAM still writes.
     - medium
     - The assertion reads the staged register itself (``$stable`` across each write
       edge) and is qualified by the reset of the cycle before, so reset edges are
       checked.
     - ``make write-hold-demo``
   * - W3
     - Two ring write selects reach a fetch unit in consecutive cycles, or a core reset
       meets a write, so that the staging register loads at a write edge.
     - high
     - None needed. A select follows only a completed four-phase handshake through both
       synchronizers (writes are at least 118 core cycles apart in the benches); a core
       reset in the select cycle clears the write flag and the request is refused.
     - cluster ``reset``, ``sweep`` and ``review``
   * - W4
     - From a random start the assertion acts before the synchronized reset reaches the
       fetch unit.
     - low
     - Holds for the sign-off's simulator, which starts the history of ``$past`` at 0:
       the seventh bench run passes from 40 seeds. A simulator that starts it at 1 could
       see the first edge, which is left as it is.
     - the sign-off's bench check
   * - W5
     - A gate that wrongly opens at a write edge while the ring still holds the same word
       reloads the same value and passes the assertion.
     - none
     - None needed: a register that keeps its value starts no hold race. The demo's mutant
       loads zero at the write edge for that reason.
     - ``make write-hold-demo``

Mutants
-------

One mutant of the cluster survives the benches: a lost reset of a fetch
unit's ``step_fetched`` (run R08). It changes ``sched_instr`` only in a cycle
where ``sched_valid`` is 0, when the interface leaves the schedule bus free,
and the tile's schedule register loads only where ``sched_valid`` is 1. No
port of the cluster can therefore show it, and it is counted as equivalent on
this argument. The mutant check did not replace it by a proof, so it still
counts there as a survivor.
