R27 Release 1.2 with the crosstalk cures, recorded sign-off
==========================================================

This run records the sign-off of release 1.2 with the cluster's crosstalk
cure stage (commits 7920015 to 46a076d, trials in R26). The RTL is that of
commit af78a1a, frozen for release 1.2; the testbenches, models, limits,
budgets, uncertainty, derates and corners are unchanged. The tile's flow
is unchanged too, so only the cluster top differs from R23 and R24.

Recorded run
------------

Commit 1e023cd was cloned into an empty folder with an empty build folder
and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --record"

and the default of eight threads. The run took 64 min of wall time, with
CI running beside it for its first 11 min. It built both levels to GDS, ran
both sign-off runs with ``--record`` and every own check of ``make
signoff``, the crosstalk readings of both levels and of the chip-level hops
included::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS signoff-all

The run wrote ``runs/signoff.csv``: the tile's figures equal R23's, the
cluster's differ in cell area, power, setup slack and wire length.

``make buffer-classes``, which ``make signoff`` does not run, was run on the
same build afterwards. With the scripts of 1e023cd it gave 21,941 buffers,
because the cell counts took the cure stage's 29 cells (named
``nx_xt_hold*`` and ``nx_xt_repeater*``) for logic; commit 810e5b1 counts
them as hold and repair buffers, and ``make buffer-classes`` and ``make
handoff-reports`` run again with its scripts gave the counts below
(``r27_record/classes.txt``, ``r27_record/cells.tsv``). The hand-off
package of this run still holds the old ``cells.tsv``; the release run
writes the new one.

The cure stage
--------------

The stage ran between the closing route pass and fill, read by the
router's extraction (``r27_record/cure_rounds.txt``). Failing classes of
32 by round: 13, 6, 4, 3, 3, 2, 0, 0, 0, as candidate c3 of R26. It made
1,436 cell resizes over the rounds (1,049 in the first), widened 355 nets
from the fourth round on (double width and spacing on M2 to M7), put 8
BUFx12f repeaters on the long nets of the scan hop between clusters, and
21 HB2xp67 delay cells in front of hold endpoints (20 on SRAM write data
and address, 1 on scan and enables). Its last reading left 4 setup pins
inside the 20 ps margin and none failing.

Before and after
----------------

Before is the first release 1.2 run (R23, R24), after is this run. Timing
is the sign-off's, from extracted parasitics; power is at the workload at
TT with the workload's stimulus unchanged. TNS at SS was 0 in both modes at
both levels in both runs. Buffers count each level's own; the whole
cluster is the top and eight tiles. The tile's figures are the same in both
runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, R23 and R27
     - Cluster before (R23)
     - Cluster after (R27)
   * - power at the workload (mW)
     - 5.942
     - 73.19
     - 73.19 (73.1946 against 73.1905; target 84.0)
   * - repair / hold buffers (level's own)
     - 1,478 / 348
     - 3,520 / 3,813
     - 3,528 / 3,834
   * - repair and hold buffers, whole cluster
     -
     - 21,941
     - 21,970 (target 22,000)
   * - placed cells (level's own)
     - 12,037
     - 16,863
     - 16,892
   * - placed cells, whole cluster
     -
     - 113,159
     - 113,188
   * - cell area (um2)
     - 2,016.1
     - 2,324.5
     - 2,377.4
   * - setup at SS, func / shift (ps)
     - +25.2 / +532.9
     - +17.9 / +190.6
     - +102.1 / +284.0
   * - hold at FF (ps)
     - +8.3
     - +9.9
     - +9.9
   * - flat setup / hold, func (ps)
     -
     - +17.6 / +9.9
     - +101.9 / +9.9
   * - flat setup / hold, shift (ps)
     -
     - +190.7 / +9.9
     - +283.5 / +9.9
   * - clock insertion / skew, flat at SS (ps)
     -
     - 427.0 / 80.9
     - 427.1 / 81.4
   * - static drop at 1.25 x the workload, VDD / VSS
     -
     - 1.224% / 1.121%
     - 1.224% / 1.121%
   * - SLVT share
     - 2.9%
     - 6.1%
     - 6.1% (1,037 of 16,892)

The cluster's cell area grew by 52.9 um2, nearly all of it in the stronger
sizes; power moved by 0.004 mW. Power by group is in
``r27_record/power_groups.txt`` against ``r23_record/power_groups.txt``:
no group of the top moved by more than 0.003 mW (ring 0.050 to 0.052 mW,
SRAM write data and address 0.014 to 0.016 mW). Buffers by class
(``r27_record/classes.txt`` against ``r23_record/classes.txt``) differ only
in the step "detailed route and later": repair 2 to 10 (the 8 repeaters,
class scan and enables) and hold 3 to 24 (20 in SRAM write data and
address, 1 in scan and enables).

Crosstalk reading by class
--------------------------

``make crosstalk`` read both layouts with the router's coupling-aware
timing, with and without coupling, on the sign-off's extracted parasitics,
as in R23. It is the router's estimate, not a sign-off check. The tile's
classes equal R23's (every class passes, worst +6.3 ps on ring hold at FF).
Worst slack of the top with coupling (without) in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Class
     - R23
     - R27
   * - func, setup SS
     - boundary links
     - -76.0 (+191.4)
     - +62.8 (+191.4)
   * - func, setup SS
     - tile-to-tile links
     - +409.8 (+509.7)
     - +412.7 (+510.2)
   * - func, setup SS
     - schedule bus
     - -100.2 (+208.3)
     - +83.7 (+253.7)
   * - func, setup SS
     - SRAM write data and address
     - -361.5 (+112.6)
     - +20.2 (+232.6)
   * - func, setup SS
     - SRAM read-back
     - -214.4 (+17.6)
     - +3.1 (+101.8)
   * - func, setup SS
     - ring
     - -235.3 (+17.6)
     - +3.1 (+101.8)
   * - func, setup SS
     - scan and enables
     - -176.3 (+83.7)
     - +37.1 (+142.7)
   * - func, setup SS
     - other (a tile's reset input)
     - -11.2 (+254.0)
     - +72.4 (+268.5)
   * - func, hold FF
     - SRAM write data and address
     - -14.8 (+11.8)
     - +1.7 (+14.6)
   * - func, hold FF
     - scan and enables
     - -0.7 (+9.9)
     - +5.1 (+9.9)
   * - func, hold FF
     - ring (worst other class)
     - +4.9 (+19.3)
     - +5.0 (+19.4)
   * - shift, setup SS
     - SRAM write data and address
     - -94.8 (+223.4)
     - +201.0 (+406.1)
   * - shift, setup SS
     - ring
     - -32.7 (+190.7)
     - +151.5 (+283.5)

60 of 60 readings pass (``r27_record/crosstalk.txt``). The SRAM read-back
and ring classes share their worst path, the read-back into the ring
response. The clock pins did not move with coupling.

``make crosstalk-links`` read the 64 chip-level hops the same way
(``r27_record/crosstalk_links.txt``): 64 pass. The scan hop west to east,
which failed in R23 (-222.5 ps with coupling, +112.8 ps without), is at
+13.8 ps (+216.5 ps) in func setup at SS after its repeaters; the worst
hold hop is the east-to-west link 1 at +32.9 ps (+47.0 ps) at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func setup +101.9 ps (SS), hold +9.9 ps (FF); shift +283.5 ps, +9.9 ps
   * - cluster clock
     - insertion 427.1 ps, skew 81.4 ps (SS, flat, SRAMs included)
   * - chip-level hops
     - 64 passed; they allow ``clk`` skew between abutted clusters of -54.5 to +58.1 ps north-south and -97.2 to +47.0 ps west-east at FF
   * - crosstalk reading, both levels (router's estimate)
     - 60 passed, 0 failed
   * - crosstalk reading, chip-level hops
     - 64 passed, 0 failed
   * - power groups
     - tile 5.942 mW, whole cluster 73.195 mW, each matching the sign-off's total
   * - scan shift, tile and cluster
     - 28 and 62 passed
   * - four-state runs, RTL and routed netlists of both levels
     - 8 and 16 passed, 8 and 16 passed
   * - drivers of every net
     - 8 passed
   * - SLVT share
     - 2.9% of 12,037 (tile), 6.1% of 16,892 (top)
   * - exceptions, floorplan checks, damaged-input demos, hand-off
     - pass
   * - buffer classes (after the run, scripts of 810e5b1)
     - 15,352 repair and 6,618 hold buffers, 21,970 in all, reconciled with the final DEFs

Targets of release 1.2
----------------------

* Power at the workload at most 84.0 mW: 73.19 mW, met.
* Repair and hold buffers of the whole cluster at most 22,000: 21,970, met.
* Tile outline unchanged at 3,625.2 um2, start utilization 54.2% of the
  frozen core: met.
* SIGNOFF PASS at both levels: met in this run; the release run under
  ``--release`` follows (R28).
* Clock, IR and SLVT targets: met (skew 81.4 ps against 100, drop 1.224%
  VDD and 1.121% VSS against 3%, SLVT 2.9% and 6.1% against 25%).
* Every own check passing, the crosstalk readings included: met. Both
  crosstalk rows are removed from ``signoff/pending``, which is now empty.
