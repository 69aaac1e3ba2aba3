R19 Release 1.1
===============

Release 1.1 is commit aef3fa4, which holds the figures that run R18 recorded
into ``runs/signoff.csv``. It was cloned into an empty folder beside the
project's locked limits, with an empty build folder, and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

with the default of eight threads. This built both levels to GDS, ran the
sign-off command with the release bars on the tile and then on the cluster,
and ran every own check, the damaged-input demos and the hand-off. It ended
with ``PASS signoff-all`` after 49 min 21 s of wall time, alone on the
machine.

Verdicts
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1486 s
            note: survivor 1 (all): rtl/nx_fetch.sv:57: u_ring_ctrl.u_cross_recv.rst_n stuck at 1 ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff-all

The record check compared each run's main figures with R18's record. The
final DEFs of both levels and the cluster's final netlist are byte for byte
those of R18, and ``make buffer-classes`` gives the same tables; the GDS
files differ in their hashes, which the reports name. The figures of the
release are therefore those of R18 (``r18_recorded_run.rst``, before and
after release 1.0).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func setup +73.6 ps (SS), hold +8.9 ps (FF); shift +121.2 ps, +8.9 ps
   * - cluster clock
     - insertion 425.7 ps, skew 88.2 ps (SS, flat, SRAMs included)
   * - chip-level hops
     - 64 passed; ``clk`` pins of abutted clusters within -29.0 to +37.0 ps
       at FF
   * - scan shift, tile and cluster
     - 28 and 62 passed
   * - four-state runs, RTL of both levels
     - 8 and 16 passed
   * - four-state runs, routed netlists of both levels
     - 8 and 16 passed
   * - drivers of every net
     - 8 passed
   * - SLVT share
     - 0.8% of 11,586 (tile), 1.7% of 19,072 (top)
   * - exceptions
     - pass
   * - floorplan checks
     - tile floorplan, tile placed and cluster placed pass; 3 planted faults
       fail
   * - damaged inputs
     - 21 demos, each failing as it must
   * - hand-off
     - abstracts match the GDS (482 and 898 signal pins), self-contained
       SDCs, reports, manifest of 30 files
   * - buffer classes
     - 15,166 repair and 4,652 hold buffers, 19,818 in all, reconciled with
       the final DEFs

Targets of release 1.1
----------------------

* Repair and hold buffers of the whole cluster at most 22,000: 19,818, met
  (34,872 in release 1.0).
* Power at the workload at most 84.0 mW: 85.75 mW, missed (86.7 mW in
  release 1.0). It stands in ``signoff/pending`` with what limits it.
* Clock, IR and SLVT targets: met (skew 88.2 ps against 100, drop 1.313%
  VDD and 1.222% VSS at 1.25 times the workload's power against 3%, SLVT
  0.8% and 1.7% against 25%).

Reports
-------

``make handoff-reports`` and ``make buffer-classes`` on this run's build
wrote the excerpts in ``r19_release/``. From ``ir.txt``::

    rail  tile_pct  top_pct  sum_pct scaled_pct target_pct  verdict
    VDD      0.165    0.885    1.050      1.313        3.0  PASS
    VSS      0.170    0.808    0.978      1.222        3.0  PASS

After the release
-----------------

CI on the release commit stopped at its placed check of the tile: the BUFx8
scan port drivers, made after the placement's supply connection, left 18
supply pins off any net in the placed database (they joined before routing,
so the routed layouts and their LVS were whole). Commit f04a73b connects
them where they are made. Both levels rebuilt with it gave final DEFs and
netlists byte for byte those of this run, so the release's layouts and
figures stand.
