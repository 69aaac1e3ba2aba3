R43 and R44 Sign-off from a clean checkout on a new machine
============================================================

Both runs were made on a new machine whose ``python3`` has NumPy, pandas
and KLayout's module but neither SciPy nor Matplotlib. Each cloned the
repository into an empty folder, with an empty build folder, and ran

::

    make signoff

with the default of eight threads and the default ``SIGNOFF_FLAGS`` of
``-j 6``, neither ``--record`` nor ``--release``.

R43: commit 98e4025
-------------------

From 04:00 to 05:29 (89 min). Both levels were built to GDS and both
sign-off runs passed; the own checks failed where a script imports SciPy or
Matplotlib (paths relative to the clone)::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    ModuleNotFoundError: No module named 'matplotlib'
    make[1]: *** [scripts/power_integrity.mk:37: decap-table] Error 1
    ModuleNotFoundError: No module named 'scipy'
    make[1]: *** [scripts/power_integrity.mk:60: build/power_integrity/drop/mesh/checked] Error 1
    make[1]: *** [scripts/handoff.mk:256: array-route] Error 1
    FAIL signoff-all: dynamic-drop dynamic-drop-demo drop-split handoff array-route

``handoff`` failed through ``current-density``, which reads the supply
meshes, and ``array-route`` then found no hand-off LEF. The other checks
passed, with 46 demonstrations; the two of ``dynamic-drop-demo`` did not
run. The lines of ``repair-limits-demo`` and ``write-hold-demo`` that start
with FAIL in the output are the damaged inputs that those demonstrations
must reject; both demonstrations passed.

With commit 16e3a56, which makes ``build/python`` from
``scripts/requirements.txt`` and runs those scripts in it, the five checks
were run again on R43's build folder, each as ``signoff-all`` calls it, and
passed: dynamic drop 44.62 mV against 49 mV, tile copy ``u_tile_r1_c2``
29.298 mV and SRAM ``u_sched_r1_c3.u_ram`` 32.159 mV from the top, both
drop demonstrations, the hand-off with its SDC, abstract and manifest
checks, and the array route with its picture.

R44: commit 16e3a56
-------------------

From 05:48 to 07:25 (97 min, the first 16 beside a CI run of the same
commit). ``make python-env`` made ``build/python`` in under half a minute
before any layout step, then::

    SIGNOFF PASS nx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS nx_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS: worst 44.62 mV against the budget of 49 mV
    worst tile copy u_tile_r1_c2 29.298 mV, worst SRAM u_sched_r1_c3.u_ram 32.159 mV
    PASS nx_cluster power target: 82.7774 mW against at most 84.0000 mW
    60 passed, 0 failed
    PASS crosstalk
    64 passed, 0 failed
    PASS crosstalk links
    PASS signoff-all

All 48 demonstrations passed. The buffer count reads 1,233 repair and 256
hold buffers in the tile and 3,962 and 1,025 at the top, 16,899 in the
whole cluster.

Layouts and figures
-------------------

The final DEFs and netlists of both levels from R43 and R44 are equal byte
for byte. The 13 figures of the tile and 17 of the cluster that both
reports hold and that ``runs/signoff.csv`` records from R42 are equal to
the recorded values at their recorded precision. CI (``.ci/run`` with an
empty home folder, in its own clean clone) passed on 16e3a56 in 16 min.
