R24 Release 1.2
===============

Release 1.2 is commit 56f5bf2, which holds the figures that run R23
recorded into ``runs/signoff.csv``. It was cloned into an empty folder with
an empty build folder and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

with the default of eight threads. This built both levels to GDS, ran the
sign-off command with the release bars on the tile and then on the cluster,
and ran every own check, the damaged-input demos and the hand-off.
CI (``.ci/run`` with an empty home folder, in its own clean clone) passed
on the same commit in 11 min 50 s, beside the release run.

Verdicts
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1540 s
            note: survivor 1 (all): rtl/nx_fetch.sv:76: u_ring_ctrl.u_cross_recv.rst_n stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL signoff-all: crosstalk crosstalk-links

The record check compared each run's main figures with R23's record.
The final DEFs and netlists of both levels are byte for byte those of R23,
``make buffer-classes`` gives the same tables, and ``runs/signoff.csv`` was
left unchanged; the figures of the release are therefore those of R23
(``r23_recorded_run.rst``, with the before and after table against release
1.1). The run took 62 min of wall time, beside CI and a four-thread trial
of the router. It ended with ``FAIL signoff-all`` on the two crosstalk
readings alone, as ``signoff/pending`` lists.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func setup +17.6 ps (SS), hold +9.9 ps (FF); shift +190.7 ps, +9.9 ps
   * - cluster clock
     - insertion 427.0 ps, skew 80.9 ps (SS, flat, SRAMs included)
   * - chip-level hops
     - 64 passed; they allow ``clk`` skew between abutted clusters of -55.2 to +58.5 ps north-south and -97.7 to +47.4 ps west-east at FF
   * - crosstalk reading, both levels (router's estimate)
     - 47 passed, 13 failed: every tile class passes; the top fails as in R23 (worst -361.5 ps, SRAM write data at SS)
   * - crosstalk reading, chip-level hops
     - 63 passed, 1 failed: the scan hop west to east, func setup at SS, -222.5 ps
   * - power groups
     - tile 5.942 mW, whole cluster 73.19 mW, each matching the sign-off's total
   * - scan shift, tile and cluster
     - 28 and 62 passed
   * - four-state runs, RTL of both levels
     - 8 and 16 passed
   * - four-state runs, routed netlists of both levels
     - 8 and 16 passed
   * - drivers of every net
     - 8 passed
   * - SLVT share
     - 2.9% of 12,037 (tile), 6.1% of 16,863 (top)
   * - exceptions
     - pass
   * - floorplan checks
     - tile floorplan (54.2% of the core), tile placed and cluster placed pass; 3 planted faults fail
   * - damaged inputs
     - 27 demos, each failing as it must
   * - hand-off
     - abstracts match the GDS (482 and 898 signal pins), self-contained SDCs, reports, manifest of 30 files
   * - buffer classes
     - 15,344 repair and 6,597 hold buffers, 21,941 in all, reconciled with the final DEFs

Targets of release 1.2
----------------------

* Power at the workload at most 84.0 mW: 73.19 mW, met (85.75 mW in
  release 1.1).
* Repair and hold buffers of the whole cluster at most 22,000: 21,941, met
  (19,818 in release 1.1).
* Tile outline unchanged at 3,625.2 um2, start utilization 54.2% of the
  core: met.
* SIGNOFF PASS at both levels under ``--release``: met.
* Clock, IR and SLVT targets: met (skew 80.9 ps against 100, drop 1.224%
  VDD and 1.121% VSS at 1.25 times the workload's power against 3%, SLVT
  2.9% and 6.1% against 25%).
* Every own check passing: not met. The router's crosstalk reading
  (``make crosstalk``) fails at the cluster top and ``make crosstalk-links``
  on the scan hop between clusters; both stand in ``signoff/pending`` with
  the cures tried (run records R21 and R23).

Reports
-------

``make handoff-reports`` and ``make buffer-classes`` on this run's build
wrote the excerpts in ``r24_release/``, and ``make tile-image`` and the
cluster's final stage drew the layout pictures in ``doc/images/``. From
``ir.txt``::

    rail  tile_pct  top_pct  sum_pct scaled_pct target_pct  verdict
    VDD      0.232    0.747    0.979      1.224        3.0  PASS
    VSS      0.216    0.681    0.897      1.121        3.0  PASS
