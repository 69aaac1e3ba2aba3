R17 Recorded sign-off of the release 1.1 candidate
==================================================

Commit 8d932bd, with the changes of R16, was built in the working build
folder (the stages rebuilt from the synthesized netlists of release 1.0, which
the unchanged RTL gives again) and signed off with

::

    make signoff THREADS=8 SIGNOFF_FLAGS="-j 6 --record"

which ran both sign-off runs, wrote their figures into ``runs/signoff.csv``
and ran the own checks. This is not the release run: a release compares its
figures with a record written in a run of its own, and the sign-off command
refuses ``--record`` together with ``--release``, which the first attempt
from a clean checkout did (it ended with ``SIGNOFF ERROR`` on both levels).
The release run from a clean checkout with ``--release`` on this record has
not been made.

Verdicts
--------

::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL signoff-all: cluster-clock

Before and after
----------------

R14 is release 1.0; R17 is this run. Timing is the sign-off's, from
extracted parasitics; power is at the workload at TT. TNS was 0 in every
mode and corner of both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile R14
     - Tile R17
     - Cluster R14
     - Cluster R17
   * - repair buffers (level's own)
     - 1,407
     - 1,378
     - 12,984
     - 4,144
   * - hold buffers (level's own)
     - 614
     - 175
     - 5,720
     - 2,131
   * - repair and hold buffers, whole cluster
     -
     -
     - 34,872
     - 18,699
   * - placed cells (level's own)
     - 12,055
     - 11,586
     - 30,455
     - 17,937
   * - cell area (um2)
     - 2,026.8
     - 1,985.1
     - 3,626.1
     - 2,520.4
   * - power at the workload (mW)
     - 7.19
     - 7.07
     - 86.7
     - 85.6
   * - setup, func / shift, SS (ps)
     - +45.7 / +523.1
     - +36.1 / +571.0
     - +87.7 / +168.8
     - +105.9 / +164.1
   * - hold, FF (ps)
     - +15.9
     - +12.1
     - +12.6
     - +8.8
   * - flat setup / hold, func (ps)
     -
     -
     - +37.5 / +12.6
     - +73.6 / +8.7
   * - clock insertion / skew, flat SS (ps)
     -
     -
     - 467.2 / 84.6
     - 421.1 / 118.5 (fails)

Buffers by class
----------------

``r17_candidate/classes.txt`` holds the full tables (``make
buffer-classes``). Against release 1.0: the tile's schedule-input hold
buffers fell from 400 to 131, the top's SRAM write and address hold buffers
from 2,223 to 141, its boundary-link hold buffers from 2,893 to 1,723 and
its tile-to-tile hold buffers from 262 to 66; the top's ring repair buffers
fell from 8,431 to 2,193 and its global-route repair from 4,949 to 4. The
boundary links stay the largest hold class, for the locked minimum input
delay of 0 (R16).

Targets of release 1.1
----------------------

* Repair and hold buffers at most 22,000: 18,699, met.
* Power at the workload at most 84.0 mW: 85.6 mW, missed. The tiles give 8 x 7.07 mW,
  the SRAMs 24 mW and the top 5.07 mW. R16 gives the attempts and what
  limits them; the item stands in ``signoff/pending``.

Own checks
----------

Flat timing passed in both modes at SS and FF (func setup +73.6 ps, hold
+8.7 ps; shift +164.1 ps, +8.7 ps), the chip-level hops passed (64), and
the hand-off checks passed. ``make cluster-clock`` failed, and with it
``make signoff``::

    top      3113      359.7      421.1
    sram        8      302.6      335.1
    tile        8      338.1      403.8
    insertion 421.1 ps (limit 595), skew 118.5 ps (limit 100): FAIL

The SRAMs, now clocked one tree level higher, arrive 35 to 80 ps before the
top's flops, and the check counts them with the flops. Among the flops alone
(top and tiles) the spread is 83.0 ps. The check stays as it is; the SRAM
clock buffer needs a place in the tree that meets both its hold and the
skew bound, which was not built in this run. Release 1.1 is therefore not
signed off.
