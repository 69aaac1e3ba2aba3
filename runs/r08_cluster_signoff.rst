R08 Cluster sign-off
====================

The first whole sign-off runs of the routed cluster failed in five checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - design
     - ``1 macros of the RTL are missing from "macros": nx_tile``
     - the tile added to the design's macro list
   * - equiv, rtl
     - 3,542 registers' next states differ; 9 tile scan inputs differ
     - the scan settings were missing, and half of the top's chain segments ran
       ahead of the west tiles; ``scan_en`` is now held at 0, and every top
       segment follows the last tile of its chain
   * - structure
     - 8 nets with drivers that can fight (``scan_out[4]`` ...)
     - the scan output nets now take their ports' names
   * - crossings
     - 5,317 unlisted crossings
     - the reset synchronizers and the controller's handshake listed
   * - ir
     - 3.14% VDD, 2.68% VSS against 2.0%
     - three strap pairs under every bump row and column (R06)
   * - gatesim
     - review runs failed from random starts (8 mismatches on ``ring_out_data``)
     - the testbench compared the holding register before anything had loaded it

The mutant check caught 24 of 30 at first; the testbench then used the
whole 48-entry register file and cut and doubled snapshot packets, and it
catches 29 of 30. The last run passed every check::

    PASS  gatesim      14 of 14 items passed, 524 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1256 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the passing run and the project's own checks
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func / shift, SS
     - +92.1 ps / +135.5 ps
   * - hold slack, FF
     - +13.6 ps
   * - drop, VDD / VSS, at 88.7 mW
     - 1.010% / 1.061%
   * - flat setup / hold, func (``make flat-timing``)
     - +44.6 ps (SS) / +13.6 ps (FF)
   * - flat insertion delay / skew at SS (``make cluster-clock``)
     - 442.5 ps / 84.4 ps
   * - SLVT share of the top (``make slvt-cluster``)
     - 14.9%
   * - lane evaluations per cycle
     - 256

The flat setup slack is the tile's own worst path (register-file read into
the inject register's parity bit), which the tile's own run does not count
against its 25% port budgets. The DRC deck was judged over all windows with
no marker in a judged rule.
