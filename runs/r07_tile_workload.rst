R07 Tile sign-off at its peak workload
======================================

The tile's power run had been its first testbench run, which is no peak
workload. A ``workload`` run was added to the tile testbench in which every
output, the eject register, both write ports and every lane are busy in
every step with random data. The whole sign-off was run again on the same
layout (commit f5aa8bb).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (R05)
     - Workload run
   * - power (mW, TT)
     - 3.94
     - 7.43
   * - drop, VDD
     - 0.168%
     - 0.217%
   * - drop, VSS
     - 0.148%
     - 0.157%

::

    PASS  ir           2 of 2 items passed, 424 s
    SIGNOFF PASS nx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Each tile copy counts at the cluster level with this run's power.
