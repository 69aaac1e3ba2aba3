R35 Release 1.4 recorded
========================

Release 1.4 takes the tile with its clock cells on rail segments of their
own, the top's grid with M8 and M9 filled between the bump groups, the tile's
power over its stepping cycles, and the SRAMs judged at their pins (R34). The
layouts of both levels were built in the working build at commit 1c9ba73 with
the slew step of the cure stage (b43b837), and

::

    make signoff SIGNOFF_FLAGS="-j 6 --record"

ran both sign-off runs with ``--record`` and every own check from 16:50 to
17:48 (58 min), with the default of eight threads. The own checks ran from
the working tree as it moved to 322b744 (documents and the floorplan check's
rule for the filled grid). A first recorded run on the top before the slew
step was stopped once the cluster's electrical check had failed (one pin of
``u_fetch_r1_c1.ram_write_data[54]`` at 385 ps against 320 ps, both modes at
SS); the slew step now sizes its driver.

Verdicts
--------

::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL signoff-all: crosstalk-links power-groups dynamic-drop dynamic-drop-demo

``power-groups`` fails on the power target, ``dynamic-drop`` on the budget
and ``crosstalk-links`` on one hop; ``signoff/pending`` lists all three.
``dynamic-drop-demo`` failed because its hot region still lay where release
1.3's tile stacked its clock leaf buffers; it takes the new tile's hottest
region since 813f88e and passes on this build (2 passed, 0 failed). Every
other own check passes, the demos included.

::

    FAIL nx_cluster power target: 84.5602 mW against at most 84.0000 mW
    Combined worst at any cell or SRAM pin: 63.671 mV against 49 mV, FAIL.
    func   slow    setup  u_north.link_s0_out > u_south.link_n0_in      244.8           -38.3        206.5             -76.6          -283.1         [7]        FAIL
    60 passed, 0 failed          (make crosstalk, both levels by class)
    insertion 477.6 ps (limit 595), skew 79.8 ps (limit 100): PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R33)
     - Release 1.4 (R35)
   * - drop in the peak cycle, worst tile cell (same instant), mV
     - 81.9 (58.8)
     - 63.7 (52.5)
   * - tile's own worst, mV
     - 36.9
     - 29.9
   * - top at the tile copies' pins, mV
     - 35.8 - 45.0
     - 27.1 - 33.8
   * - top's own cells, worst, mV
     - 49.4
     - 37.9
   * - SRAM pins (judged from 1.4 on), mV
     - 44.5 - 81.2
     - 31.8 - 46.0, all within 49
   * - static drop, tile VDD / VSS
     - 0.232% / 0.216%
     - 0.148% / 0.125%
   * - static drop, top VDD / VSS
     - 0.771% / 0.704%
     - 0.474% / 0.426%
   * - static drop at 1.25 x, both levels, VDD / VSS
     - 1.254% / 1.149%
     - 0.778% / 0.689%
   * - current density at 1.25 x, worst metal / via
     - 2.10 mA/um tile M2, 5.77 mA/um top M6, 0.126 mA a cut top V8
     - 1.15 mA/um tile M2, 4.13 mA/um top M6, 0.121 mA a cut top V8
   * - decap, tile / top
     - 6,540 cells, 19.08 pF / 116,868 cells, 579.24 pF
     - 6,511 cells, 19.13 pF / 116,817 cells, 579.76 pF
   * - power, tile
     - 5.942 mW (whole run)
     - 6.058 mW (stepping cycles)
   * - power, cluster (target 84.0 mW)
     - 83.99 mW
     - 84.56 mW
   * - repair and hold buffers, whole cluster (target 22,000)
     - 21,970
     - 20,785 (14,976 repair, 5,809 hold)
   * - placed cells, tile / top / cluster
     - 12,037 / 16,892 / 113,188
     - 11,958 / 16,379 / 112,043
   * - cell area, tile / top, um2
     - 2,016.1 / 2,377.4
     - 2,015.2 / 2,341.9
   * - setup at SS func / shift, tile
     - +25.2 / +532.9 ps
     - +40.8 / +532.8 ps
   * - setup at SS func / shift, cluster
     - +102.1 / +284.0 ps
     - +113.6 / +351.8 ps
   * - hold at FF, tile / cluster
     - +8.3 / +9.9 ps
     - +11.0 / +10.0 ps
   * - flat timing, setup func / shift, hold
     - +101.9 / +283.5 ps, +9.9 ps
     - +126.7 / +351.9 ps, +10.0 ps
   * - clock insertion and skew, flat at SS
     - 427.1 ps, 81.4 ps
     - 477.6 ps, 79.8 ps
   * - crosstalk reading by class
     - 60 of 60 pass
     - 60 of 60 pass, worst +1.5 ps (SRAM write data hold at FF)
   * - chip-level hops with coupling
     - 64 of 64 pass
     - 63 of 64 pass, -38.3 ps on bit 7 of the south link 0
   * - chip-level hops without coupling (make chip-links)
     - 64 of 64 pass
     - 64 of 64 pass
   * - SLVT share, tile / top
     - 2.9% / 6.1%
     - 2.8% / 3.5%
   * - M7 track use, fetch strips: mean, 99th percentile, regions over 80%
     - 31.5%, 86.6%, 14
     - 30.9%, 87.5%, 9
   * - M7 track use over the tiles: mean, 99th percentile
     - 19.7%, 59.1%
     - 17.9%, 54.9%

The M7 figures come from ``make layer-usage`` on each release's routed top
(``r35_release_1_4/m7_usage_r33.png`` and ``m7_usage_r35.png``); the M7
straps are the same in both, so the change is the routing's.

Split at the worst copy
-----------------------

``make drop-split`` (``r35_release_1_4/drop_split.txt``) puts the top's
33.8 mV at the worst tile copy (u_tile_r1_c2, 51.5 mA at its worst step) in
M8 (14.9 mV along 30 um), M9 (11.4 mV), the tile's M6 pins (4.7 mV) and M7
(1.3 mV), with each via level at 1 to 2%. Its split for every copy and SRAM
is in the file.

Studies on the release's layouts
--------------------------------

The same estimate with the model varied, each on R35's sign-off runs:

.. list-table::
   :header-rows: 1

   * - Variant
     - Top at the tile pins, mV
     - SRAM pins, mV
   * - as judged (tile capacitance at the top, SRAM read in 100 ps)
     - 27.1 - 33.8
     - 31.8 - 46.0
   * - no tile capacitance at the top
     - 35.2 - 44.9
     -
   * - tile capacitance doubled
     - 23.1 - 27.9
     -
   * - SRAM read in 300 ps
     -
     - 14.3 - 28.1

The mean currents alone give 5.3 to 6.8 mV at the tile pins, which no
capacitance lowers. Doubling the tile's capacitance takes 4 to 6 mV off the
top's share, not the 16 to 22 mV that the tile cells miss by.

Not met, and why
----------------

* Drop budget: 63.7 mV at a tile cell (dynamic_drop in ``signoff/pending``).
  The tile's own 29.9 mV lies at its west edge (a clock leaf buffer beside
  the decode registers), and the top adds up to 33.8 mV in M8 and M9
  between each tile's pins and the nearest bump of its net.
* Power target: 84.56 mW against 84.0 mW (power_groups).
* One chip-level hop (crosstalk_links): the boundary link output's path
  ends in two HB1xp67 delay cells, which the cure stage cannot size.

Not run here: a ``--release`` run (R36 is one, from a clean checkout of the
commit that holds this record).
