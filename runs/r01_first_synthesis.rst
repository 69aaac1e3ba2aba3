R01 First synthesis and register-file depth
===========================================

The tile RTL was synthesized at every register-file depth that the
specification allows, at the slow corner, with registers kept and every flop
counted as a scan flop for the tile side (``make tile-depths``, commit
dfa4f51).

.. list-table::
   :header-rows: 1

   * - RF_DEPTH
     - Cells
     - Flops
     - Area (um2)
     - Area as scan flops (um2)
     - Side at 54% (um)
   * - 24
     - 6,719
     - 1,747
     - 1,078.5
     - 1,205.8
     - 47.52
   * - 32 (planned)
     - 7,910
     - 2,003
     - 1,265.9
     - 1,411.9
     - 51.30
   * - 40
     - 9,015
     - 2,259
     - 1,448.9
     - 1,613.6
     - 54.81
   * - 48 (chosen)
     - 9,953
     - 2,515
     - 1,621.8
     - 1,805.2
     - 58.05

Every depth lands far below the planned 24,000 instances per tile. The
register file is flops with a 32:1 read mux per bit and port, and the switch
and evaluator are narrow, so the planned count was high by a factor of about
two. The rule picks the depth nearest to the planned count within a 75 um
side, which is 48 entries. The placed tile at that depth holds 12,023
instances, 623 of them tap cells (R02).

The top's own logic synthesized to 11,453 instances and 3,542 flops with the
tiles as black boxes, against a plan of 14,000.

The planned sizes are corrected in the specification: a tile of 58.05 um
holding about 12,000 placed instances, and a cluster of about 108,000.
