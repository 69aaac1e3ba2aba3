Release notes
=============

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
