R11 Timing exceptions and the link input minimum
================================================

Every timing exception of both levels was counted on the routed layouts of
R07 (tile) and R08 (cluster), with the netlists and parasitics that those
sign-off runs extracted, and the link inputs' minimum delay was derived from
the tile's own link outputs. ``make exceptions`` runs one timing session a
level, mode and corner. It takes each exception back, searches the paths that
the exception names, sets it again, and sorts the endpoints into synchronizer
first stages, held-data registers (every start in the other clock is a
register that the handshake holds), scan enables and others. It fails on an
exception with another endpoint, with no comment of three words right above
it or with no path, on a path between the clocks that is left timed, and on a
link output faster than the link inputs' minimum. ``make exceptions-demo``
plants a wide bound, an exception without a reason and a 200 ps link minimum,
and each fails (3 passed, 0 failed). The figures below are from the
constraints of commit 40ed16e, and the counts are the same at SS and FF.

Exceptions
----------

Endpoints are counted a mode, and the bounds and hold false paths of one
crossing cover the same endpoints.

.. list-table:: Tile
   :header-rows: 1

   * - Exception
     - Endpoints
     - Reason
     - Proof
   * - ``scan_en`` at 0 (func) and at 1 (shift)
     - 2,577 scan enables
     - the port is held in each mode
     - both testbenches hold ``scan_en`` at 0, and the scan shift check drives it at 1
   * - ``clk`` to the acknowledge's first stage, bound and hold
     - 1 first stage
     - two-stage synchronizer
     - sign-off crossings check (synchroniser, R07)
   * - held response to ``ring_clk``, bound and hold
     - 34 held (``holding`` 33, ``refused``)
     - held while the acknowledge is high, captured on the synchronized acknowledge
     - sign-off crossings check (qualified, R07) and the handshake's RTL
   * - ``ring_clk`` to the request's first stage, bound and hold
     - 1 first stage
     - two-stage synchronizer
     - sign-off crossings check (synchroniser, R07)
   * - held request to ``clk``, bound and hold
     - 33 held (error counters 32, ``instr_error``)
     - clear bit held until the acknowledge falls, read only on the start
     - sign-off crossings check (qualified, R07) and the handshake's RTL

.. list-table:: Cluster
   :header-rows: 1

   * - Exception
     - Endpoints
     - Reason
     - Proof
   * - ``scan_en`` at 0 (func) and at 1 (shift)
     - 3,562 scan enables, 8 of them tile pins
     - the port is held in each mode
     - both testbenches hold ``scan_en`` at 0, and the scan shift check drives it at 1
   * - ``rst_n`` and ``ring_rst_n`` at 1 (shift)
     - 1 first stage each
     - resets are held inactive during shift
     - the scan shift check drives both resets at 1
   * - ``rst_n`` and ``ring_rst_n`` bounds and hold (func)
     - 1 first stage each
     - asynchronous input into a two-stage synchronizer
     - this count and the sign-off crossings check (reset scheme, R08)
   * - ``clk`` to the ring's first stages, bound and hold
     - 2 first stages (acknowledge, core reset state)
     - two-stage synchronizers
     - sign-off crossings check (synchroniser, R08)
   * - held response to ``ring_clk``, bound and hold
     - 130 held (``holding`` 128, ``outcome[0]``, ``sticky_refused``)
     - held while the acknowledge is high, captured on the synchronized acknowledge
     - sign-off crossings check (qualified, R08) and the handshake's RTL
   * - ``ring_clk`` to the request's first stage, bound and hold
     - 1 first stage
     - two-stage synchronizer
     - sign-off crossings check (synchroniser, R08)
   * - held request to ``clk``, bound and hold
     - 1,247 held (SRAM write data 1,024, addresses 64, ``ack_data`` 128 and 31 control registers)
     - held until the acknowledge falls, read only after the synchronized start
     - sign-off crossings check (qualified, R08) and the handshake's RTL

The reset bounds are the only exceptions inside one clock, since the reset
ports carry no clock and end in ``clk`` or ``ring_clk``. Each covers exactly
the first stage of its reset synchronizer, which the sign-off's reset scheme
also finds, so only the wire to a register that may go metastable is excused.
The held data are stable by the handshake's RTL: the request registers load
only while the node is idle, and the node stays busy until the synchronized
acknowledge has fallen, while the response registers load only as the
acknowledge rises. No testbench assertion checks that stability.

The worst setup slack of the bounded crossing paths at SS is 549.3 ps at the
tile and 135.7 ps at the cluster (request data to the SRAM write data), the
same as with the clock-to-clock bounds.

Changes
-------

The crossings were bounded from clock to clock. Every endpoint that those
bounds covered was a first stage or a held-data register, but the bounds
would have excused any new path between the clocks as well. They now name the
first stages of ``nx_sync`` and the held registers of ``nx_cross_send`` and
``nx_cross_recv``, so a new crossing path is timed and fails. At the cluster,
six commands had no comment right above them, and the clock-to-ring reason
did not name the core reset synchronizer or the outcome registers.

.. list-table:: Before (commit 31829f2) and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - exceptions, tile / cluster (sign-off count)
     - 6 / 12
     - 10 / 16
   * - excepted endpoints, tile / cluster
     - 276 / 5,524
     - 276 / 5,524
   * - endpoints other than first stages, held data and scan enables
     - 0
     - 0
   * - commands without a comment right above
     - 6
     - 0
   * - paths between the clocks left timed
     - 0
     - 0
   * - flat timing, func, setup at SS / hold at FF
     - +44.6 / +13.6 ps (R08)
     - +44.6 / +13.6 ps

The sign-off checks ran on this branch's constraints, the tile on the routed
tile of commit 31829f2 and the cluster on R08's layout::

    PASS  constrained  19 of 19 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  sdc          21 of 21 items passed, 196 s
    figures: timed_endpoints=10532 exceptions=10 excepted_endpoints=276 max_delays_ns=0.943

    PASS  constrained  19 of 19 items passed, 219 s
    PASS  exceptions   3 of 3 items passed, 219 s
    PASS  sdc          21 of 21 items passed, 220 s
    figures: timed_endpoints=22170 exceptions=16 excepted_endpoints=5524 max_delays_ns=0.943

Link input minimum
------------------

The fastest link output was measured at FF in function mode from the mean
clock arrival that the port budgets use.

.. list-table::
   :header-rows: 1

   * - Routed tile
     - Mean clock arrival
     - Fastest link output
     - After the mean
   * - R07 (58.05 um)
     - 101.1 ps
     - ``link_s_out[2]``
     - 44.4 ps
   * - commit 31829f2 (60.21 um)
     - 107.1 ps
     - ``link_s_out[8]``
     - 39.5 ps

The minimum is 35 ps, the lower figure rounded down, and the sign-off port
budget for link inputs now allows it (3.75% of the period). On R07's layout
the worst link input hold slack at FF rises from 13.6 to 48.6 ps. Of the
1,119 hold buffers of that layout, 261 lie within eight cells of a link
input, and the next layout run will show how many of them repair leaves
out. The figure stands for the tile's own timing alone. Flat timing across
the hierarchy times every hop between tiles, and the links that the top's
retiming registers drive, and it passed on R07's and R08's netlists.

What failed or stayed unchecked
-------------------------------

Four faults were seen and mended during the run. One list of first stages
for both directions also bounded the scan input of the core-domain first
stage from ``clk``, a path inside one clock, and the count showed it as an
other. Names of the top alone left the tiles' crossings timed in flat timing
(setup -545 ps, hold -40 ps), so the names are patterns that find every tile
copy. Synthesis times ``scan_en`` as a free input and then saw its ring-domain
loads as a 969 ps miss of ``ring_clk``, so those loads get the crossing bound
where ``scan_en`` is free. The first minimum of 44 ps, from R07, failed on the
latest tile.

The narrowed bounds change the tile's synthesized netlist (9,978 cells
against 9,953, with the estimate meeting 0.943 ns by 10 ps against 8), while
every path between the clocks stays bounded. The cluster's synthesis gives
the same size and slack as before. Neither level's layout flow nor a whole
sign-off was run, and the tile met setup by 1.1 ps in R07. The timing
sessions read the kit's Liberty files as they are, and their worst slacks
lie within 0.6 ps of R07's and R08's. The layout flow's own false path from
``scan_en`` was left as it is.

At the release layouts
----------------------

``make exceptions`` ran again on the layouts of R13, which R14 rebuilt byte
for byte, and passed. The tile now covers 2,583 scan enables and two
synchronizer first stages from ``clk`` into ``ring_clk``, since the ring node
gained a synchronizer of the core reset (review row T2). The cluster covers
3,566 scan enables. Every other count is as above, and the sign-off runs give
10 exceptions with 280 excepted endpoints (tile) and 16 with 5,524 (cluster).
