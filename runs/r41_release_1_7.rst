R41 and R42 Release 1.7
=======================

Release 1.7 changes one line of the ring frame, so that the addressed node
writes the header's ``busy`` bit from its own state (commit 69a2153), and
states ``scan_en`` as static in each mode, with input delays of 0 at the
mean clock arrival where the flow leaves it free (2985276). Both levels
were therefore laid out afresh, in a new, empty build folder, with the
default of eight threads.

R41: trials
-----------

A first ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` at 2985276 gave
SIGNOFF PASS at the tile and SIGNOFF FAIL at the cluster, on port skew
alone::

    FAIL  clocks       14 of 16 items passed, 370 s
        fail port_skew/func/SS/clk: 0.065821 ns (at most 0.04715), u_sequencer.run_request$_SDFF_PP0_/CLK at 0.321, mean 0.3868; 1 of 809 port registers over
        fail port_skew/func/TT/clk: 0.051536 ns (at most 0.04715), u_sequencer.run_request$_SDFF_PP0_/CLK at 0.2254, mean 0.2769; 1 of 809 port registers over

The run request register samples ``seq_run`` and is a port register, but it
is also one of the sequencer's registers that the tree step clocks two
levels above their leaves. Three ways were tried on the same netlists:

* The register left on its leaf at the tree step. The whole top was placed
  and routed afresh, and the crosstalk cures did not close: one class stayed
  short from round 7 to round 12, the far fetch units' step address
  (``u_sequencer.step[0]`` to ``u_fetch_r1_c2.ram_address[7]``, -36.2 ps
  with coupling, +143.5 ps without). Of the 178 ps that coupling takes, 50 ps
  sit on the launch register's output and 58 ps on the last 108 um net, which
  runs mostly on M7.
* The same, with the cures giving a widened net behind a broadcast driver
  triple spacing on M4 to M7 instead of double: -33.5 ps after seven rounds.
  Neither change was kept.
* The first layout kept, and the register put onto the nearest leaf below
  its own branch by an ECO on the routed top, after the cures (a0daa49).
  ``make signoff --record`` then gave SIGNOFF PASS at both levels, but the
  project's clock check failed (insertion 478.2 ps, skew 136.3 ps): three
  branch drivers (one BUFx4, two BUFx8) that the tree step had given two SRAM
  clock chains each clocked their fetch registers and SRAMs up to 40 ps after
  the rest. The own checks that need SciPy and Matplotlib also failed, since
  the machine no longer had them (installed again), and ``repair-limits``
  stopped on a CKINVDC repair inverter (mended in 23e59e8).
* The ECO also sizing those drivers to BUFx12f and padding ends left within
  3 ps of hold (23e59e8): SIGNOFF PASS at both levels and skew 95.0 ps, and
  every own check passed but the crosstalk reading, at -0.5 ps with coupling
  on one scan input (``u_ring_ctrl.u_cross_recv.ack_data[34]``, hold at FF),
  because the ECO ran after the cures and padded hold on plain timing.

The ECO now runs ahead of the cures (148c8fd), so that their coupled
readings see the moved clocks. The cures closed in eight rounds.

R42: recorded run
-----------------

``make signoff SIGNOFF_FLAGS="-j 6 --record"`` at commit 148c8fd (the
commits after it change comments and documents only), in the build of the
trials, from 15:54 to 16:55 (61 min): it built nothing new, ran both
sign-off runs with ``--record`` and every own check and demonstration.

::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS signoff-all

::

    Combined worst at any cell or SRAM pin: 44.621 mV against 49 mV, PASS.
    nx_cluster: 155737 instances, clk at 1.0604 GHz from its activity, 82.777 mW (PASS nx_cluster total)
    insertion 437.9 ps (limit 595), skew 95.0 ps (limit 100): PASS
    64 passed, 0 failed          (make chip-links and make crosstalk-links)
    60 passed, 0 failed          (make crosstalk, both levels by class)
    whole cluster: 13826 repair and 3073 hold buffers, 16899 in all
    PASS scan_en settle: clk 1918.7 ps, ring_clk 1683.5 ps, hold at the edge 23.1 ps, limit 2100 ps   (SS)
    PASS scan_en settle: clk 984.0 ps, ring_clk 853.8 ps, hold at the edge 1.0 ps, limit 2100 ps     (FF)

The clock ECO (``clock_eco.txt``) moved the run request register onto
``clkbuf_leaf_54_clk``, 50.7 um away, sized ``clkbuf_5_4__f_clk``,
``clkbuf_6_0__f_clk`` and ``clkbuf_6_2_0_clk`` to BUFx12f and put four delay
cells in front of scan inputs of ``u_fetch_r1_c0`` and ``u_fetch_r1_c1``.
The cures then closed in eight rounds (``cure_rounds.txt``). ``scan_en``
reaches the tiles' clock gates through about 17 buffers and inverters of the
top's repair, which the layout never timed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (R39)
     - Release 1.7 (R42)
   * - repair and hold buffers, whole cluster (target 20,000)
     - 15,129 (12,708 repair, 2,421 hold)
     - 16,899 (13,826 repair, 3,073 hold)
   * - hold buffers at the top (target 2,000)
     - 989
     - 1,025
   * - buffers, tile, repair / hold
     - 1,135 / 179
     - 1,233 / 256
   * - placed cells, tile / top / cluster
     - 11,543 / 15,024 / 107,368
     - 11,749 / 15,351 / 109,343
   * - cell area, tile / top, um2
     - 2,014.9 / 2,492.9
     - 2,021.6 / 2,578.3
   * - power, cluster, at the peak workload (target 84.0 mW)
     - 83.60 mW (tiles 6.224 each, SRAMs 24.51, top 9.30)
     - 82.78 mW (tiles 6.059 each, SRAMs 24.54, top 9.76)
   * - setup at SS func / shift, tile
     - +39.3 / +519.3 ps
     - +40.9 / +559.8 ps
   * - setup at SS func / shift, cluster
     - +118.9 / +284.0 ps
     - +138.8 / +344.3 ps
   * - hold at FF, tile / cluster
     - +9.7 / +9.9 ps
     - +11.2 / +7.6 ps
   * - flat timing, setup func / shift at SS, hold at FF
     - +129.2 / +276.1 ps, +4.0 ps
     - +126.9 / +333.3 ps, +4.5 ps
   * - clock insertion and skew, flat at SS
     - 420.3 ps, 95.1 ps
     - 437.9 ps, 95.0 ps
   * - port skew, cluster (limit 47.15 ps)
     - 32.4 ps
     - 32.3 ps
   * - crosstalk reading by class, final layout
     - 60 of 60 pass, worst +1.2 ps
     - 60 of 60 pass, worst +2.5 ps (top, scan hold at FF)
   * - cure stage: classes failing by round (of 32)
     - 11 7 3 3 5 1 1 2 1 1 0 2 0
     - 11 4 6 3 1 0 0 0 0
   * - drop in the peak cycle, worst tile cell (same instant), mV
     - 45.8 (40.9)
     - 44.6 (38.7)
   * - tile's own worst / top at the copies' pins / top cells / SRAM pins, mV
     - 15.3 / 22.2 - 30.5 / 33.9 / 21.1 - 31.9
     - 15.3 / 21.1 - 29.3 / 36.2 / 21.2 - 32.2
   * - static drop at 1.25 x, both levels, VDD / VSS
     - 0.591% / 0.602%
     - 0.573% / 0.619%
   * - SLVT share, tile / top
     - 4.3% / 1.7%
     - 4.6% / 2.1%
   * - ``scan_en`` settle at SS, clk / ring_clk registers
     - not read
     - 1.92 / 1.68 ns

Not run or not checked
----------------------

No ``make signoff`` with ``--release`` from a clean checkout was made for
this release. Both sign-off runs ran in full on the layouts of 2985276,
a0daa49 and 23e59e8 as well; the two trials at the tree step were judged by
the cure stage's readings only. The hold of a
``scan_en`` change is read at the clock edge only; the chip's own timing of
the port is its own.
