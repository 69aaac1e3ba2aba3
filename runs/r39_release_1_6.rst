R39 Release 1.6 recorded
========================

Release 1.6 takes the top's hold and repair buffers back at their causes and
corrects the drop estimate: hold repair pads only the ends that miss their
margin, the SRAM write-data pins are held to the edge before a write (review
rows H1 and H2, W1 to W5), placement keeps no buffers of its own and the
tile's scan enable gets a planned tree (H3), the sequencer's broadcast starts
from the middle of the fetch units (H4), the tile's clock cells stand a strap
column apart, and the supply mesh hangs each cell where the sign-off's drop
analysis does. The RTL is frozen at commit 093f31a.

A first ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a new, empty build
folder at commit 278b754 (02:02) gave SIGNOFF FAIL at the tile: the scan
enable tree's nets took their buffers' names, and the sign-off's extraction
left all 87 of them without parasitics. Commits e05ac6d and 75b44a1 name the
nets apart; the routed tile is the same apart from the names. The same
command then ran at commit 75b44a1 in that build from 02:44 to 03:43
(59 min), with the default of eight threads: it rebuilt the tile from its
resize stage and the cluster from synthesis, both sign-off runs with
``--record`` and every own check. The cluster's final DEF is equal, byte for
byte, to that of a trial of the same files at the same thread count.

Verdicts
--------

::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS signoff-all

::

    Combined worst at any cell or SRAM pin: 45.846 mV against 49 mV, PASS.
    PASS nx_cluster power target: 83.5952 mW against at most 84.0000 mW
    64 passed, 0 failed          (make crosstalk-links, every hop at SS and FF in both modes)
    60 passed, 0 failed          (make crosstalk, both levels by class)
    insertion 420.3 ps (limit 595), skew 95.1 ps (limit 100): PASS
    whole cluster: 12708 repair and 2421 hold buffers, 15129 in all

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R37)
     - Release 1.6 (R39)
   * - repair and hold buffers, whole cluster (target 20,000)
     - 22,839 (16,658 repair, 6,181 hold)
     - 15,129 (12,708 repair, 2,421 hold)
   * - hold buffers at the top (target 2,000)
     - 3,965
     - 989
   * - hold buffers at the top: boundary links, SRAM write data and address, scan and enables
     - 1,781, 1,925, 239
     - 760, 76, 153
   * - repair buffers at the top: ring, scan and enables, SRAM write data and address, boundary links
     - 1,356, 1,042, 1,149, 795
     - 794, 855, 995, 793
   * - buffers, tile, repair / hold
     - 1,517 / 277
     - 1,135 / 179
   * - placed cells, tile / top / cluster
     - 12,014 / 18,802 / 114,914
     - 11,543 / 15,024 / 107,368
   * - cell area, tile / top, um2
     - 2,016.8 / 2,709.6
     - 2,014.9 / 2,492.9
   * - power, cluster, at the peak workload (target 84.0 mW)
     - 83.35 mW
     - 83.60 mW
   * - power by group: tiles, SRAMs with their output nets, mW
     - 49.24 (6.154 each), 24.53
     - 49.79 (6.224 each), 24.51
   * - power by group: boundary links, clock tree, scan and enables, mW
     - 1.97, 2.22, 0.25
     - 1.80, 2.10, 0.23
   * - setup at SS func / shift, tile
     - +32.0 / +562.4 ps
     - +39.3 / +519.3 ps
   * - setup at SS func / shift, cluster
     - +142.7 / +361.3 ps
     - +118.9 / +284.0 ps
   * - hold at FF, tile / cluster
     - +12.3 / +10.4 ps
     - +9.7 / +9.9 ps
   * - flat timing, setup func / shift at SS, hold at FF
     - +119.6 / +350.7 ps, +10.4 ps
     - +129.2 / +276.1 ps, +4.0 ps
   * - clock insertion and skew, flat at SS
     - 438.0 ps, 89.2 ps
     - 420.3 ps, 95.1 ps
   * - crosstalk reading by class, final layout
     - 60 of 60 pass, worst +2.8 ps
     - 60 of 60 pass, worst +1.2 ps (tile, scan hold at FF)
   * - cure stage: classes failing by round (of 32)
     - 11 3 3 3 2 1 1 0 1 0 0
     - 11 7 3 3 5 1 1 2 1 1 0 2 0
   * - chip-level hops with coupling, SS and FF, both modes
     - 64 of 64
     - 64 of 64; the tightest the scan hop at SS (+83.4 ps) and the ring data hold at FF (+27.1 ps)
   * - drop in the peak cycle, worst tile cell (same instant), mV
     - 49.2 (40.9); 50.0 on the corrected mesh
     - 45.8 (40.9)
   * - tile's own worst, mV
     - 19.4 (20.2 on the corrected mesh), at ``clkbuf_leaf_9_clk``
     - 15.3, at the clock gate ``u_decode.u_sched_gate.u_cell``
   * - top at the tile copies' pins, mV
     - 21.9 - 29.8
     - 22.2 - 30.5
   * - top's own cells, worst / SRAM pins, mV
     - 35.9 / 21.1 - 32.1
     - 33.9 / 21.1 - 31.9
   * - supply mesh against the sign-off's static drop, worst, tile / top
     - -8.04% / +2.54% (VDD)
     - -0.06% / +3.38% (VDD); +0.03% / +3.49% (VSS)
   * - static drop at the peak, tile / top, VDD
     - 0.134% / 0.372%
     - 0.107% / 0.366%
   * - static drop at 1.25 x, both levels, VDD / VSS
     - 0.632% / 0.647%
     - 0.591% / 0.602%
   * - SLVT share, tile / top
     - 3.6% / 2.5%
     - 4.3% / 1.7%

The buffers come from ``make buffer-classes`` (``r39_release_1_6/buffer_classes.txt``)
and the limit each repair met from ``make repair-limits`` (``repair_limits.txt``),
the power groups from ``make power-groups`` (``power_groups.txt``).

Hold
----

Read on R37's sign-off extraction at FF with the delay cells' own delay
taken out, the link outputs' two paths kept 15.8 ps and 40.8 ps of hold
slack or more against margins of 10 and 20 ps, and only the link inputs
fell short (24.6 ps at worst). The router's hold repair also pads, by
default, ends that meet the margin narrowly, which is where most of the
top's 1,781 boundary link cells came from; padding only the ends that miss
leaves 760. The link input registers were not clocked earlier: at SS that
would need about 45 ps, and port registers must stay within 47 ps of the
mean arrival (they sat 14 ps early). The SRAM write-data pins no longer
take delay cells (1,780 in R37): the exception check counts their 1,024
endpoints as staged write-data pins in both modes at both corners, and the
sign-off's own exception check notes the multicycle as one the project must
back, which the assertion ``write_data_held`` does in all seven bench runs.

Repair
------

``make repair-limits`` gives each repair buffer the limit that its net broke
before the stage that placed it. In R37 the top's ring class met no limit
for 963 of its 1,356 buffers (the router buffers nets that meet their limits
too narrowly for routing), the SRAM write data class met setup (832, the
ring controller's request broadcast), and scan and enables slew (462) and
capacitance (387) on ``scan_en``. In R39: ring 794 (none found 487, slew
175, setup 128), SRAM write data and address 995 (setup 732, slew 224),
scan and enables 855 (the link step's scan branch buffers 394, none found
234, slew 169); in the tile the scan enable tree's 87 planned cells replace
the 171 of R37, and "other" met slew for 237 of 570. Timing-driven placement
keeps none of its own buffers now (1,008 in the tile and 2,584 at the top
in R37).

Crosstalk by cure round
-----------------------

The hold and placement changes moved the top, and the cure stage no longer
closed on it. In trials of the same RTL and tile (``cure_rounds`` of each
trial, classes failing at round 12): with the hold and placement changes
alone, 3 (the sequencer's broadcast, worst -160.8 ps with coupling); with
the sequencer's registers and its own logic fenced into the row channel and
the broadcast at triple spacing and double width from BUFx16f roots, 2 and
then 3 at a new tile; with the sequencer's registers clocked two levels
above their leaves, 1 (the ring response decode, -19.7 ps); with a buffer
after each listed gate that is already at its largest size, 0. The same
files at eight threads gave R39's layout, whose rounds alternate between 0
and 2 classes failing from round 7 on and end at 0 (``cure_rounds.txt``).

Drop
----

The supply mesh hung each cell's current on the rail node nearest its pin,
where the sign-off's drop analysis takes the last node at or before it; at
the tile's 1.35 um M5 pitch that moved clock leaf currents across a strap
and read the tile 8% low. Attached as the sign-off does, the tile's mesh
matches within 0.06%, and the check holds both levels to 5% again (it fails
R37's tile run with every instance power raised 6%). On R37's layouts the
corrected estimate reads 50.0 mV. The tile's six clock leaf buffers in one
column now stand a strap column and two rows apart: the tile's own worst is
15.3 mV at a clock gate, and the worst cell of the cluster 45.8 mV, in the
tile copy ``u_tile_r1_c2`` whose pins take 30.5 mV from the top.

Not run or not checked
----------------------

The scan enable tree was tried at the top and not taken (55 fewer cells on
``scan_en``, 228 more in the ring class). The cure stage's outcome moves with
any change to the top's inputs; the last rounds of R39 alternate. DRC, LVS
and equivalence ran on R39's layouts only, not on the trials.
