R29 Release 1.2 at the peak workload
====================================

This run reads the layouts of release 1.2 (run R28, commit 7515294) at the
peak workload, where every tile steps in every cycle, instead of over the
whole cluster workload. The cluster testbench's workload run lasts 236.3 us,
nearly all of it loading schedules through the ring, and the sequencer runs from
``run_start_ns`` 230,886.0 to ``run_end_ns`` 231,605.5 (763 core cycles).
Nothing in the layouts changes; the figures are analyses of R28's build.

What was run
------------

- The cluster's power and static drop over the run window, with the window
  of commit c687cda in ``signoff/nx_cluster.toml``:
  ``signoff run signoff/nx_cluster.toml --only power,ir -j 4``. Both checks
  passed.
- The tile's power over its stepping cycles alone (1,000 to 19,100 ns of its
  workload run), from a copy of its configuration with that window, for the
  judgement of the target below. The tile's release figure stays its whole
  run.
- ``make power-groups`` on both windows, and the supply integrity targets of
  commit c1b4241 (``switch-times``, ``activity``, ``decap-table``,
  ``supply-mesh``, ``dynamic-drop``, ``current-density``) with the run window's
  sign-off run as the cluster's.

Power
-----

At the run window the top's own cells draw 8.95 mW, against 1.65 mW over the
whole run, and the SRAMs' output nets another 3.50 mW
(``r29_peak/power_groups_window.txt``; the whole run is in
``r27_record/power_groups.txt``).

.. list-table::
   :header-rows: 1

   * - Group (cluster top)
     - Whole run, mW
     - Run window, mW
   * - tiles (8 x 5.942)
     - 47.53
     - 47.53
   * - SRAMs (8 x 3.0 and their output nets)
     - 24.01
     - 27.50
   * - clock tree buffers
     - 1.06
     - 2.06
   * - fetch ``sched_instr`` registers
     - 0.01
     - 2.06
   * - link retiming registers
     - 0.01
     - 1.76
   * - boundary links
     - 0.01
     - 1.43
   * - ring, including the read-back multiplexer
     - 0.05
     - 0.31
   * - schedule bus
     - 0.00
     - 0.25
   * - all other groups
     - 0.51
     - 1.07
   * - cluster
     - 73.19
     - 83.99

The cluster meets its target of 84.0 mW at the run window with 0.01 mW to
spare. The tile counts at its own workload run, of whose 20,399 core cycles
20,036 (98.2%) step. Over its stepping cycles alone the tile draws
6.033 mW, 1.5% more, and the cluster would then read 84.72 mW, so the target
has no margin at the peak workload. The largest cause that the window shows
is the SRAM read data, which also drives the ring controller's read-back
multiplexer at the west end of the south strip in every step (0.19 to
0.22 mW an SRAM in column 0, 0.69 to 0.70 mW in column 3). Its fix was tried
in R30 and not taken.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Share
     - Whole run
     - Run window
   * - top, VDD / VSS
     - 0.747% / 0.681%
     - 0.771% / 0.704% (limit 2.0%)
   * - tile, VDD / VSS
     - 0.232% / 0.216%
     - unchanged (limit 0.4%)
   * - both at 1.25 times, VDD / VSS
     - 1.224% / 1.121%
     - 1.254% / 1.149% (limit 3%)

Decoupling
----------

The fill holds 6,540 decap cells in a tile (19.08 pF) and 116,868 at the top
(579.24 pF), 731.9 pF in the whole cluster, from the ngspice values of
``make decap-table`` (``r29_peak/decap.txt``; the deck of DECAPx10_ASAP7_75t_R
is ``r29_peak/decap_deck_DECAPx10_R.sp``, written by
``scripts/decap_char.py``). The other cells with inputs held add 27.8 pF a
tile and 29.7 pF at the top. The maps give decap capacitance and power
density by 5 um region (``r29_peak/nx_tile_decap.png``,
``nx_tile_power.png``, ``nx_cluster_decap.png``, ``nx_cluster_power.png``).
The tile's densest region, 9,781 mW/mm2 at (10, 25) um, holds seven BUFx12f
clock leaf buffers and 5.0 fF/um2 of decap.

Dynamic drop
------------

The supply meshes reproduce the sign-off's worst static drop within 0.3%
(tile) and 1.2% (cluster), with 99% of the pins within 2% of the worst
(``r29_peak/mesh_check_*.txt``). The estimate fails the budget of 49 mV
(``r29_peak/dynamic_drop.txt``)::

    level         static mV  worst mV  time ps  where
    nx_tile           3.061    36.910      576  clkbuf_leaf_15_clk at (14.53, 27.27) um
    nx_cluster        8.271    49.446      596  clkbuf_leaf_4_clk at (317.74, 77.49) um
    Combined worst: 81.931 mV against 49 mV, FAIL.

The top drops 35.8 to 45.0 mV at the tile copies' pins near 350 ps, when the
eight tiles draw their peak of about 65 mA each together (9.7 mA on
average). Added at the same instant rather than worst to worst, a tile cell
reaches 58.8 mV. The worst places are clock leaf buffers and clock gates: in
the tile a group of seven BUFx12f leaves on the 0.018 um M1 and M2 rails,
the switch links' ICGx8DC gates at the tile edges, and at the top the leaf
buffers and fetch registers of column 3. Taking all the tile's decap away
raises the tile's worst by 0.03 mV, so the drop is resistive (rails and via
stacks below the M5 straps) and more decap does not cure it. The attempts
are in R31.

Current density
---------------

At 1.25 times the run window's currents the worst wire densities are
2.10 mA/um on the tile's M2 rails and 5.77 mA/um on the top's M6 (at the
node where a tile pin meets the top's grid), and the worst via currents
0.027 mA a cut in the tile (V3, V4) and 0.126 mA a cut at the top (V8)
(``r29_peak/current_density_*.txt``). The kit's technology LEF and design
rule manual give no current-density limit, so these are not judged.

Not run
-------

The activity factors count register bits only, and the estimate takes
ideal bumps; ``r29_peak/dynamic_drop.txt`` lists what it leaves out.
