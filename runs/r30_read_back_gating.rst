R30 Read-back gating trials at the cluster top
==============================================

R29 found the SRAM read data driving the ring controller's read-back
multiplexer in every step of the run window (review row P5): the SRAMs'
output nets draw 3.50 mW at the window, from 0.19 mW an SRAM in column 0 to
0.70 mW in column 3, the column furthest from the controller. Each fetch
unit was given a ring-read flag, set by a ring read and cleared by the next
step read, and its read word was ANDed with the flag. Two versions were laid
out with the cluster's flow (the tile unchanged, copied from R28's build)
and read by the sign-off's power check at the run window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R29)
     - v1, gate in the RTL (1c5871e)
     - v2, gate kept beside the SRAM (022648b)
   * - cluster power at the run window
     - 83.99 mW
     - 83.33 mW (from the power table; the run was stopped after power)
     - 81.48 mW
   * - SRAM output nets
     - 3.50 mW
     - 3.18 mW
     - not split
   * - top logic cells
     - 9,084
     - 9,200
     - 10,205
   * - repair and hold buffers, whole cluster
     - 21,970
     - 21,554
     - 23,422 (target 22,000)
   * - crosstalk classes failing after the cure stage's 8 rounds
     - 0 of 32 (after round 6)
     - 3: SRAM read-back -131.7 ps, ring -271.8 ps (func), ring -114.9 ps (shift)
     - 6: ring -189.3, SRAM read-back -111.0, schedule bus -103.1, SRAM write data and address -80.9, scan and enables -74.7, boundary links -59.9 ps
   * - sign-off electrical
     - pass
     - fails: one pin slew 0.333 ns (limit 0.32)
     - not run

In v1 synthesis merged the AND into the controller's multiplexer (AO332 and
AO32 cells with the flag as one input), so the SRAM outputs still drove the
long nets and the saving was small. In v2 a kept net held 1,024 AND2 cells
beside the SRAMs, which cut the power as planned but crowded the 12 um fetch
strips: the top took 1,452 more buffers, and the cure stage of the
cluster's flow could no longer bring the router's crosstalk reading of six
strip and ring classes back inside its margin.

Neither version was taken. Commit ac1be70 returns the RTL to release 1.2's,
and review row P5 keeps the finding with the reason for no fix. A gate per
SRAM column in the row channel, or a read-back path that leaves the strips,
would cost fewer cells in the strips and is the next trial.
