R23 Release 1.2, recorded sign-off
==================================

This run records the sign-off of the release 1.2 design: the RTL of commit
af78a1a (review rows P1 to P4), the flow of run R21 and the cluster's
timing repair on extracted routes aimed at 30 ps (commit b8f7ade).

Recorded run
------------

Commit 4d98341 was cloned into an empty folder with an empty build folder
and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --record"

and the default of eight threads. Both levels were built to GDS in 17 min.
The tile gave SIGNOFF PASS. The cluster's sign-off failed only its slack
check, and only because the pending row of its setup at SS had nothing
under it any more (setup +17.9 ps at SS). Flat timing passed too, so
commit c80fe76 removed both pending rows, and the cluster's sign-off was
run again on the same build with

::

    signoff run signoff/nx_cluster.toml -j 6 --record --out build/signoff/nx_cluster_full

which gave ``SIGNOFF PASS nx_cluster: 29 passed``; ``make handoff`` then
passed on that run. Both runs wrote the same figures into
``runs/signoff.csv``. The own checks of the first pass ran on the same
layouts: all passed but ``make crosstalk`` and ``make crosstalk-links``,
whose misses at the cluster top stand in ``signoff/pending``, and the
hand-off, which refused the failed verdict and passed after the second run.

::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before and after
----------------

Before is release 1.1 (R18, R19), after is this run. Timing is the
sign-off's, from extracted parasitics; power is at the workload at TT with
the workload's stimulus unchanged. TNS at SS was 0 in both modes at both
levels in both runs. Buffers count each level's own; the whole cluster is
the top and eight tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Cluster before
     - Cluster after
   * - power at the workload (mW)
     - 7.070
     - 5.942
     - 85.75
     - 73.19 (target 84.0)
   * - repair / hold buffers (level's own)
     - 1,378 / 175
     - 1,478 / 348
     - 4,142 / 3,252
     - 3,520 / 3,813
   * - repair and hold buffers, whole cluster
     -
     -
     - 19,818
     - 21,941 (target 22,000)
   * - placed cells (level's own)
     - 11,586
     - 12,037
     - 19,072
     - 16,863
   * - placed cells, whole cluster
     -
     -
     - 111,760
     - 113,159
   * - cell area (um2)
     - 1,985.1
     - 2,016.1
     - 2,612.1
     - 2,324.5
   * - setup at SS, func / shift (ps)
     - +36.1 / +571.0
     - +25.2 / +532.9
     - +85.0 / +121.3
     - +17.9 / +190.6
   * - hold at FF (ps)
     - +12.1
     - +8.3
     - +8.9
     - +9.9
   * - flat setup / hold, func (ps)
     -
     -
     - +73.6 / +8.9
     - +17.6 / +9.9
   * - flat setup / hold, shift (ps)
     -
     -
     - +121.2 / +8.9
     - +190.7 / +9.9
   * - clock insertion / skew, flat at SS (ps)
     -
     -
     - 425.7 / 88.2
     - 427.0 / 80.9
   * - static drop at 1.25 x the workload, VDD / VSS
     -
     -
     - 1.313% / 1.222%
     - 1.224% / 1.121%
   * - SLVT share
     - 0.8%
     - 2.9%
     - 1.7%
     - 6.1%

Power by group is in ``r23_record/power_groups.txt``, against
``r21_power/before.txt`` for release 1.1. The largest changes:

.. list-table::
   :header-rows: 1

   * - Group
     - Before (mW)
     - After (mW)
     - Cause
   * - tile: register-file write data, with its repair buffers
     - 1.396
     - 0.680
     - data held by bank while no write is made (P4)
   * - tile: register-file storage flops
     - 0.557
     - 0.287
     - their data inputs no longer switch
   * - tile: write1 staging flops
     - 0.105
     - 0.059
     - immediate gates in the decode stage (P3)
   * - top: fetch ``sched_instr`` register
     - 1.311
     - 0.007
     - loaded only when a step is fetched (P1)
   * - top: fetch ``ram_write_data`` staging
     - 1.215
     - 0.025
     - loaded only when the ring writes (P1)
   * - top: clock tree buffers
     - 1.831
     - 1.057
     - the gated fetch registers' leaves
   * - top: fetch address and control flops
     - 0.129
     - 0.057
     - address gate (P1)
   * - top: ring controller flops
     - 0.266
     - 0.110
     - response data gate (P2)

Buffers by class are in ``r23_record/classes.txt``, against
``r19_release/classes.txt``. The tile's hold buffers rose from 175 to 348,
221 of them on the schedule inputs, and the top's from 3,252 to 3,813, the
SRAM write data and address class from 1,220 to 1,937. The top's repair
buffers fell from 4,142 to 3,520: the ring class from 2,149 to 764, while
the SRAM write data and address class rose from 523 to 1,275.

Crosstalk reading by class
--------------------------

``make crosstalk`` read both layouts with the router's coupling-aware
timing (its sign-off aim at coupling 2, its fitted terms off), with and
without coupling, on the sign-off's extracted parasitics. The before column
is the same target, of commit c80fe76, run on copies of the release 1.1
layouts and their sign-off parasitics. It is the router's estimate, not a
sign-off check. Worst slack with coupling (without) in ps, func mode:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Class
     - Release 1.1
     - R23
   * - tile, setup SS
     - link inputs
     - +15.8 (+36.8)
     - +12.1 (+25.2)
   * - tile, setup SS
     - link outputs
     - -0.6 (+29.4)
     - +14.1 (+24.0)
   * - tile, setup SS
     - schedule inputs
     - +46.9 (+71.3)
     - +39.0 (+77.4)
   * - tile, setup SS
     - register-file write data
     - -40.7 (+155.2)
     - +139.3 (+260.9)
   * - tile, setup SS
     - scan and enables
     - +4.2 (+98.4)
     - +29.1 (+90.2)
   * - tile, setup SS
     - internal
     - -94.9 (+73.5)
     - +49.5 (+134.6)
   * - tile, hold FF
     - scan and enables (worst class)
     - -7.2 (+12.1)
     - +11.5 (+12.8)
   * - top, setup SS
     - boundary links
     - -14.1 (+95.0)
     - -76.0 (+191.4)
   * - top, setup SS
     - tile-to-tile links
     - +371.1 (+485.3)
     - +409.8 (+509.7)
   * - top, setup SS
     - schedule bus
     - -128.6 (+162.6)
     - -100.2 (+208.3)
   * - top, setup SS
     - SRAM write data and address
     - -302.0 (+84.0)
     - -361.5 (+112.6)
   * - top, setup SS
     - SRAM read-back
     - -104.1 (+150.3)
     - -214.4 (+17.6)
   * - top, setup SS
     - ring
     - -329.8 (+95.4)
     - -235.3 (+17.6)
   * - top, setup SS
     - scan and enables
     - -178.6 (+121.3)
     - -176.3 (+83.7)
   * - top, setup SS
     - other (a tile's reset input)
     - +211.8 (+401.8)
     - -11.2 (+254.0)
   * - top, hold FF
     - SRAM write data and address
     - -0.7 (+15.5)
     - -14.8 (+11.8)
   * - top, hold FF
     - scan and enables
     - +3.5 (+8.9)
     - -0.7 (+9.9)

Shift mode adds two misses at the top (SRAM write data -94.8 ps, ring
-32.7 ps at SS) and passes every tile class; the whole tables, shift mode
included, are ``r23_record/crosstalk.txt`` and
``r23_record/crosstalk_before.txt``. The clock pins did not move with
coupling at either level. The tile passes every class in both modes after
its coupling-aware repair on global routes. The top keeps its misses in
``signoff/pending``.

``make crosstalk-links`` read the 64 chip-level hops the same way
(``r23_record/crosstalk_links.txt``): 63 pass, and the scan hop west to
east fails in func setup at SS (-222.5 ps with coupling, +112.8 ps
without), a hop that function mode times at the core period although
``scan_en`` is 0 there. The three link hops that failed on the release 1.1
layouts now pass (worst +108.0 ps with coupling, north-south link 0).

One more cure was tried at the top on this design (the cluster rebuilt from
commit b8f7ade in a trial build, four threads): the router's repair on
extracted routes with the coupling aim on, setup only, by cell sizing and
pin swaps alone, no buffers and no hold repair. It changed no cell: the
router's own extraction of its result was byte for byte that of its input,
and it reported that the rounds ended short of the target since the clocks
that miss were out of reach.

A second trial on the same trial build gave double spacing on M2 to M7
(a non-default rule) to the nets of every path that failed func setup at SS
with coupling: 1,012 nets, from the drivers of those paths that existed
before global routing (98 driver pins were made later and were left out).
The cluster was routed again from global routing with four threads, and
detailed routing closed. Read the same way on the router's extraction
(func setup at SS, with coupling), the classes moved from the trial build's
own reading as follows; spacing alone does not close them.

.. list-table::
   :header-rows: 1

   * - Class
     - Without the rule (ps)
     - With double spacing (ps)
   * - SRAM write data and address
     - -375.2
     - -284.7
   * - ring
     - -280.4
     - -253.9
   * - SRAM read-back
     - -238.2
     - -228.3
   * - scan and enables
     - -184.2
     - -204.5
   * - schedule bus
     - -114.9
     - -86.0
   * - boundary links
     - -91.1
     - -98.5

Targets of release 1.2
----------------------

* Power at the workload at most 84.0 mW: 73.19 mW, met.
* Repair and hold buffers of the whole cluster at most 22,000: 21,941, met.
* Tile outline unchanged: 3,625.2 um2; the start utilization is 54.2% of the
  frozen core, met by the floorplan check.
* SIGNOFF PASS at both levels: met in this run; the release run under
  ``--release`` is R24.
* Clock, IR and SLVT targets: met (skew 80.9 ps against 100, drop 1.224%
  VDD and 1.121% VSS at 1.25 times the workload's power against 3%, SLVT
  2.9% and 6.1% against 25%).
* Every own check passing: not met. ``make crosstalk`` fails at the cluster
  top and ``make crosstalk-links`` on the scan hop; both stand in
  ``signoff/pending``.
