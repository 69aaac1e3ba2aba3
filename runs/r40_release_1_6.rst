R40 Release 1.6
===============

Release 1.6 is commit 76b17e1, which holds the figures that run R39
recorded into ``runs/signoff.csv``. It was cloned into an empty folder with
an empty build folder and built with

::

    make signoff SIGNOFF_FLAGS="-j 6 --release"

with the default of eight threads, from 03:47 to 04:42 (55 min). This built
both levels to GDS, the scan enable tree, the sequencer's fence and clock,
the link step, spaced nets and crosstalk cure stage included, ran the
sign-off command with the release bars on the tile and then on the cluster,
and ran every own check, the demos, the hand-off and the array route. CI
(``.ci/run`` with an empty home folder, in its own clean clone) passed on
the same commit beside the release run. ``signoff/pending`` is empty.

Verdicts
--------

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff-all

Every own check passes, ``power-groups`` (83.5952 mW against 84.0 mW),
``dynamic-drop`` (45.846 mV against 49 mV), ``crosstalk-links`` (64 of 64
hops), ``crosstalk`` (60 of 60 classes), ``buffer-classes`` (15,129 buffers),
``repair-limits``, ``exceptions`` with the staged SRAM write-data pins, and
the 46 damaged-input demonstrations, ``write-hold-demo``, ``address_hold``
and the three of ``repair-limits-demo`` among them.

Layouts
-------

The final DEFs and netlists of both levels equal R39's byte for byte, and
so do the GDS files once the time stamps of their library and structure
records are set to zero. The cure stage listed the same classes and pins in
every round as R39's.
