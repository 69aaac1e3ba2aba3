R14 Release 1.0
===============

Release 1.0 is commit 3868ef4. It was cloned into an empty folder beside the
project's locked limits, with an empty build folder, and built with

::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 6 --release"

which built both levels to GDS, ran the sign-off command with the release
bars on the tile and then on the cluster, and ran every own check, the
damaged-input demos and the hand-off. It ended with ``PASS signoff-all`` after
44 min 0 s of wall time. The CI run R15 shared the machine for its first
12 minutes.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1467 s
            note: survivor 1 (all): rtl/nx_fetch.sv:57: u_ring_ctrl.u_cross_recv.rst_n stuck at 1 ...
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's main figures with ``runs/signoff.csv``
as R12 and R13 wrote it, and every figure was equal. The final DEFs of both
levels and the tile's netlist are byte for byte those of R12 and R13. The
GDS files differ in their hashes, which the reports name.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func setup +37.5 ps (SS), hold +12.6 ps (FF); shift +168.9 ps, +12.6 ps
   * - cluster clock
     - insertion 467.2 ps, skew 84.6 ps (SS, flat)
   * - chip-level hops
     - 64 passed
   * - scan shift, tile and cluster
     - 28 and 62 passed
   * - four-state runs, RTL of both levels
     - 8 and 16 passed
   * - four-state runs, routed netlists of both levels
     - 8 and 16 passed
   * - drivers of every net
     - 8 passed
   * - SLVT share
     - 0.6% of 12,055 (tile), 12.0% of 30,455 (top)
   * - exceptions
     - pass
   * - floorplan checks
     - tile floorplan, tile placed and cluster placed pass; 3 planted faults fail
   * - damaged inputs
     - checks 11, hand-off 7, exceptions 3, each failing as it must
   * - hand-off
     - abstracts match the GDS (482 and 898 signal pins), self-contained SDCs,
       reports, manifest of 30 files

Reports
-------

``make handoff-reports`` wrote the excerpts in ``r14_release/``. From
``ir.txt``::

    rail  tile_pct  top_pct  sum_pct scaled_pct target_pct  verdict
    VDD      0.139    0.899    1.037      1.297        3.0  PASS
    VSS      0.152    0.822    0.974      1.218        3.0  PASS

From ``timing.txt``, the worst paths of the cluster in function mode::

    nx_cluster func SS setup:  87.7 ps  u_sched_r0_c3.u_ram -> u_ring_ctrl.u_cross_recv.ack_data[55]
    nx_cluster func FF hold:   12.6 ps  u_fetch_r0_c2.ram_write_data[51] -> u_sched_r0_c2.u_ram

Nothing failed, and no check was skipped. The chip-level hops were timed at
SS and FF only, as ``doc/integration.rst`` says.
