R38 Release 1.5
===============

Release 1.5 is commit d25f36a, which holds the figures that run R37
recorded into ``runs/signoff.csv``. It was cloned into an empty folder with
an empty build folder and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

with the default of eight threads, from 22:35 to 23:26 (51 min). This built
both levels to GDS, the cluster's link step, spaced nets and crosstalk cure
stage included, ran the sign-off command with the release bars on the tile
and then on the cluster, and ran every own check, the demos, the hand-off
and the array route. CI (``.ci/run`` with an empty home folder, in its own
clean clone) passed on the same commit beside the release run. The command
took ``--release`` with the two rows of ``signoff/pending`` open, since
their keys are the project's own.

Verdicts
--------

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL signoff-all: dynamic-drop

The one failing own check is the drop budget that ``signoff/pending``
lists:

::

    FAIL: nx_tile clkbuf_leaf_9_clk at (14.53, 28.89) um in u_tile_r1_c2: 49.20 mV

Every other own check passes, ``power-groups`` (83.3479 mW against
84.0 mW), ``crosstalk-links`` (64 of 64 hops), ``crosstalk`` (60 of 60
classes), ``handoff`` with the openings of the broadcast pins and
``array-route`` among them, and so do the 40 damaged-input
demonstrations, two of them new (an abstract with 0.5 um windows, for the
abstract check and for the array route). The buffer count is not judged by
a check; it is R37's.

Layouts
-------

The final DEFs and netlists of both levels equal R37's byte for byte. The
GDS files differ from R37's only in the time stamps of their library and
structure records (192 records of the tile's GDS and 239 of the cluster's,
compared with those fields set to zero).
