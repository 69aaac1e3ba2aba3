R16 Buffer and power recovery trials
====================================

Release 1.0 (R14, commit 3868ef4) placed 34,872 repair and hold buffers in
the cluster, 27% of its 126,895 placed cells, and drew 86.7 mW at the
workload. This record gives the buffers of the release by class, the causes
read from its worst cases, the trial layouts that tested each fix, and what
went into release 1.1. The release run itself is R17.

Buffers of release 1.0 by class
-------------------------------

``make buffer-classes`` reads every stage database of both levels, takes
each counted buffer at the first stage that holds its name, and classes it
by the root that drives it and the loads behind it. Its totals equal the
cell counts of the final DEFs. The full tables, generated on the release
layouts, are in ``r16_buffers/r14_classes.txt``. The largest classes:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Repair
     - Hold
     - Steps that inserted them
   * - tile (x8)
     - schedule inputs
     - 128
     - 400
     - port buffering; hold at the clock tree stage (334) and global route (66)
   * - tile (x8)
     - other (register-file write data, switch selection)
     - 743
     - 48
     - placement repair (678)
   * - top
     - ring (held write data to the eight fetch units, SRAM read-back)
     - 8,431
     - 96
     - placement repair (4,585), global route (3,793)
   * - top
     - boundary links
     - 1,183
     - 2,893
     - port buffering (788); hold at the clock tree stage (1,120) and global route (1,773)
   * - top
     - SRAM write data and address
     - 935
     - 2,223
     - hold at the clock tree stage (1,820)
   * - top
     - scan and enables
     - 1,201
     - 246
     - placement repair (792), global route (394)

Per step over the whole cluster: port buffering 4,702, placement repair
14,063, clock tree stage 7,503, global route 8,604.

Causes
------

Each cause below was read on the release layouts at FF in function mode
(sign-off netlists and parasitics of the release, flat and top-only timing
sessions of the router).

Schedule inputs of the tile. The fastest schedule word reaches a tile pin
2.0 ps after the mean clock arrival at that tile's registers (tile
``u_tile_r0_c0``; 7.9 to 25.2 ps at the other seven), because the top's
fetch registers are clocked 30 to 40 ps before the tiles' registers. A
minimum input delay derived as the links' was would round down to 0, the
value it has, so it stays. The tile's schedule register sits behind a clock
gate, 44 ps after the fetch register's clock, and its hold paths met by
67.6 ps with three hold buffers: the buffers were there for the tile's hold
margin of 20 ps, not for the path.

Boundary links of the cluster. The cluster's fastest link output leaves
46.8 ps after its mean clock arrival, so a neighbour cannot deliver a link
word earlier, and a minimum input delay of 40 ps would remove most of the
2,893 hold buffers of the class. The locked port budget of the cluster
(``input_pct = [0, 40]`` for every port) bounds the minimum input delay to
0, and the sign-off's sdc check fails a larger one, so the delay stays at 0
and the class stays the largest hold class of the top. The boundary
registers' clock behind their run-enable gate arrives 37.5 ps after the
early arrival of the mean reference, which is what the buffers pay for.

SRAM write data and address. The SRAM asks 50 ps of hold at each input, and
its clock buffer hung one level below the fetch registers' branch: at the
worst path the SRAM's clock arrived 22.1 ps after the fetch register's
(222.0 against 199.9 ps). The SRAM's clock buffer now hangs on the net one
level higher, so it arrives with the fetch registers, which also gives the
SRAM read paths, the top's worst setup paths, the same time.

Tile-to-tile links. The top added 262 hold buffers and 192 repair buffers on
the hops between tiles, against the tile's own link inputs repaired to the
35 ps minimum. These fell with the hold margins below; the tile's views,
written one corner a session and without drivers, were already those that
the top reads.

Nets into or over the tiles. The router's repair reported 4,870 nets "into
or over blocks that need sharper edges" at global route; its help names
these as cures against coupling from switching neighbours, for nets into
blocks and wires over hardened blocks. The nets run on M7 over the tiles
(the held ring write data from the ring controller to all eight fetch units,
the SRAM read-back to the ring controller, the boundary links) and end at
top registers, so neither a stronger tile pin driver nor a pin buffer inside
the tile would serve them. No limit of the specification and no check of
the sign-off covers coupling, so the cure is turned off at the top, in
``tools/router_settings.tcl``. The nets keep every slew, load and fanout
limit, which the sign-off's electrical check holds.

Port buffers. The sign-off's electrical check asks for a buffer at every
port that switches, so the port buffers stay. With the coupling cure off,
repair replaced three scan output buffers by inverter pairs; the scan port
drivers are now kept from repair.

Margins. The tile's hold margin of 20 ps was set for flat timing reading
hold a few ps worse than the block alone. In release 1.0 the estimate after
global routing read the tile's worst hold at 20.1 ps and the sign-off at
15.9 ps (4.2 ps), and the top's at 15.1 against 12.6 ps (2.5 ps). With up to
6 ps more in flat timing, the margins are now 12 ps (tile) and 10 ps (top).
The setup margin of 50 ps at the top's placement faces an estimate that read
-515.4 ps (ideal clocks, before the tree) against +87.7 ps routed, so it was
not the margin that set that repair; it is unchanged.

Delay cells. Hold repair used BUFx2 and BUFx4 cells, since the flow's cell
list bars the kit's HB delay cells with the other weak xp cells. Freeing
them for the whole flow made port buffering and repair take HB1xp67 as port
buffers (trial tA, cA), so they are freed only while hold is repaired
(``flow/hold_cells.tcl``), and the stock global-route repair runs setup
and hold repair in two calls.

Trials
------

Each trial ran the stock flow with the hooks of the working tree from the
synthesized netlists of release 1.0 at four threads unless noted. Buffer
counts are after global routing for the cluster trials and in the final
database for the tile trials. Power is the router's static estimate on the
flow's own extraction with the workload activity of the release's tile
sign-off; it read 7.31 mW on the release tile (sign-off 7.19 mW), so only
differences count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Repair
     - Hold
     - Power estimate (mW)
     - Outcome
   * - tile R14
     - release 1.0
     - 1,407
     - 614
     - 7.31
     -
   * - tC
     - hold margin 12 ps
     - 1,430
     - 485
     -
     - kept
   * - tA
     - and HB cells free in the whole flow
     - 1,348
     - 278
     -
     - port buffers became HB1xp67; rejected
   * - tD
     - hold margin 12 ps, HB cells in hold repair only
     - 1,432
     - 287
     - 7.13
     - kept
   * - tE
     - and power recovery after the tree's repair
     - 1,406
     - 278
     - 7.08
     - kept
   * - tF
     - tD without timing-driven placement
     - 1,120
     - 181
     - 7.28
     - fewer buffers, longer wires, more power; rejected
   * - tG
     - tF with power recovery
     - 1,156
     - 180
     - 7.26
     - rejected as tF
   * - tI
     - tE with area priced against estimated power in placement
     - 1,443
     - 170
     - 7.15
     - no gain; rejected
   * - tH
     - tE with the stock flow's power recovery after global routing
     - 
     -
     -
     - stopped: the stock step reports power without naming a corner (STA-0103)
   * - tJ
     - tE at eight threads, with power recovery after global routing too
     - 1,372
     - 213
     - 7.28
     - recovery after global routing changed nothing; eight threads built a
       tree of 78 cells against 57 (clock power 1.15 against 1.07 mW in
       sign-off)
   * - tK
     - tJ with a leaf slew of 70 ps in the tile's tree
     - 1,415
     - 167
     - 7.13
     - 58 tree cells, smaller buffers; kept
   * - cluster R14
     - release 1.0
     - 12,984
     - 5,720
     -
     -
   * - cC
     - hold margin 10 ps, HB cells in hold repair, SRAM clock one level up
     - 13,090
     - 3,905
     -
     - kept
   * - cB
     - and the coupling cure off
     - 4,100
     - 2,934
     -
     - kept; three scan outputs lost their buffer, mended
   * - cA
     - HB cells free in the whole flow
     - 
     -
     -
     - stopped in the chain check at an HB port buffer; rejected

The tile of the first candidate build (eight threads, as tJ without the
recovery after global routing)
gave SIGNOFF PARTIAL with every check of the timing and layout groups
passing: setup +35.8 ps, hold +13.9 ps, power 7.149 mW. Its cluster passed
the same groups with setup +42.0 ps and hold +10.0 ps, and its own power at
the top (the workload's power less the tiles and SRAMs) was 5.10 mW against
5.21 mW in R14.

What the trials left
--------------------

The buffer target (22,000) is reached with the margins, the delay cells, the
SRAM clock and the coupling cure; the figures of the release are in R17.

The power target (84.0 mW) is not reached. The cluster's power is the eight
tiles' (57.5 mW in R14), the SRAMs' 24 mW from the locked limits and the
top's own 5.2 mW. The top's repair and hold buffers drew 0.21 mW in all in
R14, so removing nine tenths of them gives little. At the tile, flops (2.7
mW), logic (2.2 mW), the clock tree (0.75 mW) and its gates (0.32 mW) draw
most, and the buffers 1.23 mW, most of them on the register file's write
data nets of 96 loads. Four different attempts at the tile were made: fewer
buffers (tD), power recovery (tE), power priced in placement (tI) and a
slower clock leaf (tK); the best reached about 0.2 mW a tile, about 1.6 to
2 mW at the cluster.
