R36 Release 1.4
===============

Release 1.4 is commit 384641a, which holds the figures that run R35
recorded into ``runs/signoff.csv``. It was cloned into an empty folder with
an empty build folder and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

with the default of eight threads, from 17:49 to 18:57 (68 min). This built
both levels to GDS, the cluster's crosstalk cure stage and its slew step
included, ran the sign-off command with the release bars on the tile and
then on the cluster, and ran every own check, the demos and the hand-off.
CI (``.ci/run`` with an empty home folder, in its own clean clone) passed
on the same commit beside the release run. The command took ``--release``
with the three rows of ``signoff/pending`` open, since their keys are the
project's own.

Verdicts
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL signoff-all: crosstalk-links power-groups dynamic-drop

The three failing own checks are those that ``signoff/pending`` lists:

::

    FAIL nx_cluster power target: 84.5602 mW against at most 84.0000 mW
    Combined worst at any cell or SRAM pin: 63.671 mV against 49 mV, FAIL.
    func   slow    setup  u_north.link_s0_out > u_south.link_n0_in      244.8           -38.3        206.5             -76.6          -283.1         [7]        FAIL

Every other own check passes, with all 40 damaged-input demonstrations,
the drop demonstration's new hot region among them.

Layouts
-------

The final DEFs and netlists of both levels equal R35's byte for byte. The
GDS files differ from R35's only in the time stamps of their library and
structure records (1 and 191 records of the tile's 2,752,592, 1 and 240 of
the cluster's 8,352,597), read record by record. The sign-off figures
therefore equal R35's, and R35's before and after table stands for the
release.

Not run
-------

Nothing of the release flow was left out. The hand-off's abstract of the
cluster still opens M8 and M9 only around each broadcast pin (review row
G1), which the abstract check holds it to.
