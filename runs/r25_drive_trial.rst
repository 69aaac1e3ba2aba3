R25 Stronger drivers against the top's crosstalk reading (trial)
=================================================================

After release 1.2 (R24), the top's misses in the router's crosstalk reading
were tried once more, with the cure that adds no cell: stronger drivers on
the paths that miss. The trial ran on the release's routed cluster
(``5_2_route.odb`` of R24's build) with ``make cluster-drive-trial`` of commit 95e04df, eight threads. It is a trial: the flow and the release are unchanged.

Method
------

Each round reads the top with the router's coupling-aware timing
(``tools/crosstalk.tcl``, the same sessions as ``make crosstalk``) on the
router's own extraction of the round's database, in func setup at SS, shift
setup at SS and func hold at FF. The output pins of every setup path that
misses with coupling are listed, and each cell that drives one takes a
stronger size of its family and threshold: buffers at least BUFx6f,
inverters at least INVx4, other gates one step up. Registers, clock gates,
the tiles, the SRAMs and cells that may not be touched keep theirs. The
cells are legalized again, the nets they touch are routed again from their
global routes, and detailed routing must end without violations.

Results
-------

Worst slack with coupling (without) in ps, by the router's extraction,
which read the SRAM read-back about 15 ps better than the sign-off's on the
release layout (+32.2 against +17.6 ps without coupling):

.. list-table::
   :header-rows: 1

   * - Class, reading
     - Release (round 0)
     - Round 1
     - Round 2
     - Round 3
   * - cells made stronger in the round before
     -
     - 911
     - 139
     - 77
   * - boundary links, setup SS
     - -91.1 (+170.6)
     - +16.8 (+170.0)
     - +16.9 (+167.0)
     - +17.2 (+169.4)
   * - schedule bus, setup SS
     - -114.9 (+196.2)
     - +64.5 (+276.0)
     - +75.7 (+274.0)
     - +78.9 (+269.1)
   * - SRAM write data and address, setup SS
     - -375.2 (+111.9)
     - -105.7 (+189.2)
     - -82.8 (+197.3)
     - -36.0 (+213.4)
   * - SRAM read-back and ring, setup SS
     - -238.2 / -280.4 (+32.2)
     - -129.6 (+45.3)
     - -97.1 (+23.4)
     - -76.0 (+26.3)
   * - scan and enables, setup SS
     - -184.2 (+83.8)
     - -37.6 (+105.5)
     - -6.9 (+102.6)
     - +10.4 (+109.5)
   * - other (a tile's reset input), setup SS
     - -10.4 (+249.3)
     - +35.6
     - +36.1
     - +36.4
   * - SRAM write data and ring, shift setup SS
     - -106.0 / -75.5
     - +136.4 / +112.7
     - +166.9 / +122.4
     - +166.9 / +121.7
   * - SRAM write data and address, hold FF
     - -13.3 (+12.4)
     - -13.3
     - -13.4
     - -13.3
   * - scan and enables, hold FF
     - -1.8 (+10.3)
     - -1.8
     - -1.8
     - -1.8
   * - classes failing, of 24 read
     - 11
     - 6
     - 6
     - 5

After three rounds, 1,127 cells stronger and no cell added, 19 setup
endpoints still miss, all in func mode at SS: the SRAM read-back from the
SRAMs at the east end of the die into the ring controller at its west end
(14 endpoints, all from ``u_sched_r1_c3``, worst ``ack_data[121]``
-76.0 ps), where the SRAM's own output drives the long wire and the cells
after it are already strong, and five SRAM address registers of the fetch
units fed from the sequencer. The hold misses
at FF (14 endpoints, SRAM write data and one scan input) do not move with
setup sizing.

One more step was tried on the round 3 database, by a one-off router session
that the project does not keep: the router's hold repair
(delay cells allowed, margin 2 ps) and setup repair by sizing and buffers,
both with coupling read. Hold repair added 565 hold buffers for 16
endpoints, which the cluster's buffer target (59 left of 22,000) cannot
take, and setup repair changed 13 cells and closed nothing. Its result was
not read further.

Two further steps on the round 3 database, by one-off router sessions that
the project does not keep, each followed by the same readings in both modes:

* A hold delay cell (HB2xp67) in front of each of the 14 hold endpoints
  that missed with coupling passed every hold class at FF in both modes
  (SRAM write data +0.7 ps, scan and enables +5.4 ps) with 14 cells.
* Repeaters (BUFx12f) on the 14 read-back nets of ``u_sched_r1_c3``, one at
  the middle of each net or two at its thirds, raised the read-back's own
  slack without coupling from +26.3 to +53.5 and +72.5 ps, but its reading
  with coupling fell from -76.0 to -99.7 and -138.6 ps. Those nets run side
  by side across the die and switch in the same window, so the repeaters'
  faster edges make each bit a harder neighbour of the next.
* The two repeaters with triple spacing on M2 to M7 (a non-default rule) on
  the 42 nets they make read -133.9 ps: spacing changed nothing. On the
  worst bit the second repeater still drove 91 fF, since each read-back net
  also has loads near the SRAM and the repeaters were inserted after the
  SRAM pin for all loads; the far load alone was not split off.
* Two repeaters for the far load alone (at a sixth and at half of the way),
  the near loads left on the SRAM pin, read -118.0 ps with coupling and
  -15.8 ps without: worse than round 3 in both, so placing repeaters by
  hand on these nets does not converge either.

What it shows
-------------

Stronger drivers cure most of the top's reading with no cell added: six of
the eleven failing classes pass after three rounds, and the setup misses
left are on wires that an SRAM drives alone across the die. Hold closes with
14 delay cells. The far SRAMs' read-back bus is left: repeaters after the
SRAM pin, with or without spacing, make its reading worse. A repeater chain
for the far load alone did not help when placed by hand either. What is
left to try is the router's own repair of those nets with coupling read,
allowed buffers on them only, within the 59 buffers left under the
cluster's target, or a register stage on the read-back path in the RTL,
which the specification's ring timing would have to allow. The
sign-off's own timing has to be read after each step, since the router's
extraction read the read-back about 15 ps better. None of this is in the flow or in a
release; the misses stand in ``signoff/pending``.
