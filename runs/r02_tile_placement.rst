R02 Tile placement
==================

The tile at 48 entries was placed in a 58.05 um square, sized for 54% with
every flop counted as a scan flop (``make tile-place``, commit dfa4f51). After
the scan swap the cells cover 53.6% of the tile, and 58% of the core. The
link registers, the schedule register and the register file were fenced, and
every fenced register ended inside its region.

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - +54.2
     - +16.9
   * - shift
     - +574.8
     - +16.9

The worst register path ran from the decode register's inject address
through the register-file read and the 33-bit parity into the inject register
(15 levels, +56.6 ps). The output registers to their pins came first, at
+54.2 ps, against a 25% budget. Eight ``clk`` chains of 303 or 304 flops and
one ``ring_clk`` chain of 90 were stitched by location. The placed netlist was
proved equal to the RTL with ``scan_en`` held at 0.

No RTL change was needed at this stage.
