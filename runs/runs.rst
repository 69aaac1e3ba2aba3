Runs
====

Each row is a run that decided something. Slack is at the slow corner for
setup and the fast corner for hold, in function mode unless noted. Placed
figures have ideal clocks and estimated wires; routed figures are the
sign-off command's, from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - dfa4f51
     - tile, top
     - synthesis at every depth
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,621.8 (tile at 48 entries)
   * - R02
     - dfa4f51
     - tile
     - placement
     - +54.2
     - 0
     - +16.9
     - n/a
     - n/a
     - 1,805 after the scan swap
   * - R03
     - fc12512
     - cluster
     - placement
     - +46.1
     - 0
     - -6.4
     - 0
     - n/a
     - 12,686 with SRAMs
   * - R04
     - 5bc5265
     - tile
     - GDS, sign-off timing, layout, DRC and LVS
     - +1.1
     - 0
     - +12.7
     - 0 after detailed routing
     - 0 router markers, DRC and LVS pass
     - 2,060.8
   * - R05
     - 39f0d0d
     - tile
     - sign-off, SIGNOFF PASS
     - +1.1
     - 0
     - +12.7
     - 0
     - 0
     - 2,060.8
   * - R06
     - f523287
     - cluster
     - GDS, power and drop
     - +87.0
     - 0
     - +12.7
     - 0 after detailed routing
     - 0 router markers
     - 3,636
   * - R07
     - f5aa8bb
     - tile
     - sign-off at the peak workload, SIGNOFF PASS
     - +1.1
     - 0
     - +12.7
     - 0
     - 0
     - 2,060.8
   * - R08
     - 090927a
     - cluster
     - sign-off, SIGNOFF PASS
     - +92.1
     - 0
     - +13.6
     - 0
     - 0
     - 3,636.3
   * - R09
     - 2698690
     - tile
     - GDS, flow figures, scan checks of both levels
     - +20.3
     - 0
     - +14.9
     - 0 after detailed routing
     - 0 router markers
     - 2,045.7
   * - R10
     - 21a89cc
     - both
     - hand-off of R07 and R08, chip-level hops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R11
     - bf6c8fb
     - both
     - exception count on R07 and R08
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R12
     - 68c9378
     - tile
     - sign-off at the corrected outline, SIGNOFF PASS
     - +45.7
     - 0
     - +15.9
     - 0
     - 0
     - 2,026.8
   * - R13
     - 6551f5d
     - cluster
     - sign-off with the pins inside the outline, SIGNOFF PASS, own checks
     - +87.7
     - 0
     - +12.6
     - 0
     - 0
     - 3,626.1
   * - R14
     - 3868ef4
     - both
     - release 1.0 from a clean checkout, SIGNOFF PASS with the release bars
     - +45.7 tile, +87.7 cluster
     - 0
     - +15.9 tile, +12.6 cluster
     - 0
     - 0
     - 2,026.8 tile, 3,626.1 top
   * - R15
     - 3868ef4
     - both
     - CI from an empty build folder, 12 min 3 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R16
     - 3a6748e
     - both
     - buffer and power trials to global routing and GDS; timing and layout
       groups of the sign-off on the candidate build, SIGNOFF PARTIAL with
       every run check passing
     - +35.8 tile, +42.0 cluster
     - 0
     - +13.9 tile, +10.0 cluster
     - 0
     - 0
     - 1,995.1 tile, 2,570.6 top
   * - R17
     - 8d932bd
     - both
     - recorded sign-off, SIGNOFF PASS at both levels; own clock check fails
       (skew 118.5 ps with the SRAMs); power 85.6 mW
     - +36.1 tile, +105.9 cluster
     - 0
     - +12.1 tile, +8.8 cluster
     - 0
     - 0
     - 1,985.1 tile, 2,520.4 top
   * - R18
     - dd789bd
     - both
     - SRAM clock trials to GDS; recorded sign-off, SIGNOFF PASS at both
       levels and every own check passing (skew 88.2 ps); power 85.75 mW
     - +36.1 tile, +85.0 cluster
     - 0
     - +12.1 tile, +8.9 cluster
     - 0
     - 0
     - 1,985.1 tile, 2,612.1 top
   * - R19
     - aef3fa4
     - both
     - release 1.1: make signoff from a clean checkout, both sign-off runs
       with the release bars, SIGNOFF PASS, every own check passing
     - +36.1 tile, +85.0 cluster
     - 0
     - +12.1 tile, +8.9 cluster
     - 0
     - 0
     - 1,985.1 tile, 2,612.1 top
   * - R20
     - f04a73b
     - both
     - CI (``.ci/run``, empty home and build folder, alone on the machine),
       CI PASS in 12 min 13 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R21
     - 0156071 to 1aa1aa9
     - tile, top
     - routed trials: power groups, RTL gates and write-data isolation, crosstalk readings and cures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R22
     - 411051d
     - tile
     - sign-off, SIGNOFF PASS (candidate)
     - +25.2
     - 0
     - +8.3
     - n/a
     - 0
     - 2,016.1
   * - R22
     - 411051d
     - top
     - sign-off, setup missed on one endpoint (candidate)
     - -14.3
     - -14.3
     - +9.9
     - n/a
     - 0
     - 2,324.5
   * - R23
     - c80fe76
     - tile
     - sign-off, SIGNOFF PASS, recorded
     - +25.2
     - 0
     - +8.3
     - n/a
     - 0
     - 2,016.1
   * - R23
     - c80fe76
     - top
     - sign-off, SIGNOFF PASS, recorded
     - +17.9
     - 0
     - +9.9
     - n/a
     - 0
     - 2,324.5
   * - R24
     - 56f5bf2
     - tile
     - release 1.2, SIGNOFF PASS under --release
     - +25.2
     - 0
     - +8.3
     - n/a
     - 0
     - 2,016.1
   * - R24
     - 56f5bf2
     - top
     - release 1.2, SIGNOFF PASS under --release
     - +17.9
     - 0
     - +9.9
     - n/a
     - 0
     - 2,324.5
   * - R25
     - 95e04df
     - top
     - trial: three rounds of stronger drivers on R24's routed top, crosstalk reading 19 of 24 classes pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R26
     - 46a076d
     - top
     - trial: crosstalk cure stage on R24's routed top, candidate c3 passes ``make crosstalk`` 60 of 60 and the hops 64 of 64 (``--only slack,electrical``)
     - +102.1
     - 0
     - +9.9
     - n/a
     - 0
     - n/a
   * - R27
     - 1e023cd
     - tile
     - sign-off, SIGNOFF PASS, recorded (equal to R23)
     - +25.2
     - 0
     - +8.3
     - n/a
     - 0
     - 2,016.1
   * - R27
     - 1e023cd
     - top
     - sign-off with the crosstalk cure stage, SIGNOFF PASS, recorded; every own check passes, the crosstalk readings included
     - +102.1
     - 0
     - +9.9
     - n/a
     - 0
     - 2,377.4
   * - R28
     - 7515294
     - tile
     - release 1.2, SIGNOFF PASS under --release
     - +25.2
     - 0
     - +8.3
     - n/a
     - 0
     - 2,016.1
   * - R28
     - 7515294
     - top
     - release 1.2 with the crosstalk cures, SIGNOFF PASS under --release, every own check passing
     - +102.1
     - 0
     - +9.9
     - n/a
     - 0
     - 2,377.4
   * - R29
     - 7515294 (scripts of c1b4241)
     - tile, top
     - release 1.2 at the workload's run window: cluster 83.99 mW, top drop 0.771%, dynamic drop estimate 81.9 mV against 49 mV (fails)
     - +102.1
     - 0
     - +9.9
     - n/a
     - 0
     - 2,377.4
   * - R30
     - 1c5871e, 022648b
     - top
     - read-back gating trials, routed: 83.33 and 81.48 mW, 3 and 6 crosstalk classes failing after the cure stage; not taken
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R31
     - c1b4241 and 26b02f1 with trial patches
     - tile, top
     - three attempts on the dynamic drop: tile clock cells spread, tile M5 straps doubled, smaller leaf buffers, top tree and straps; best about 65 mV against 49 mV; not taken
     - +32.0 (tile, T4c)
     - 0
     - +12.3 (tile, T4c)
     - n/a
     - n/a
     - n/a
   * - R32
     - 27e9dc9
     - tile, top
     - release 1.3 sign-off, SIGNOFF PASS at both levels, recorded; the hand-off manifest refused the new current density reports
     - +102.1
     - 0
     - +9.9
     - n/a
     - 0
     - 2,377.4
   * - R33
     - 216730b
     - tile, top
     - release 1.3 sign-off, SIGNOFF PASS at both levels, recorded; every own check passes but the dynamic drop estimate, which signoff/pending lists
     - +102.1
     - 0
     - +9.9
     - n/a
     - 0
     - 2,377.4
   * - R34
     - d19f52a
     - top, tile
     - grids G1 to G4 and the release's rebuilt in release 1.3's routed top (power, static drop, estimate), the new tile's sign-off subset, and five tops routed through the crosstalk cures
     - +40.8 (tile)
     - 0
     - +11.0 (tile)
     - n/a
     - n/a
     - 2,015.2 (tile)
   * - R35
     - b43b837
     - tile, top
     - release 1.4 sign-off, SIGNOFF PASS at both levels, recorded; own checks pass but the power target, the drop budget and one chip-level hop, which signoff/pending lists
     - +113.6
     - 0
     - +10.0
     - n/a
     - 0
     - 2,341.9
   * - R36
     - 384641a
     - tile, top
     - release 1.4 from a clean checkout under --release, SIGNOFF PASS at both levels, layouts equal to R35's; own checks as in R35
     - +113.6
     - 0
     - +10.0
     - n/a
     - 0
     - 2,341.9
   * - R37
     - 16eeec8
     - tile, top
     - release 1.5 sign-off, SIGNOFF PASS at both levels, recorded; own checks pass but the drop budget (49.2 mV against 49 mV), which signoff/pending lists, and three demos whose damage the new layouts met, mended in 3ff5191 and 833eed1
     - +142.7
     - 0
     - +10.4
     - n/a
     - 0
     - 2,709.6
   * - R38
     - d25f36a
     - tile, top
     - release 1.5 from a clean checkout under --release, SIGNOFF PASS at both levels, layouts equal to R37's; own checks pass but the drop budget, which signoff/pending lists
     - +142.7
     - 0
     - +10.4
     - n/a
     - 0
     - 2,709.6
   * - R39
     - 75b44a1
     - tile, top
     - release 1.6 sign-off, SIGNOFF PASS at both levels, recorded, every own check passes (after a first run at 278b754 whose tile lost the scan enable tree's parasitics)
     - +118.9
     - 0
     - +9.9
     - n/a
     - 0
     - 2,492.9
   * - R40
     - 76b17e1
     - tile, top
     - release 1.6 from a clean checkout under --release, SIGNOFF PASS at both levels, every own check passes, layouts equal to R39's
     - +118.9
     - 0
     - +9.9
     - n/a
     - 0
     - 2,492.9
   * - R41
     - 2985276 .. 23e59e8
     - tile, top
     - release 1.7 trials: sign-off FAIL on port skew (run request register 65.8 ps early), cures not closing when the tree step changed (-36.2 ps, -33.5 ps with coupling), then a clock ECO with SIGNOFF PASS at both levels but skew 136.3 ps and, after the ECO sized the SRAM clock feeds, a crosstalk reading of -0.5 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - R42
     - 148c8fd
     - tile, top
     - release 1.7 sign-off, SIGNOFF PASS at both levels, recorded, every own check passes
     - +138.8
     - 0
     - +7.6
     - n/a
     - 0
     - 2,578.3
   * - R43
     - 98e4025
     - tile, top
     - make signoff from a clean checkout on a machine without SciPy and Matplotlib: SIGNOFF PASS at both levels, signoff-all FAIL on dynamic-drop, dynamic-drop-demo, drop-split, handoff and array-route
     - +138.8
     - 0
     - +7.6
     - n/a
     - 0
     - 2,578.3
   * - R44
     - 16e3a56
     - tile, top
     - make signoff from a clean checkout, the scripts' Python environment made from its pinned list: SIGNOFF PASS at both levels, every own check passes, layouts equal to R43's
     - +138.8
     - 0
     - +7.6
     - n/a
     - 0
     - 2,578.3
