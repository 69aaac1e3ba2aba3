R31 Attempts on the dynamic drop
================================

R29 put the worst drop of the peak cycle at 81.9 mV against the budget of
49 mV: a tile clock leaf buffer with 36.9 mV of its own, on top of 45.0 mV
that the cluster top drops at the tile copy's pins. Split along the path that
carries the most current into that buffer at its worst instant, the tile's
part lies 53% in the V2 to V4 via stacks below the M5 straps, 34% in the
0.018 um M1 and M2 rails and 10% in the M5 strap
(``r31_drop_trials/t0_worst_cell_split.txt``). Seven BUFx12f leaves stood one
above another in one column and shared rail segments. Decap does not enter:
without any of the tile's decap its worst rises by 0.03 mV.

Each attempt changed the flow of one level in a scratch clone, rebuilt that
level, ran its sign-off for power, ir, slack, electrical, routing and
placement, and ran the estimate against the other level of release 1.2 (the
tile trials against R28's top, the top trial against R28's tile). DRC, LVS
and equivalence were not run on any of them.

Tile attempts
-------------

- T1, spread of the clock tree: every clock buffer and clock gate is moved
  to a free place nearby whose rail segments, between neighbouring via
  stacks, no other clock cell uses in its row or the rows above and below,
  and is held there. Placement padding alone could not do this, since the
  stacked leaves sat in different rows.
- T2, grid: M5 straps every 1.35 um instead of 2.7 um, which doubles the via
  stacks to the rails; M6 and the pins are unchanged.
- T3, smaller leaves: the tree built without BUFx12f. A leaf's charge is
  mostly its load, so the tree grew from 59 to 91 buffers with the same total
  charge and a higher peak.
- T4c, T1 and T2 together, with the clock cells held from the spread until
  the repairs after global routing are done, since every repair placed them
  again and packed the column back (T4, T4b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - T1
     - T2
     - T3
     - T4c
   * - tile's own worst, mV
     - 36.9
     - 27.1
     - 26.6
     - 33.2
     - 19.4
   * - tile current, average / peak mA
     - 9.68 / 65.3
     - 9.69 / 65.1
     - 9.91 / 69.7
     - 9.69 / 68.0
     - 9.88 / 68.0
   * - top's worst at the tile pins, mV
     - 45.0
     - 45.0
     - 46.3
     - 46.2
     - 46.0
   * - combined worst, mV (same instant)
     - 81.9 (58.8)
     - 72.1 (59.8)
     - 72.9 (56.6)
     - 79.4 (58.7)
     - 65.4 (55.5)
   * - tile setup SS func, hold FF, ps
     - +25.2, +8.3
     - +40.1, +10.1
     - +28.1, +10.5
     - +16.8, +13.1
     - +32.0, +12.3
   * - tile power, mW
     - 5.942
     - 5.953
     - 6.078
     - 5.944
     - 6.062
   * - tile static drop
     - 0.232%
     - 0.148%
     - 0.179%
     - 0.207%
     - 0.134%

T4c's static drop fell to 0.9 mV, and its mesh then missed the sign-off's
worst static drop by 8.1% (0.07 mV), over the mesh check's relative bar of
5%, so its figures are indicative. Its clock-pin slew at TT was 47.9 ps
(limit 60 ps) and its skew 31 ps.

Top attempt
-----------

T5 built the top's clock tree without BUFx12f and set the top's M5 straps
1.08 um apart instead of 2.16 um. The top's own worst fell from 49.4 mV to
39.5 mV, but its drop at the tile pins stayed at 35.6 to 45.5 mV
(``r31_drop_trials/t5_dynamic_drop.txt``). The trial also took the whole
cluster to 22,892 repair and hold buffers (target 22,000), 501 clock tree
cells and 7 classes failing the router's crosstalk reading after the cure
stage, and drew 83.53 mW at the run window.

Result
------

The best combination, T4c's tile with T5's top, would read about 65 mV at a
tile cell (worst to worst) and 55 mV at the same instant. No attempt meets
the budget, because the top drops 45 to 46 mV at every tile's pins whatever
the tile and the top's lower grid do: the eight tiles draw their peak of
about 65 mA each, their clock arrivals lying within 35 ps of each other,
through M7 to M9 from the bumps. That part needs a stronger upper grid over
the tiles or clock arrivals spread between the tiles. None of the attempts was
taken into release 1.3: T2 adds 2% to the tile's power, which the power
target cannot afford at the peak workload, and T1 and T4c change the tile's
views, so the top would need its cure stage again for a gain that leaves
the budget missed. The patches are kept in ``r31_drop_trials/``.
