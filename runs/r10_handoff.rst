R10 Hand-off and chip-level hops
================================

Run R10 made the hand-off of the R07 tile and the R08 cluster and timed the
hops between abutted clusters, with the scripts of commit 21a89cc. Its inputs were the R08
cluster database and GDS (``3e577faf``), the tile views that R08 read
(tile GDS ``e66015f4``) and the sign-off runs of R07 and R08. The targets
were run in this order, each once and to the end.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make handoff``
     - 29 files listed and checked, both abstracts matching their GDS
   * - ``make handoff-reports``
     - timing and drop excerpts in ``runs/r10_handoff``
   * - ``make chip-links``
     - 56 hop groups timed, all with positive slack
   * - ``make handoff-demo``
     - 7 demonstrations passed

Constraints
-----------

The hand-off constraints used to source ``/opt/signoff/sdc.tcl`` and a common
file, so reading them needed the sign-off installation. They are
now written by ``write_sdc`` from a session that has read the project's SDC on
the routed netlist, and a second session times the written file alone::

    sdc nx_cluster_func.sdc: setup 91.4 ps, hold 23.9 ps with either file
    sdc nx_cluster_shift.sdc: setup 124.7 ps, hold 23.9 ps with either file
    sdc nx_tile_func.sdc: setup -0.2 ps, hold 35.3 ps with either file
    sdc nx_tile_shift.sdc: setup 542.4 ps, hold 35.3 ps with either file

These sessions use the views' own extraction, not sign-off's, so their
figures only compare the two files. The tile's -0.2 ps stands against +1.1 ps
at sign-off. The first written files named the slow libraries in their
derates (``nx_tile_slow/nx_tile``), which would have dropped those derates at
another corner. The library names are now replaced by ``*``, and the check
rejects a library name of one corner.

Abstracts
---------

A hand-off written before the R08 layout has a cluster LEF that differs from
the R08 GDS in 902 pins, the pins having moved since. The new check names
each of them, and it passed on the R10 views::

    PASS nx_tile pins: 482 signal pins and 42 supply shapes match the GDS in layer and position
    PASS nx_tile pin order: 482 rows, every signal pin listed at its LEF shape
    PASS nx_tile blockages: M1, M2, M3, M4, M5, M6 blocked; M7, M8, M9 free for the top; 0 pins inside the outline
    PASS nx_cluster pins: 898 signal pins and 1767 supply shapes match the GDS in layer and position
    PASS nx_cluster blockages: M1, M2, M3, M4, M5, M6, M7, M8, M9 blocked; 0 pins inside the outline

The R08 cluster has no pin inside its outline yet, so the openings on M8 and
M9 were exercised only by the demonstrations, which move ``seq_run`` and
``scan_en`` onto M7 inside the outline of copies of the LEF and GDS.

Chip-level hops
---------------

The first hop sessions read each cluster's parasitics into its copy. Each
copy's port net ends at its own pin, so the timer found no resistor from a
driver in one cluster to its load in the other and timed the crossing nets
with no wire delay. The demonstration that scales one port net's resistance
by 4000 showed it, since it still passed. The wrapper now has a parasitics
file of its own, in which each crossing net joins both sides at the pins and
replaces the parts read before. The demonstration then failed by 2 ns, as it
should.

.. list-table:: Tightest hops before and after the join (ps, function mode)
   :header-rows: 1

   * - Hops
     - Setup at SS, before
     - after
     - Hold at FF, before
     - after
   * - north to south, ``link_s*``
     - 315.9
     - 313.8
     - 66.3
     - 67.1
   * - east to west, ``link_w*``
     - 403.0
     - 402.2
     - 78.2
     - 78.8

From the summary of the run::

    func   fast   hold  u_north.link_s2_out > u_south.link_n2_in   clk        33  [18]     78.1     67.1  PASS
    func   slow   setup u_north.link_s0_out > u_south.link_n0_in   clk        33   [6]    332.7    313.8  PASS
      func   slow   clk      earliest   337.6  latest   410.1
      func   fast   clk      earliest   184.8  latest   227.5
      func   fast   hold  u_south/u_north  clk         -81.5 <= s <= +67.1
      func   fast   hold  u_west/u_east    clk         -91.2 <= s <= +78.8
      func   fast   hold  u_west/u_east    ring_clk    -79.2 <= s <= open
    56 passed, 0 failed

The hold bound at FF decides, so the chip's tree must keep ``clk`` at
abutted clusters within 67 ps of each other there.

Drop
----

.. list-table:: Static drop from the R07 and R08 runs (``runs/r10_handoff/ir.txt``)
   :header-rows: 1

   * - Rail
     - Tile share
     - Top share
     - Sum
     - At 1.25 times the power
   * - VDD
     - 0.217%
     - 1.010%
     - 1.226%
     - 1.533%
   * - VSS
     - 0.157%
     - 1.061%
     - 1.218%
     - 1.522%

Both rails stay under 3%. The maps ``drop_nx_tile_*.png`` and
``drop_nx_cluster_*.png`` in ``runs/r10_handoff`` show the worst tile drop
near its lower edge, and the worst top drop at the supply pins of the tiles of
column 2 (``u_tile_r1_c2`` on VDD, ``u_tile_r0_c2`` on VSS), with the row
channel between the tile rows next. The excerpts and maps there are written by
``scripts/handoff_reports.py``, and ``make handoff-reports`` writes them again.

Demonstrations
--------------

::

    PASS demo chip_links_long_wire: exit 1, 13 passed, 1 failed
    PASS demo sdc_sourced: exit 1, 0 passed, 1 failed
    PASS demo abstract_shifted_pin: exit 1, 1 passed, 1 failed
    PASS demo abstract_no_window: exit 1, 1 passed, 1 failed
    PASS demo abstract_under_strap: exit 1, 1 passed, 1 failed
    PASS demo manifest_empty: exit 1, 1 passed, 1 failed
    PASS demo abstract_window: seq_run open on M8 and M9

Not checked
-----------

The hops were timed at SS and FF only, without crosstalk and without any
channel between clusters, and the chip's clock tree is outside the project.
The supply shapes of each abstract are matched to the GDS by position, not by
net. The cluster SPEF names 16 scan nets (``scan_out[k]_tile``) without the
escapes of the netlist, so a reader leaves them without parasitics. No
sign-off run was made, and the tile and cluster layouts that follow the
outline and pin changes have not been through these targets.
