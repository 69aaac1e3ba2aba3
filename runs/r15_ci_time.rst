R15 CI wall time from an empty build folder
===========================================

``.ci/run`` was run on a fresh clone of commit 3868ef4, with an empty build
folder and an empty ``HOME``, under ``/usr/bin/time``. It printed ``CI PASS``
after 12 min 3 s of wall time, against the aim of 20 minutes. The release run
R14 ran on the same machine at the same time, so this time is an upper bound.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - function checks of the tile (design, bench, coverage, mutants)
     - 1.4 min
   * - function checks of the cluster (the mutants take most of it)
     - 5.1 min
   * - tile flow to the routed views, placed equivalence proof, cluster flow
       through placement, early checks of both placed levels, floorplan checks
       with three planted faults, scan shift and four-state run of the tile
     - 5.5 min

The cluster's early check reads the tile's views of all three corners, so the
tile is routed in CI, which the cluster's placement needs as well. The tile
takes about 1.5 minutes from synthesis to its views, so this path is kept.

Three runs before this one failed, each in the build rules and not in the
design. At b5675f0 the tile's new synthesis database rule ran before the size
file that the flow configuration reads existed (``No rule to make target
.../floorplan.mk``), fixed by 1479c4b. At 1479c4b the cluster's early check
had lost its dependency on the tile's typical view when it moved to the
placed DEF (``there is no file build/nx_tile/views/nx_tile_typical.lib``),
fixed by ff5da6e. At ff5da6e the tile's scan checks took the placed netlist
when make read the rules and the routed one when they ran
(``6_final_cells.v: cannot read this file``), fixed by 3868ef4. The second run
reached the early checks after 12 minutes, and the third failed at its last
check after 13 min 8 s.
