R18 SRAM clock within the skew bound, recorded sign-off
=======================================================

R17 signed off at both levels, but ``make cluster-clock`` failed: the SRAMs,
each clocked by one BUFx12f fed from the net one level above its nearest
register leaf's parent, arrived 35 to 80 ps before the cluster's registers
(skew 118.5 ps against 100 ps). This run places the SRAM clock inside the
registers' spread and records the sign-off of the result.

Trials
------

Each trial rebuilt the cluster from the clock tree stage on, from the
placement of the working build, with eight threads, and changed only the
cells between the upper tree net and the SRAM's clock pin. The clock figures
are those of the cluster's own clock report (the script of ``make
cluster-clock``) on each trial's final layout, at SS with extracted wires.
The trial runner barred an older list of cells than the flow does, so its
one-buffer trial d0 does not equal R17 (2,431 against 2,131 hold buffers at
the top); the trials compare among themselves.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells from the upper net to the SRAM
     - SRAM clock (ps)
     - Latest register (ps)
     - Skew (ps)
     - Top repair / hold buffers
   * - d0
     - BUFx12f (as R17)
     - 304.6 to 340.6
     - 428.9
     - 124.3
     - 4,151 / 2,431
   * - dA
     - BUFx12f, BUFx12f
     - 323.7 to 359.1
     - 422.7
     - 99.0
     - 4,164 / 2,793
   * - dB
     - BUFx4f, BUFx12f
     - 324.4 to 360.5
     - 418.9
     - 94.5
     - 4,141 / 2,788
   * - dC
     - BUFx12f, BUFx12f, BUFx12f
     - 345.9 to 380.5
     - 421.7
     - 83.6
     - 4,152 / 3,446

dA and dB pass the bound by 1 to 6 ps, less than two builds of one flow may
differ by. dC puts the SRAMs inside the registers' own spread (the tiles'
earliest flops arrive at about 338 ps) for about 650 more hold buffers at
the SRAMs' write data and address than dB, and stays well under the buffer
target. The flow takes dC (``flow/nx_cluster/cts_repair.tcl``).

Recorded run
------------

Commit dd789bd (the flow change) with 36f5dc9 (the pending list) was built
in the working build folder and signed off with

::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 6 --record"

which ran both sign-off runs, wrote their figures into ``runs/signoff.csv``
(commit aef3fa4) and ran every own check, the damaged-input demos and the
hand-off. It ended with ``PASS signoff-all``. A clean checkout of 36f5dc9,
built with ``make tile-final tile-views cluster-final`` and eight threads in
an empty build folder, gave final DEFs and a cluster netlist byte for byte
equal to the working build's.

::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS signoff-all

Before and after
----------------

R14 is release 1.0, R17 the first candidate, R18 this run. Timing is the
sign-off's, from extracted parasitics; power is at the workload at TT. TNS
was 0 in every mode and corner of all three runs. The tile is the same
layout in R17 and R18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile R14
     - Tile R18
     - Cluster R14
     - Cluster R17
     - Cluster R18
   * - repair buffers (level's own)
     - 1,407
     - 1,378
     - 12,984
     - 4,144
     - 4,142
   * - hold buffers (level's own)
     - 614
     - 175
     - 5,720
     - 2,131
     - 3,252
   * - repair and hold buffers, whole cluster
     -
     -
     - 34,872
     - 18,699
     - 19,818
   * - placed cells (level's own)
     - 12,055
     - 11,586
     - 30,455
     - 17,937
     - 19,072
   * - cell area (um2)
     - 2,026.8
     - 1,985.1
     - 3,626.1
     - 2,520.4
     - 2,612.1
   * - power at the workload (mW)
     - 7.19
     - 7.07
     - 86.7
     - 85.6
     - 85.75
   * - setup, func / shift, SS (ps)
     - +45.7 / +523.1
     - +36.1 / +571.0
     - +87.7 / +168.8
     - +105.9 / +164.1
     - +85.0 / +121.3
   * - hold, FF (ps)
     - +15.9
     - +12.1
     - +12.6
     - +8.8
     - +8.9
   * - flat setup / hold, func (ps)
     -
     -
     - +37.5 / +12.6
     - +73.6 / +8.7
     - +73.6 / +8.9
   * - flat setup / hold, shift (ps)
     -
     -
     - +168.9 / +12.6
     - +164.1 / +8.7
     - +121.2 / +8.9
   * - clock insertion / skew, flat SS (ps)
     -
     -
     - 467.2 / 84.6
     - 421.1 / 118.5 (fails)
     - 425.7 / 88.2

The cluster's worst setup path in R17 ran from a scan input into a tile
(+105.9 ps); in R18 it runs from the sequencer's step register to a fetch
unit's address register (+85.0 ps). The worst shift path is a path-delay
bound between the ring controller's crossing registers in both runs (+164.1
and +121.3 ps). Why these paths lost time between the two builds was not
analysed; each stays above the limits.

Buffers by class
----------------

``make buffer-classes`` on this run's layouts; the full table is in
``r19_release/classes.txt`` (the release run's layouts are the same). Against
R17, the top's SRAM write data and address hold buffers rose from 141 to
1,220 (2,223 in release 1.0), and the other classes moved by less than 60.
Boundary links keep 1,770 hold buffers, the largest class, for the locked
minimum input delay of 0 (R16).

Targets of release 1.1
----------------------

* Repair and hold buffers at most 22,000: 19,818, met.
* Power at the workload at most 84.0 mW: 85.75 mW, missed. The tiles give
  8 x 7.07 mW, the SRAMs 24 mW and the top 5.19 mW. The tile's cells leak
  0.008 mW at TT; its power is 3.64 mW internal and 3.42 mW switching
  (the sign-off's power report, ``power/instances.tsv``). R16 gives the
  attempts and what limits them; the item stands in ``signoff/pending``.

Own checks
----------

Flat timing passed in both modes at SS and FF (func setup +73.6 ps, hold
+8.9 ps; shift +121.2 ps, +8.9 ps), the chip-level hops passed (64), the
SLVT shares are 0.8% (tile) and 1.7% (top), and ``make cluster-clock``
passed::

    kind    sinks earliest_ps  latest_ps
    top      3113      360.0      425.7
    sram        8      345.7      383.2
    tile        8      337.5      405.0
    insertion 425.7 ps (limit 595), skew 88.2 ps (limit 100): PASS
