R32 and R33 Release 1.3, recorded sign-off
==========================================

Release 1.3 keeps the RTL (frozen at commit af78a1a) and the flow of release
1.2 and takes the cluster's power over the workload's run window, with the
supply integrity estimate in ``make signoff``. The testbenches, models,
limits, budgets, uncertainty, derates and corners are unchanged.

R32
---

Commit 27e9dc9 was cloned into an empty folder with an empty build folder
and built with ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` and the
default of eight threads, in 85 min of wall time. Its final DEFs and
netlists equal release 1.2's (R28) byte for byte, and both sign-off runs
passed::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL signoff-all: dynamic-drop handoff

The hand-off failed because its manifest check did not list the new
current density reports as hand-off files (``FAIL manifest:
reports/current_density_nx_tile.txt is not a hand-off file``). Commit
216730b lists them; ``make handoff`` on R32's build then passed (34 files).

R33
---

Commit 216730b, on which CI passes (``.ci/run`` with an empty HOME, beside
the run), was cloned into an empty folder with an empty build folder and
built with ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` and eight threads,
in 77 min of wall time (``r33_release/verdicts.txt``)::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL signoff-all: dynamic-drop

The dynamic drop estimate is the one item of ``signoff/pending``; every
other own check passed, flat timing, the crosstalk readings of both levels
and of the hops, the power groups and the hand-off (34 files, the current
density reports among them) included, and all 34 demonstrations on damaged
inputs failed as they must. The final DEFs and netlists of both levels equal
R28's byte for byte. The run wrote ``runs/signoff.csv``, in which only the
cluster's ``power_mw`` moves, from 73.1946 (whole run) to 83.9895 (run
window).

Before and after
----------------

Before is release 1.2 as recorded (R27, the whole workload run); after is
this run at the run window. The layouts are the same, so every difference
is the window and the new analyses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R27)
     - Release 1.3 (R33)
   * - cluster power
     - 73.19 mW
     - 83.99 mW (target 84.0 mW)
   * - top's own cells, SRAM output nets
     - 1.65 mW, 0.01 mW
     - 8.95 mW, 3.50 mW
   * - tile power (its own workload run)
     - 5.942 mW
     - 5.942 mW
   * - top static drop, VDD / VSS
     - 0.747% / 0.681%
     - 0.771% / 0.704% (limit 2.0%)
   * - both levels at 1.25 times, VDD / VSS
     - 1.224% / 1.121%
     - 1.254% / 1.149% (limit 3%)
   * - dynamic drop estimate, worst cell
     - not analysed
     - 81.9 mV, tile clock leaf buffer (budget 49 mV); top's own worst 49.4 mV
   * - decap, tile / top
     - not counted
     - 19.08 pF / 579.24 pF
   * - worst current density at 1.25 times
     - not reported
     - 2.10 mA/um (tile M2), 5.77 mA/um (top M6), 0.126 mA a cut (top V8)
   * - setup SS func, cluster / tile
     - +102.1 ps / +25.2 ps
     - +102.1 ps / +25.2 ps
   * - hold FF, cluster / tile
     - +9.9 ps / +8.3 ps
     - +9.9 ps / +8.3 ps
   * - repair and hold buffers, whole cluster
     - 21,970
     - 21,970

The power by group at the window equals R29's
(``r29_peak/power_groups_window.txt``), and the estimate's worst cells and
ten worst places equal R29's within 0.002 mV (``r33_release/dynamic_drop.txt``).
The demonstrations of the estimate (``r33_release/demos.txt``) passed the
tile alone at half its charge (18.5 mV) and failed it at 73.8 mV with the
clock leaf region taken back up.

Not run
-------

No ``--release`` run was made of release 1.3; the sign-off command refuses
``--release`` and ``--record`` in one run, and R33 is the recorded run. The
attempts on the dynamic drop (R31) were not built at both levels together.
