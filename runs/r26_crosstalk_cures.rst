R26 Crosstalk cures on the routed top (trials and the flow stage)
===================================================================

After R25, the top's misses in the router's crosstalk reading were taken on
again, first by one-off router sessions on R25's round 3 database, then by
a stage of the flow (commits 7920015 to 46a076d) run on R24's routed top.
All readings here are the router's coupling-aware timing
(``tools/crosstalk.tcl``); "router's extraction" means the router's own
extraction of the trial's database, "sign-off parasitics" the extraction of
a ``signoff run --only slack,electrical`` on the trial's final layout, which
``make crosstalk`` reads. Eight threads for every layout step unless noted.

Trials on R25's round 3 database
--------------------------------

Worst slack with coupling (without) in ps, func setup at SS, by the
router's extraction; round 3 read the SRAM read-back at -76.0 (+26.3):

.. list-table::
   :header-rows: 1

   * - Trial (four threads, e3 onwards eight or six)
     - Cells
     - SRAM read-back
     - Other classes
   * - e1: one BUFx12f after the clock gate of the read-back capture
       registers (``u_cross_recv.u_data_gate``)
     - 1 clock buffer
     - -56.9 (+46.2)
     - scan and enables hold at FF without coupling 10.3 to 7.5
   * - e2: double width and spacing on M2 to M7 for the 54 nets of the
       14 failing read-back paths, routed again
     - none
     - -22.6 (+69.0)
     - unchanged
   * - e3: stronger drivers on the failing setup paths, double width and
       spacing on their 87 nets, a delay cell in front of each of the 14
       hold endpoints that missed
     - 14 delay cells
     - -31.3 (+72.5)
     - every hold class passes; SRAM write data -6.3, where a delay cell
       took the setup of ``wd_in[85]``
   * - e3, one more round with margin 10, 25 and 40 ps
     - 7, 0, 0
     - -26.3, -26.6, -38.2
     - new endpoints miss each round: after the rerouting around widened
       nets ``rd_out[19]`` of ``u_sched_r1_c2``, not widened itself, read
       240 ps of wire on 68 fF, and its endpoint fell from +127.1 to -26.6
   * - f1: e3 with the rule on M5 to M7 only
     - 14 delay cells
     - -153.0 (-47.9)
     - worse without coupling too: the wide rule on the upper layers
       alone drove the nets down to the thin ones
   * - f2: f1's rule on the 241 nets of every read-back path within
       60 ps
     - 14 delay cells
     - -293.1 (-182.0)
     - scan and enables -3.0
   * - f3: f2's nets with the rule on M2 to M7, all at once
     - 14 delay cells
     - not read
     - detailed routing still reported markers after about 6 minutes and
       was stopped by hand

The scan hop between clusters (``make crosstalk-links``) read on e3's round
5 missed by -190.2 ps on chain 1: the last register of chains 0 and 1 sits
at the west of the top (x = 40 to 47 um), and its scan port driver, placed
beside it, drives about 350 um of wire to the port on the east edge.

What was kept: stronger drivers first, then the wide rule on M2 to M7 for
the nets that still miss, applied a few at a time, and delay cells for hold.
The clock buffer of e1 was not kept, since it changes the tree after
routing; applying the wide rule to many nets at once or to the upper layers
alone was not kept either.

The flow stage
--------------

``tools/cures.mk`` and ``flow/nx_cluster/drive_eco.tcl`` make the stage
between the closing route pass (now ``5_2_route_closed.odb``) and fill. A
round reads the top in func and shift setup at SS and hold at FF, and the
chip-level hops with coupling in both modes at SS. The output pins of setup
paths under the margin take a stronger size; from the fourth round their
nets also get double width and spacing on M2 to M7. Nets of hop paths under
the margin that run over 150 um get BUFx12f repeaters, one for each 150 um.
Hold endpoints under 3 ps get an HB2xp67 in front. Each candidate below
started from R24's ``5_2_route.odb`` (equal to a clean build's closing
route pass) in a copy of R24's build folder.

.. list-table::
   :header-rows: 1

   * - Candidate (commit of the stage)
     - Failing classes of 32 by round, router's extraction
     - Cells added
     - Sign-off slack (setup / hold, ps)
     - ``make crosstalk`` on sign-off parasitics
     - Chip-level hops
   * - c1: margin 10 ps, 6 rounds, no repeaters (7920015)
     - 13, 6, 4, 3, 1, 3, 0 (rounds 0 to 6)
     - 21 delay cells
     - +99.2 / +9.9
     - 59 of 60 pass; scan and enables -2.1 at ``u_tile_r1_c0/scan_in[7]``
     - scan hop -126.1 (round 6 reading)
   * - c2: margin 10 ps, 6 rounds, repeaters (46a076d's script)
     - 13, 6, 4, 3, 0, 0, 0
     - 21 delay cells, 8 repeaters
     - +102.8 / +9.9
     - 60 of 60 pass, worst +0.7 (scan and enables setup) and +1.7 (SRAM
       write data hold)
     - 64 of 64 pass
   * - c3: margin 20 ps, 8 rounds, repeaters (the settings of 46a076d)
     - 13, 6, 4, 3, 3, 2, 0, 0, 0
     - 21 delay cells, 8 repeaters
     - +102.1 / +9.9
     - 60 of 60 pass, worst +1.7 (SRAM write data hold) and +3.1 (SRAM
       read-back setup)
     - 64 of 64 pass

c3's rounds made 1,436 cell resizes (a cell may be resized in several
rounds) and 355 net widenings; its last reading left 4 setup pins inside
the 20 ps margin and none failing. The sign-off parasitics read the worst
setup class 17 ps below the router's extraction, which the margin covers.
Each candidate's sign-off run was ``--only slack,electrical``, 13 of 13
electrical items passing; the whole sign-off, buffer count, power and the
other own checks were left to the recorded run (R27), not run on the
candidates.
