R05 Tile sign-off
=================

The first whole sign-off run of the routed tile (commit 39f0d0d) failed four
checks. Each had a cause outside the layout's timing.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - structure
     - 9 unread inputs (``scan_in[0]`` ...) and 9 undriven nets (``hold1789.A`` ...)
     - The scan stitch joined each scan input to a new net named ``PORT__scan``, and a
       netlist written from the database joins a port only to the net of its own
       name. The first net of each chain now takes the port's name.
   * - gatesim
     - ``BENCH FAIL: scan_out expected 00 seen ff``
     - The testbench compared the scan outputs, which the RTL ties low and the layout
       drives from the chains. The scan outputs are no longer compared.
   * - crossings
     - 102 crossings with no entry
     - The snapshot handshake's levels, response and clear bit are now listed as a
       synchronizer and two qualified crossings.
   * - power, ir
     - the workload failed on the final netlist
     - the gatesim fault above

The second run gave SIGNOFF PASS::

    PASS  power        4 of 4 items passed, 290 s
    PASS  ir           2 of 2 items passed, 369 s
    PASS  gatesim      22 of 22 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 474 s
    SIGNOFF PASS nx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's power on its first bench run (random steps with all checks) was
3.94 mW, and its drop at that power passed the tile's 0.4% share. That run is
no peak workload, so the tile's drop at the peak workload is still open. The
figures are recorded in runs/signoff.csv.
