R03 Cluster placement
=====================

The cluster was placed in its 400 x 200 um outline with the placed tile's
views (``make cluster-place``, commit fc12512).

The first floorplan had a 6 um fetch strip between each SRAM and its tile.
Global routing then overflowed by up to 552% beside tile (0, 0), mostly in
the horizontal direction, where the column's read-back and write-data buses
meet the 128-bit schedule bus. At 12 um the overflow was zero, at 8.2% usage,
and the smaller tile left room for it, so the strip is 12 um.

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - func
     - +46.1
     - 0
     - -6.4
   * - shift
     - +62.1
     - 0
     - -5.0

The worst setup paths ran from the SRAMs of column 3 into the ring
controller's 128-bit response register at the west end. All eight read words
meet at one multiplexer there, and this bus also accounts for most of the
11,025 buffers. Hold misses were on scan inputs straight into their first
flop, left for repair after the clock tree.

A check of the placed database found 3,542 flops whose supply pins were on no
net, because the scan swap ran after the supply connection. That is mended in
the flow that followed.
