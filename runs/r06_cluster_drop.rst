R06 Cluster supply drop
=======================

The last whole sign-off of the routed cluster failed the static drop check
against the top's share of 2.0%, at 84.55 mW of workload power. The grid
above M7 was changed, the cluster was rebuilt (``make cluster-final``), and
the power, drop, timing and layout checks were run again.

::

    ir  fail  drop/VDD  3.1401 % (at most 2), 22 mV at u_sched_r0_c2.u_ram (208.96, 52.104)
    ir  fail  drop/VSS  2.6837 % (at most 2), 18.8 mV at u_sched_r0_c3.u_ram (296.33, 52.104)

Cause
-----

The sign-off's voltage map holds one value for each instance, so the grid
was solved again outside the sign-off with its resistances, loads and feed
points, and the node voltages were read layer by layer over the worst SRAM.
That solution gave 21.5 mV against the sign-off's 22.0 mV.

.. list-table:: VDD drop over the worst SRAM, by layer (mV)
   :header-rows: 1

   * - Layer
     - Before, u_sched_r0_c2
     - After, u_sched_r1_c2
   * - M8
     - 16.0 to 17.8
     - 0.1 to 3.8
   * - M7
     - 16.2 to 21.5
     - 3.1 to 5.9
   * - M6 to the M4 pins
     - 21.5
     - 6.0

Most of the drop built in M9 and M8 before the current reached the SRAM.
Each bump fed a single 1.6 um M9 strap at three points, and M9 had already
dropped 4.6 mV where it crossed the M8 strap under the same pad. From there
one 1.6 um M8 strap carried the current of the SRAM and its neighbours
along the bump row, at 0.25 ohm per um, and it reached the SRAM's M7 straps
at 16 mV. M7 added about 5 mV along the SRAM between two bump rows. The
macro grid from M7 down to the M4 pins added less than 0.1 mV, so a denser
macro grid or more V4 cuts would not have helped.

Fix
---

Each bump row now has three VDD and VSS pairs on M8, and each bump column
three on M9, 1.8 um wide and 1.0 um apart. The group spans 15.8 um, so the
16 um pad covers all six straps. M8 and M9 may not be wider than 2 um, and
straps over 1 um wide need 1 um of space. Each bump is fed at three points
along every strap of its net under the pad (at the pad's centre and 7 um to
either side), 144 points per net. Signals are routed on M7 and below, so
the global router's capacity is unchanged (6,626,369 against 6,626,276).

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VDD drop
     - 3.14% (22.0 mV)
     - 0.86% (6.02 mV)
   * - VSS drop
     - 2.68% (18.8 mV)
     - 0.88% (6.18 mV)
   * - worst instance, VDD
     - u_sched_r0_c2.u_ram
     - u_sched_r1_c2.u_ram
   * - worst instance, VSS
     - u_sched_r0_c3.u_ram
     - u_sched_r0_c3.u_ram
   * - workload power (mW)
     - 84.55
     - 84.65
   * - setup slack, func, SS (ps)
     - +85.8
     - +87.0
   * - hold slack, FF (ps)
     - +13.5
     - +12.7
   * - clock skew (ps)
     - 39.6
     - 54.6
   * - router violations
     - 0
     - 0
   * - global-route congestion, total
     - 8,496
     - 7,652
   * - signal wire (um)
     - 483,339
     - 489,550

The rebuild started at synthesis, because the fetch unit's RTL, the pin
placement and the scan stitch had changed since the last run. The changes
in slack, skew and wire come from those, since the grid lies above every
signal layer and leaves their capacity as it was. The scan chains traced
clean after placement and again on the final database (16 clk chains of 194
to 195 top flops and four tile segments each, and the ring_clk chain of 429
flops and eight tiles).

::

    ir  pass  drop/VDD  0.86043 % (at most 2), 6.02 mV at u_sched_r1_c2.u_ram (208.96, 147.936)
    ir  pass  drop/VSS  0.88257 % (at most 2), 6.18 mV at u_sched_r0_c3.u_ram (296.33, 52.104)

The deck check passed with no judged marker, on 168 of the die's 840
windows, and found no marker of the M8 and M9 width or spacing rules. The V7
arrays under the extra M8 straps raised the V7.M8.AUX.2 markers from 7,875
to 23,978. That rule is among those that stock blocks break too, and the
sign-off does not judge it.

The power and drop checks took 6 minutes, the timing and layout checks 6,
the deck check 16, and the rebuild from synthesis to GDS 3.

Open points
-----------

The drop is counted with 5.98 mW for each SRAM, because the 3 mW of the
limits file comes on top of the 2.98 mW that the kit's Liberty states, where
the specification counts 3 mW in all. The drop at the SRAMs is therefore
pessimistic.

Global routing still ends with overflow at the north-west corner of
u_tile_r0_c1, as before the change, and detailed routing clears it.
