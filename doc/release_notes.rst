Release notes
=============

Release 1.1 (in progress, not signed off)
-----------------------------------------

Release 1.1 cuts the repair and hold buffers and the power of release 1.0
without changing the RTL, the testbenches, the limits, the budgets or the
corners. Run record R16 gives the buffers of release 1.0 by class, the
causes read on its layouts and the trials. What changed:

* Hold repair may use the kit's HB delay cells, and only hold repair; the
  hold margins follow the error measured on release 1.0 (tile 12 ps, top
  10 ps, from 20 and 15).
* Each SRAM's clock buffer hangs one tree level higher, so the SRAM is
  clocked with its fetch registers instead of one buffer after them.
* The router's cure against coupling from neighbouring wires is off at the
  top, where it buffered nets into and over the tiles that no limit covers.
* Spare setup slack goes to power recovery after the clock tree's repair,
  and the tile's tree has a leaf slew of 70 ps (47.3 ps at TT against the
  limit of 60 ps).
* Scan port drivers are BUFx8 cells that repair leaves in place; the chain
  checks follow the inverter pairs that repair adds.
* ``make`` builds with eight threads by default, the count of both releases.

Run R17 (commit 8d932bd, ``make signoff`` with ``--record``) gave SIGNOFF
PASS at both levels: 18,699 repair and hold buffers in the whole cluster
against 34,872; tile 7.07 mW, setup +36.1 ps, hold +12.1 ps; cluster
85.6 mW, setup +105.9 ps, hold +8.8 ps; flat setup +73.6 ps and hold
+8.7 ps. It is not a release: the power target of 84.0 mW is missed, and the
own clock check fails with a skew of 118.5 ps (limit 100 ps) because the SRAMs
now arrive 35 to 80 ps before the top's flops. Both stand in
``signoff/pending``. The first attempt at a release run from a clean
checkout combined ``--record`` with ``--release``, which the sign-off command
refuses; a release compares with a record written in a run of its own.

Release 1.0
-----------

Release 1.0 is the first hand-off of the NX cluster to chip integration: the
tile ``nx_tile`` (60.21 um square) and the cluster ``nx_cluster``
(400 x 200 um), routed in ASAP7 at 1.06 GHz and signed off at both levels.
The release commit is the one on which ``make signoff`` was run from a clean
checkout with an empty build folder and both sign-off runs were made with
``--release``. Its record is ``runs/r14_release.rst``.

Contents
~~~~~~~~

* RTL of both levels, frozen at commit 7901d7a, with the reference models and
  self-checking testbenches.
* Constraints of both levels in function and shift mode.
* Synthesis, scan, floorplan, power grid, placement, clock tree and routing
  scripts, run by ``make`` on the OpenROAD flow scripts.
* Sign-off configuration of both levels with the locked limits and their
  outline goals.
* The project's own checks, each shown failing once on a damaged input.

Hand-off views and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes, under ``build/handoff/``, for each level: GDS, LEF
abstract, Liberty views at SS, TT and FF, netlist, SPEF per corner and
self-contained SDC per mode, with the tile's pin order file. It also writes
the timing summary with the worst paths per level, mode and corner, the
static drop per level and rail with drop maps, the drop at 1.25 times the
workload's power with both levels' shares added, and the cell counts by kind.
``MANIFEST.tsv`` lists every file with its size and SHA-256, and the target
fails on a missing or empty file. ``doc/integration.rst`` describes the views,
the pins and how the chip reaches each of them.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tile core is sized at 54% with the margin outside it (60.21 um).
* The broadcast ports (``clk``, ``ring_clk``, both resets, ``seq_run`` and
  ``scan_en``) are M7 pins inside the outline, reachable from above in an
  abutted array, and scan data chains by abutment.
* A ring reset no longer lowers a request that the core may have seen, and
  the drop of a ring request is decided once, when its header passes.
* Every scan chain ends on a flop that its reset clears, every net has one
  driver, and the tile's chains follow its clock gates, which took the tile
  from 1,119 to 614 hold buffers.
* Every timing exception names the endpoints that its reason covers.
* The tile's link inputs have a minimum delay of 35 ps, derived from the
  tile's own fastest link output.
* The hops between abutted clusters are timed (``make chip-links``).

Figures
~~~~~~~

The release run R14 (``make signoff`` from a clean checkout, 44 minutes)
gave SIGNOFF PASS on both levels with the release bars, and every own check
passed. Its figures equal those of the sign-off runs R12 (tile) and R13
(cluster), which the README gives. In brief: setup
+45.7 ps (tile) and +87.7 ps (cluster) at SS, hold +15.9 ps and +12.6 ps at
FF, flat setup +37.5 ps and hold +12.6 ps, clock insertion 467.2 ps and skew
84.6 ps, and a static drop of 1.30% (VDD) at 1.25 times the workload's power.

Open items
~~~~~~~~~~

``signoff/pending`` lists no open item. The following are known and left as
they are:

* The schedule inputs of the tile carry 448 of its 614 hold buffers, because
  their minimum input delay is 0. The fetch registers that launch them are on
  the top's tree, and flat timing proves those hops.
* The chip-level hop check was run at SS and FF only, without a channel or
  repeaters between clusters and without crosstalk, and its skew windows are
  requirements on the chip's clock distribution, which this project does not
  build.
* The schedule SRAM has a typical-only Liberty view, so its timing carries a
  10% derate and its power (3 mW each) is an estimate.
