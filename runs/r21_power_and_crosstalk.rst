R21 Power by cause and crosstalk reading
=======================================

Release 1.1 drew 85.75 mW at the workload against the 84.0 mW target, and
its top was routed with the router's coupling cures off. This run broke the
power into groups by cause, changed the RTL where registers or nets switched
without doing work, and read both levels with the router's coupling-aware
timing. All trials ran at the commits named in each section. Figures of the
release candidate are those of the recorded run R22.

Power by group
--------------

``make power-groups`` (``scripts/power_groups.py``) gives every instance of
both levels one group, from the sign-off's instance power at TT with the
workload's activity and from the routed netlist. The tables of release 1.1
(R18, equal to R19) are in ``r21_power/``. The largest groups were:

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Cells
     - mW
     - Toggles a cycle
   * - tile
     - register-file write data, logic and its 246 repair buffers
     - 2,015
     - 1.395
     - 0.46 (entries clocked in 7.6% of cycles)
   * - tile
     - clock tree buffers
     - 66
     - 0.760
     - 1.75
   * - tile
     - register-file storage flops
     - 1,536
     - 0.557
     - 0.02
   * - tile
     - register-file read multiplexers
     - 2,854
     - 0.454
     - 0.13
   * - top
     - clock tree buffers
     - 227
     - 1.831
     - 1.22
   * - top
     - fetch ``sched_instr`` flops
     - 1,024
     - 1.311
     - 0.001 (clock 2.0)
   * - top
     - fetch ``ram_write_data`` flops
     - 1,024
     - 1.215
     - 0.0004 (clock 2.0)
   * - top
     - SRAM clock buffers
     - 24
     - 0.266
     - 2.0

The cluster workload runs the sequencer in 0.3% of its cycles, so the top's
fetch registers, each with a hold multiplexer, were clocked in every cycle
for nothing. In the tile workload nearly every step writes both ports (bit 77
of the schedule word has a duty of 0.989), so holding the write data while no
write is made gains nothing there; the write data's cost comes from reaching
all 48 entries for a write into one.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Change (review row)
     - Tile mW
     - Top mW
     - Run
   * - release 1.1
     - 7.070
     - 5.19
     - R18
   * - clock gates on fetch address, staging and fetch registers, on the
       crossing response data and on the immediates (P1 to P3, commit 0156071)
     - 6.909
     - 1.50
     - sign-off ``--only power,slack,clocks,crossings,structure``
   * - write data isolated by banks of eight entries (P4, commit af78a1a),
       tile at 60.48 um
     - 5.936
     - n/a
     - trial, ``--only power,slack,...``; setup +44.2 ps, hold +11.5 ps

Both passed the benches, coverage and mutants of both levels before they
were committed (tile 30 of 30 and 20 of 20, cluster 29 of 30 with the known
survivor and 20 of 20).

Causes tested and left:

* Operands, rotations and fields of the schedule word that a step does not
  use: bits 77 (port-0 write) and 84 (port-1 write) are set in 98.9% and
  99.2% of the workload's steps, so loading those registers under the write
  enables would stop them in about 1% of cycles. Only the immediate, used in
  49% of steps, was gated.
* Switch port registers: input registers are already gated by the expect
  bits (99% set) and output registers by their selects.
* Granularity of the required gates: the register file has one gate an entry
  (48 gates, 0.107 mW), the finest the write enables allow, and the link
  gates one a register. Coarser gates would clock more flops.
* The schedule bus: in the cluster workload its nets move 0.001 times a
  cycle (0.002 mW); in the tile workload the schedule register takes a new
  random word every step, which is its work.
* The error counters (32 flops, 0.041 mW a tile) were left ungated, since
  their clear comes through the ring crossing and would make a clock gate's
  enable a new crossing endpoint.
* The SRAM clock chain (24 BUFx12f, 0.266 mW) was kept. Balancing the SRAM
  pins as sinks of the tree put them 150 ps before their registers in release
  1.0, and a two-buffer chain was not judged in this run (its trial ran at
  seven threads, whose cluster route did not close).
* The router's pricing of power with the workload's activity (its power test
  priced in placement, clock tree and global-route repairs, area per power 1)
  was tried once on the release 1.1 tile: 7.070 to 6.979 mW, setup +36.1 to
  +32.5 ps, 120 more cells and 104 more repair and hold buffers. It was not
  taken, because the RTL changes met the target with margin and the setting
  would make every tile layout depend on a simulation run of the bench.

Crosstalk reading
-----------------

``make crosstalk`` reads each routed level with the router's sign-off aim at
coupling 2 and again with its crosstalk terms off, the aim's fitted terms off
in both, one session a level, mode and corner, and gives the worst slack of
each net class. On the layouts of commit af78a1a (before coupling-aware
repair) the func setup at SS read:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Without coupling (ps)
     - With coupling (ps)
   * - tile
     - internal
     - +80.1
     - -72.0
   * - tile
     - link outputs
     - +30.1
     - -14.2
   * - tile
     - register-file write data
     - +123.7
     - -0.1
   * - top
     - SRAM write data and address
     - +137.0
     - -264.9
   * - top
     - ring
     - +10.5
     - -278.7
   * - top
     - SRAM read-back
     - +10.5
     - -211.6
   * - top
     - scan and enables
     - +105.4
     - -137.2
   * - top
     - boundary links
     - +135.3
     - -103.4
   * - top
     - schedule bus
     - +227.3
     - -9.0

The losses sit on nets whose coupling is 45 to 86% of their capacitance, for
example a register-file write-data net of the tile with 61 neighbours
(+106 ps) and schedule-bus and SRAM write-data nets over the tiles on M7
(+60 to +101 ps). Hold lost at most 36 ps (top SRAM write data -20.9 ps).

Trials of the cure:

.. list-table::
   :header-rows: 1

   * - Trial
     - Crosstalk reading
     - Cost
   * - tile, aim with coupling from the floorplan on
     - every class passes, worst +21.1 ps
     - 440 more buffers a tile, 6.087 mW
   * - tile, aim with coupling for the repairs on global routes only
     - every class passes, worst +15.9 ps
     - 168 more buffers a tile, 5.938 mW
   * - top, aim with coupling from the floorplan on
     - every class passes (flow's extraction)
     - 30,296 repair and hold buffers in the cluster, skew 100.4 ps
   * - top, aim with coupling for the repairs on global routes only
     - SRAM write data -2.0 ps, read-back and ring -55.5 ps, hold -6.7 ps
     - 25,091 buffers in the cluster
   * - top, SRAM data, address and read-back nets (6,461) at double spacing
     - not reached: detailed routing had not finished its first pass after
       11 minutes, and the run was stopped
     - n/a

The tile takes the repair on global routes with coupling read (commit
1aa1aa9). The top keeps its flow, since every cure tried either broke the
buffer target and the skew bound or did not route, and its crosstalk classes
stand open in ``signoff/pending``. The router's cures on the release 1.1 top
(``tools/crosstalk_cures.tcl``) would treat 4,101 nets with 6,361 buffers, and
only 225 of those nets have a load that samples them in every cycle: most
feed registers with enables (2,347) or SRAM inputs (997), whose held data the
reading times as if it changed every cycle.

The chip-level hops read the same way (``make crosstalk-links``, release 1.1
layouts): 60 of 64 pass, and four func setup hops fail with coupling, the
scan hop west to east (+91.4 to -362.4 ps) and three link hops (-100.6,
-17.6 and -7.0 ps).

Other findings
--------------

* With the frozen 58.05 um core the tile's register-file region at 50% of
  the core side no longer held the entries, and the tree builder made 189
  clock buffers with a latency of 250 to 273 ps, against 40 at 60.48 um.
  The region now spans 52% (68 buffers in the trial, 53 in the candidate).
* The isolation holds the entries' data inputs at 0 in reset while their
  gates stay closed, so the chain-end search took unknown flops as cleared
  and the four-state run of the tile netlist saw ``scan_out`` unknown
  (commit bf39873 fixes the search).
* The exception check counted the new clock-gate enables behind the held
  ring request as other endpoints (commit e669855).
* The first recorded run of the candidate stopped at the cluster's final
  extraction: the stock detailed route left 693 markers (shorts and
  end-of-line keep-outs) in three places along the SRAM column west of the
  second tile column. A further detailed route on its wires cleared them in
  50 s, and the tile's closing pass now serves both levels (commit 4faa5af).
