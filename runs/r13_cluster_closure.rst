R13 Cluster closure with the broadcast pins inside the outline
==============================================================

The cluster was rebuilt on the R12 tile with the broadcast ports moved to M7
pins in the row channel, scan chained by abutment, the stitch of R09 and the
narrowed exceptions of R11. Its layout was built at commit 6551f5d, and the
sign-off command gave SIGNOFF PASS with both goals of the locked limits
(die area and lane evaluations). The project's own checks were run after it
at commit 7530740 and again, for flat timing and the exception count, after
the fix in commit ed271c3 described below.

Layout runs
-----------

The first layout with the new pins stopped in the final report with ten
shorts and 276 router markers. 224 of them were V6 spacing faults on a VSS
strap at x = 110.9 um. At a 10.8 um pitch that M7 pair lay over the 0.6 um
gap between tile (0, 0) and the SRAM of column 1, where the V6 arrays of the
two block grids met 4 nm apart. No offset at that pitch clears all sixteen
tile and SRAM edges, so the M7 pairs now repeat seven times a column
(12.79 um) and start 2 um east of each SRAM. The six pins themselves broke
the M7 width table, the on-grid rule and the minimum area once their port
shapes were taken away, so each is now 0.032 um wide on a track, with a strap
of its own net under it.

The second run overflowed around an exclusive fence for the sequencer in the
row channel (19 cells), whose edges packed the cells beside it (1,954 router
markers, most at x = 176 to 200 um). The fence was removed. The third run
routed clean, but the tiles snapped up to their 0.048 um pin grid and left a
row channel of 12.03 um, so the upper row is now rounded down (11.98 um).

With the clock entering at the centre, the flat skew was 107.9 ps: the
tiles' flops arrived first and the ring controller's core side at the west
end of the south strip last (429 ps). A BUFx4 before each tile clock pin
brought it to 84.2 ps, but the tile synthesized anew for R12 has a clock tree
40 ps longer, and the same buffers then gave 128.2 ps. They were removed,
and the top's tree was built with its skew bounded at 40 ps instead of 60 ps.

.. list-table::
   :header-rows: 1

   * - Flat clock at SS (``make cluster-clock``)
     - pin buffers, R12 tile
     - no buffers, tree skew 40 ps
   * - top registers (ps)
     - 332.2 to 400.6
     - 408.6 to 467.2
   * - tile registers (ps)
     - 358.0 to 460.5
     - 382.7 to 444.2
   * - insertion delay, skew (ps)
     - 460.5, 128.2 (FAIL)
     - 467.2, 84.6

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08 (090927a)
     - R13 (6551f5d)
   * - setup at SS, func / shift (ps)
     - +92.1 / +135.5
     - +87.7 / +168.8
   * - hold at FF (ps)
     - +13.6
     - +12.6
   * - placed cells of the top, hold buffers
     - 29,965, 4,574
     - 30,455, 5,720
   * - power at the workload (mW, TT)
     - 88.7
     - 86.7
   * - drop of the top, VDD / VSS
     - 1.010% / 1.061%
     - 0.899% / 0.822%
   * - exceptions, excepted endpoints
     - 12, 5,524
     - 16, 5,524

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_lane_evals_per_cycle=256 synth_cells=11439 die_area_um2=80000 cell_area_um2=3626.1
      power_mw=86.692 setup_slack_ns=0.087749 hold_slack_ns=0.012551 exceptions=16 excepted_endpoints=5524
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path runs from SRAM (0, 3)'s read data to the ring
controller's response register, and the worst hold path from a fetch unit's
write data into its SRAM. The mutant check keeps its one survivor, the lost
reset of ``step_fetched``, now recorded as equivalent because the schedule bus
is free while ``sched_valid`` is low.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - func: setup +37.5 ps (SS), hold +12.6 ps (FF); shift: +168.9 ps, +12.6 ps
   * - ``make cluster-clock``
     - insertion 467.2 ps, skew 84.6 ps (SS, flat)
   * - ``make chip-links``
     - 64 passed; ``clk`` pins of abutted clusters within -52.1 to +38.9 ps
       (south to north) and -81.8 to +56.2 ps (west to east) at FF
   * - ``make scan-shift-tile``, ``make scan-shift-cluster``
     - 28 and 62 passed
   * - ``make xcheck-tile``, ``make xcheck-cluster``
     - 8 and 16 passed
   * - ``make xcheck-tile-netlist``, ``make xcheck-cluster-netlist``
     - 8 and 16 passed
   * - ``make netlist-drivers``
     - 8 passed
   * - ``make slvt-tile``, ``make slvt-cluster``
     - 0.6% of 12,055 and 12.0% of 30,455 instances
   * - ``make exceptions``
     - every exception of both levels covers only the endpoints that its reason names
   * - ``make floorplan-checks``
     - tile and cluster pass, three planted faults fail
   * - ``make checks-demo``, ``make handoff-demo``, ``make exceptions-demo``
     - every damaged input fails its check
   * - ``make handoff``
     - views, self-contained SDCs, abstracts checked against the GDS, reports

The first flat timing run stopped after its function-mode sessions. The
script still deleted its SPEF after reading it, as it did when it read a
renamed copy, and so deleted the cluster run's ``SS.spef`` and ``FF.spef``.
Commit ed271c3 keeps them. The two files were put back as copies of the
run's ``TT.spef``, which the sign-off command writes from the same
extraction (the tile run's three files are byte for byte the same), and flat
timing and the exception count were run again.

The reports that ``make handoff-reports`` wrote from these runs are in
``r13_closure/`` (timing summary, drop by level and rail with drop maps, cell
counts by kind).
