R09 Scan chain ends, scan output drivers and the tile's hold buffers
====================================================================

The four-state run of the routed tile left ``scan_out[0]`` unknown after
reset, because chain 0 ended on ``u_decode.immediate_late[14]``, a flop
without reset. The stitch took the last flop of each strip as it came and
only stepped over a synchronizer's first stage. It now finds the flops that
the asserted reset of their own domain holds at 0, by case analysis carried
through one register stage at a time, leaves out the reset pipeline, which
is constant with the reset released as well, and ends each chain on the
candidate latest in its order. A chain without one takes the nearest
candidate of another chain in exchange for its own last flop. Both levels
share this choice (commits 90c0703 and 8f0c58c), and every scan output is 1
after reset.

The tile stitch put each scan output on its end flop's functional net, whose
name differs from the port's, and the cluster stitch renamed that net after
the port. A netlist written right after the tile stitch joined its nine scan
outputs to inner nets by ``assign``, as the placed cluster netlist of an
earlier layout did with eight. Each scan output now gets a buffer of its own
on a net of the port's name, and ``make netlist-drivers`` reads both routed
netlists as Verilog and fails on an assign, on a net with two drivers or on
a loaded net with none.

``make hold-classes`` classes every hold buffer of the routed tile by the
worst hold path through it (commits 125e2bc and 75dd9a7) and counts chain
neighbours by clock branch. On the strip order, 1,547 of 2,506 neighbour
pairs sat under two different clock gates, and 326 of them needed a hold
buffer in shift, against 9 of the 850 pairs on one leaf. The stitch now
takes the flops of one clock gate by gate, nearest gate first and nearest
neighbour within each, and cuts that order into equal chains (commit
a44b32d). Shift paths fell from 342 to 103 hold buffers.

Tile runs
---------

Each column is one tile run in this worktree on the 60.21 um outline of
commit 31829f2. The figures are the layout flow's own (``6_report.json``
and ``6_finish.rpt``), with the hold buffers counted by
``make hold-classes`` at the fast corner.

.. list-table::
   :header-rows: 1

   * - Flow figure
     - 31829f2, strip order
     - 90c0703, new ends
     - a44b32d, gate order
   * - hold buffers (share of cells)
     - 1,151 (9.0%)
     - 1,092 (8.6%)
     - 768 (6.3%)
   * - on shift paths
     - 389
     - 342
     - 103
   * - on link inputs
     - 334
     - 291
     - 257
   * - on other inputs
     - 376
     - 372
     - 354
   * - on other paths
     - 52
     - 87
     - 54
   * - setup WNS / TNS at SS (ps)
     - -2.35 / -2.92
     - -0.26 / -0.26
     - -5.59 / -41.29
   * - hold WNS at FF (ps)
     - +10.63
     - +11.24
     - +14.97
   * - utilization after repair
     - 62.4%
     - 61.9%
     - 60.8%
   * - standard cell area (um2)
     - 2,103.1
     - 2,086.2
     - 2,049.0

.. list-table:: Chain neighbours and the pairs that needed a hold buffer
   :header-rows: 1

   * - Clock branch
     - 31829f2
     - a44b32d
   * - one leaf
     - 850 (9)
     - 2,271 (55)
   * - one gate, two leaves
     - 109 (38)
     - 159 (38)
   * - two gates
     - 1,547 (326)
     - 76 (9)

The layout of 8f0c58c is the same as that of a44b32d, since no tile chain
had ended on the reset pipeline. From ``make hold-classes`` on it::

    hold buffers 768 in 12119 cells (6.3%)
    worst hold paths, shift
        21.5     82.0     92.5      1  u_switch.g_link[2].output_reg[0]$_SDFF_PP0_/QN -> u_switch.inject_q[30]$_SDFF_PP0_/SI
    worst hold paths, link
        12.5              87.1      2  link_s_in[25] -> u_switch.g_link[1].input_reg[25]$_SDFF_PP0_/D

With the link inputs' minimum delay of 35 ps from main (merge bc1f72a,
cluster nets renamed in 438aea1), the order was measured once more against
the strip order, which was put back in a scratch copy of the stitch for one
tile run and not committed.

.. list-table::
   :header-rows: 1

   * - Flow figure
     - strip order
     - 438aea1, gate order
   * - hold buffers (share of cells)
     - 777 (6.3%)
     - 481 (4.1%)
   * - on shift paths / link inputs / other inputs / other paths
     - 305 / 6 / 374 / 92
     - 95 / 12 / 315 / 59
   * - setup WNS / TNS at SS (ps)
     - +18.11 / 0
     - +15.41 / 0
   * - hold WNS at FF (ps)
     - +15.93
     - +8.06 (``rst_n`` to ``core_rst_n``)
   * - utilization after repair
     - 61.5%
     - 60.0%
   * - standard cell area (um2)
     - 2,071.7
     - 2,022.5

Checks
------

The cluster was built from the tile of each commit with
``make cluster-final``, and the checks were run on both routed netlists at
8f0c58c and again at 438aea1, with the same results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck-tile-netlist``
     - 8 passed, 0 failed (before the fix: ``scan_out`` unknown, 7 passed)
   * - ``make xcheck-cluster-netlist``
     - 16 passed, 0 failed
   * - ``make scan-shift-tile``
     - 28 passed, 0 failed
   * - ``make scan-shift-cluster``
     - 62 passed, 0 failed, 16 ``clk`` chains of 1,406 to 1,411 flops and the
       ``ring_clk`` chain of 1,149, in 20 s
   * - ``make netlist-drivers``
     - 8 passed, 0 failed
   * - ``make checks-demo``
     - 11 of 11 damaged inputs failed their checks
   * - ``make tile-equivalence``
     - equivalent (8f0c58c)
   * - ``signoff run ... --only structure,crossings,equiv,slack``, 438aea1
     - passed at both levels: tile setup +44.3 ps, hold +7.3 ps; cluster setup
       +39.7 ps, hold +8.3 ps

The scan outputs read ``11111111`` and ``1`` at the tile, and
``1111111111111111`` and ``1`` at the cluster, after both resets in the
four-state runs.

Open
----

Before the merge the gate-order tile missed setup at SS on link inputs. The
sign-off command's slack check gave -6.1 ps on ``link_s_in[14]`` to
``u_switch.g_link[1].input_reg[14]``, 20 endpoints and -51 ps in all, and
every failing path carried two hold buffers that the 0 ns minimum input
delay asked for. The strip order had missed on the same paths in the flow.
With the 35 ps minimum both orders meet setup. The schedule inputs still
carry most of the hold buffers (315), for the same reason.

Each configuration was built once, so the spread between runs of one
order is not known. The two strip-order runs on 31829f2 differ by 59 hold
buffers. The cluster's own flops keep the strip order, and their hold
buffers were not classed. No whole sign-off run was made.
