R34 The top's upper grid, the tile's clock cells and the peak power
==================================================================

Release 1.3 read 81.9 mV against the drop budget of 49 mV in the peak cycle
(R29): the tile's own 36.9 mV at a clock leaf buffer, on top of 35.8 to
45.0 mV that the top dropped at the tile copies' pins. R31 had changed the
tile and the top's lower grid, and left the top's M7, M8 and M9 as they were.
This record holds the split of the top's drop by layer, the grids tried at
its cause, the tile's part, the clock spread and capacitance studies, the
SRAM pins and the power at the tiles' stepping cycles. The release's own
figures are in R35 and R36.

Split of the top's drop
-----------------------

``make drop-split`` on release 1.3's sign-off runs, at each macro's worst
step (``r34_upper_grid/split_r33.txt``)::

    Worst tile copy: u_tile_r1_c2 at 357 ps, 45.023 mV = VDD 25.328 + VSS 19.695 mV
    M9 1.973   V8 0.356   M8 9.912   V7 0.485   M7 20.233   V6 0.470   M6 (tile pins) 11.594
    Worst SRAM: u_sched_r1_c3.u_ram at 308 ps, 81.184 mV = VDD 42.670 + VSS 38.514 mV
    M9 0.625   V8 0.169   M8 41.818   V7 1.171   M7 6.753   V6 3.257   M6 9.940   V5 2.990   V4 6.811   M4 7.650

The single M7 pair took 45% at the worst tile copy, and the current ran up
to 27 um along the tile's M6 pins to reach it. The SRAMs differ by column
because the columns repeat every 89.53 um against the 50 um pitch of the M9
groups. Columns 0 and 1 lie within 7 um of a group's centre, columns 2 and 3
lie 14 to 25 um from one, and their current ran 15 to 65 um along M8 (33 to
42 mV on M8 against 3 to 5 mV in columns 0 and 1). The SRAMs of columns 2
and 3 also draw about 10 mA more at their worst step from their own output
nets (0.54 to 0.70 mW against 0.19 to 0.30 mW), which drive the read-back
multiplexer at the west end. Below V6 each SRAM's own grid and pins took
27 to 38 mV in every column.

Grids
-----

Each grid was built in the routed database of release 1.3 by removing the
supply wires and running the grid script again (the same script reproduced
release 1.3's supply wires byte for byte), then judged by the sign-off's
power and static drop and by the estimate. Only M7 changes touch the signal
routing, so these figures stand for the layout until the top is routed
again.

.. list-table::
   :header-rows: 1

   * - Grid
     - Change
     - Static drop
     - Top at tile pins, mV
     - SRAM pins, mV
   * - release 1.3
     - three 1.8 um pairs under each bump row and column, one M7 pair
     - 0.771%
     - 35.8 - 45.0
     - 44.5 - 81.2
   * - G1
     - three more M8 and M9 pairs halfway between the bump groups
     - 0.574%
     - 30.1 - 38.2
     - 38.4 - 60.0
   * - G2
     - G1 and two M7 pairs side by side
     - 0.473%
     - 23.3 - 33.9
     - 27.4 - 48.1
   * - G3
     - G2 and the SRAM grid at twice the density (M5 1.08 um, M6 2.16 um)
     - 0.471%
     - 22.8 - 33.8
     - 18.5 - 40.6
   * - G4
     - G3 with M8 and M9 filled: five pairs between the bump groups
     - 0.413%
     - 20.0 - 28.9
     - 16.0 - 31.8
   * - release 1.4
     - M8 and M9 filled as in G4, M7 and the SRAM grid as in release 1.3
     - 0.467%
     - 26.5 - 33.4
     - 31.5 - 48.3

G2's split moved the worst tile copy's share to M9 (60%) and M8 (29%), with
M7 at 1.5%. With G4 and the new tile the worst copy reads 28.985 mV, of
which M8 13.9 mV and M9 11.3 mV along 30 um from the nearest VDD bump; the
via levels take about 1% each. M8 and M9 hold 57.6% metal between the
broadcast openings, against 64% for straps of 1.8 um at their 1.0 um
spacing, so the bump pitch and the upper layers' 0.4 ohm a square are now
the limit.

Routing with the grids
----------------------

M8 and M9 carry no signal, but every grid moved the top's placement (with
release 1.3's tile and RTL, the filled M8 and M9 alone left 117 more cells
in the placed top than release 1.3 had), and the new tile's views changed
the top's synthesis, so each top was routed anew and met the cure stage's
crosstalk reading afresh. The
reading's classes after the last round of the cure stage:

.. list-table::
   :header-rows: 1

   * - Top
     - Rounds
     - Classes short
     - Worst, with coupling
   * - new tile, G1
     - 8
     - 4
     - -224.4 ps (ring, ack_data[24])
   * - new tile, G4
     - 8, then 16
     - 3, then 3 (86 pins, none left to size)
     - -111.4 ps (scan and enables, a fetch gate's enable)
   * - new tile, G5 (second M7 pair over the blocks only)
     - 4, stopped
     - 6
     - the route's repair had left 4 setup misses
   * - new tile, G4, scan flops sized, 12 rounds
     - 12
     - 4
     - -116.4 ps (read-back)
   * - new tile, G4 with one M7 pair, scan flops sized
     - 4, stopped
     - 5
     -
   * - new tile, release 1.4 grid, scan flops sized, 12 rounds
     - 12
     - 1
     - -5.9 ps (boundary link output ``link_s0_out[7]``)

The paths that stayed short run from the sequencer in the row channel to
the fetch units of the north row and to the ring controller's response
registers, with 200 to 250 ps of coupling delta. The worst one started at a
sequencer flop of x1 driving 14 fF of coupled wire with a 226 ps slew, and
the cure stage kept every register's size, so scan flops now take the next
size like other drivers. Repeaters every 60 um on those nets made the
reading worse (-319 ps on an SRAM address) and were dropped. The second M7
pair is not taken: its drop gains (about 5 mV at the tile pins and 17 mV at
the SRAMs) came with a top whose cures did not close. The release keeps the
last row's top.

Tile
----

The tile takes R31's T1 (clock buffers and gates on rail segments of their
own) with the clock cells held firm until the repairs after global routing
are done, without T4c's denser M5 (2% more tile power). On release 1.3's
flow, sign-off subset on the new tile:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - New tile
   * - tile's own worst drop, mV
     - 36.9
     - 29.4
   * - static drop
     - 0.232%
     - 0.148%
   * - setup SS func, hold FF, ps
     - +25.2, +8.3
     - +40.8, +11.0
   * - power over the whole run, mW
     - 5.942
     - 5.967
   * - placed cells
     - 12,037
     - 11,958

The tile's worst place moved from the column of leaf buffers to a flop at
the west edge beside a leaf buffer (4.9, 58.1 um).

With G4 the tile cells read 49.5 to 58.4 mV with the top's share added worst
to worst (40.6 to 47.7 mV at the same instant), and the top's own cells
50.7 mV (``r34_upper_grid/drop_g4_tile.txt``). The release's figures are in
R35.

Clock arrivals spread between the tiles
---------------------------------------

The estimate moved the clock arrivals of four copies in a checkerboard
(r0_c1, r0_c3, r1_c0, r1_c2) by +50 ps, which keeps the skew across the
cluster within 100 ps (43 ps now). The top's drop at the tile pins fell by
0.0 to 1.3 mV (20.1 - 28.2 mV against 20.1 - 29.0 mV), because each copy's
drop comes from its own current through the M8 and M9 around it, and little
from its neighbours'. The cost would be hold on the tile-to-tile hops in one
direction of every shifted pair: their hold slack at FF is 25.6 ps with
coupling, so a 50 ps later capture leaves about -24 ps on half the 660 hop
endpoints, each needing a delay cell. Not taken.

Tile capacitance at the top
---------------------------

On release 1.3's data the top's drop at the tile pins was 54.3 - 74.2 mV
without the tile's capacitance, 35.8 - 45.0 mV with it and 27.7 - 35.0 mV
with it doubled, against a floor of 8.4 - 11.4 mV that the mean current sets.
Doubling removes about 30% of the part above the floor, so decap at the tile
cannot bring a copy within the budget.

SRAM pins
---------

The SRAMs are judged at their pins from this release on. The stated profile
draws the read charge within 100 ps of the clock, half of the Liberty's
218 ps clock to output. On release 1.3 the pins read 44.5 - 81.2 mV
(5 of 8 over) at 100 ps, 24.5 - 54.2 mV at 218 ps and 19.9 - 48.0 mV at
300 ps. With G4 they read 16.0 - 31.8 mV at 100 ps.

Power at the tiles' stepping cycles
-----------------------------------

The tile's power window now holds its stepping cycles 354 to 20,357. On
release 1.3's layouts the tile reads 6.0315 mW (5.9418 mW over the whole
run) and the cluster 84.707 mW against the target of 84.0 mW. The cause
remains R30's: the SRAM read data also drive the ring controller's
read-back multiplexer 350 um away in every step (3.50 mW at the window).
No third attempt was made in this release; the item stands in
``signoff/pending``.

Not run
-------

DRC, LVS and equivalence were not run on the grids G1 to G5 rebuilt in
release 1.3's database, nor on the tops of the table above but the last;
the release's own layout is checked in R35. The
clock spread was judged in the estimate only, and its hold cost is read
from the crosstalk reading's hop slack, not from a layout.
