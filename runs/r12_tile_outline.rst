R12 Tile at the corrected outline
=================================

The tile was sized anew, with its core at 54% and the 1.08 um margin added
outside it, and taken through the flow and a whole sign-off run with the RTL
fixes of review rows T2 and T3, the scan stitch of R09 and the link-input
minimum delay of R11. Its layout was built at commit 68c9378, and the
sign-off command gave SIGNOFF PASS with the outline goal of the locked limits.

The first layouts on the new outline were built on the netlist of the
previous session. The tile's flow was told that its synthesis outputs were
old, so the stock flow never rebuilt its synthesis database from a new
netlist, and a tile synthesized anew (six flops more for the T2 fix) did not
reach the layout. Commit 68c9378 added the rule that the cluster already had,
and every figure below comes from the new netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (f5aa8bb)
     - R12 (68c9378)
   * - die, core (um)
     - 58.05, 55.89
     - 60.21, 58.05
   * - die area against the goal (um2)
     - 3,369.8 (no goal)
     - 3,625.2 (at most 3,660)
   * - utilization after the scan swap, on the core
     - 57.8%
     - 53.7%
   * - placed cells, hold buffers
     - 12,589, 1,119
     - 12,055, 614
   * - setup at SS, func / shift (ps)
     - +1.1 / +549.3
     - +45.7 / +523.1
   * - hold at FF (ps)
     - +12.7
     - +15.9
   * - mean clock arrival at SS, skew (ps)
     - 189, 35
     - 190, 22
   * - power at the workload (mW, TT)
     - 7.43
     - 7.19
   * - drop, VDD / VSS
     - 0.217% / 0.157%
     - 0.139% / 0.152%

The worst setup path is still a south link input
(``link_n_in[18]`` into ``u_switch.g_link[0].input_reg[18]``), now with
45.7 ps in hand, because the link inputs carry 41 hold buffers instead of
about 300. The worst hold path at FF is ``scan_in[0]`` into a decode
register. ``make hold-classes`` on the routed tile gives:

::

    hold buffers 614 in 12055 cells (5.1%)
    class     buffers  endpoints
    shift          78         76
    link           41         41
    input         448        152
    other          47         47

The largest class left is the schedule inputs (``input``). Their minimum
input delay stays 0, because the fetch registers that launch them sit on the
top's tree, whose arrival against the tile's registers differs from cluster
to cluster layout. Flat timing proves those hops at FF.

::

    PASS  goals        1 of 1 items passed, 0 s
    figures: synth_cells=9997 die_area_um2=3625.2 core_area_um2=3369.8 cell_area_um2=2026.8
      setup_slack_ns=0.045677 hold_slack_ns=0.015891 exceptions=10 excepted_endpoints=280
    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since this run wrote the figures
to ``runs/signoff.csv`` with ``--record``.
