R28 Release 1.2 with the crosstalk cures
========================================

Release 1.2 is commit 7515294, which holds the figures that run R27
recorded into ``runs/signoff.csv``. It was cloned into an empty folder with
an empty build folder and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

with the default of eight threads. This built both levels to GDS, the
cluster's crosstalk cure stage included, ran the sign-off command with the
release bars on the tile and then on the cluster, and ran every own check,
the damaged-input demos and the hand-off. The run took 52 min of wall time.
CI (``.ci/run`` with an empty home folder, in its own clean clone) passed
on the same commit in 9 min 33 s, beside the release run.

Verdicts
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1223 s
            note: survivor 1 (all): rtl/nx_fetch.sv:76: u_ring_ctrl.u_cross_recv.rst_n stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff-all

The record check compared each run's main figures with R27's record. The
final DEFs and netlists of both levels are byte for byte those of R27, and
their GDS files are equal but for the date stamps of their library and
cell records (compared record by record with those stamps left out). The
crosstalk tables, the hop tables, the flat timing summary and ``make
buffer-classes`` give the same figures as in R27, and ``runs/signoff.csv``
was left unchanged; the figures of the release are therefore those of R27
(``r27_recorded_run.rst``, with the before and after table against the
first release 1.2 run, R23 and R24).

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
   * - crosstalk reading, both levels (router's estimate, not a sign-off check)
     - 60 passed, 0 failed; worst +1.7 ps (top, SRAM write data hold at FF) and +3.1 ps (top, SRAM read-back setup at SS)
   * - crosstalk reading, chip-level hops
     - 64 passed, 0 failed; worst +13.8 ps (scan hop west to east, func setup at SS)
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
   * - exceptions
     - pass
   * - floorplan checks
     - tile floorplan (54.2% of the core), tile placed and cluster placed pass; 3 planted faults fail
   * - damaged inputs
     - 27 demos, each failing as it must
   * - hand-off
     - abstracts match the GDS (482 and 898 signal pins), self-contained SDCs, reports, manifest of 30 files
   * - buffer classes (after the run)
     - 15,352 repair and 6,618 hold buffers, 21,970 in all, reconciled with the final DEFs

Targets of release 1.2
----------------------

* Power at the workload at most 84.0 mW: 73.19 mW, met (85.75 mW in
  release 1.1).
* Repair and hold buffers of the whole cluster at most 22,000: 21,970, met
  (19,818 in release 1.1).
* Tile outline unchanged at 3,625.2 um2, start utilization 54.2% of the
  core: met.
* SIGNOFF PASS at both levels under ``--release``: met.
* Clock, IR and SLVT targets: met (skew 81.4 ps against 100, drop 1.224%
  VDD and 1.121% VSS at 1.25 times the workload's power against 3%, SLVT
  2.9% and 6.1% against 25%).
* Every own check passing, the crosstalk readings included: met.

Reports
-------

``make handoff-reports`` in this run and ``make buffer-classes`` on its
build afterwards wrote the excerpts in ``r28_release/``; ``make tile-image``
and the cluster's final stage drew the layout pictures in ``doc/images/``
(the tile's picture is byte for byte that of R24, since the tile is
unchanged). From ``ir.txt``::

    rail  tile_pct  top_pct  sum_pct scaled_pct target_pct  verdict
    VDD      0.232    0.747    0.979      1.224        3.0  PASS
    VSS      0.216    0.681    0.897      1.121        3.0  PASS
