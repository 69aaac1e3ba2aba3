R04 Routed tile and its sign-off
================================

The tile was taken through clock tree, routing and GDS (``make tile-final``,
commit 5bc5265) and judged by the sign-off command's timing, layout and deck
checks.

The first grid kept the M5 and M6 straps 5.4 um apart outside the centre. The
tile's own vectorless drop check read 0.73 to 0.77% along the edges, against
the tile's share of 0.4%, because the link registers and their clock gates
sit there. With the straps 2.7 um apart over the whole tile it read 0.381% on
VDD and 0.336% on VSS. This figure is an estimate at an assumed activity of
one toggle every other cycle, until the workload's activity is available.

.. list-table:: Sign-off figures of the routed tile
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +1.1
     - +67.4
     - +100.2
   * - setup slack, shift (ps)
     - +549.3
     - +678.2
     - +749.5
   * - hold slack (ps)
     - +34.6
     - +23.6
     - +12.7
   * - mean clock arrival (ps)
     - 189
     - 132
     - 101

Skew was 35 ps, clock slew 40 ps and port skew 13 ps. There were 12,589
placed cells, 1,119 of them hold buffers, and 135,973 um of wire. The router
checker found no violation, and the DRC and LVS decks passed.

Setup at SS is tight on the south link inputs: their registers are clocked
about 30 ps before the mean arrival, and the hold buffers that a 20 ps margin
adds take the rest of the 236 ps window. The power and drop checks did not run
yet, because they need the testbench's workload.
