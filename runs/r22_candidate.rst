R22 Release 1.2 candidate
=========================

The candidate for release 1.2 carries the RTL of commit af78a1a (clock gates
of review rows P1 to P3, write-data isolation of P4) and the flow changes of
run R21. It was built in a clean clone of the project with its own build
folder and the default eight threads, and signed off with ``--record``.
Three attempts were needed at the cluster, and the last still misses setup
on one SRAM read-back endpoint, so release 1.2 was not made. The record in
``runs/signoff.csv`` stays that of release 1.1.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Tile
     - Cluster
   * - 84dcf7f
     - SIGNOFF PASS
     - stock detailed route left 693 markers, final extraction refused the
       layout
   * - 4faa5af (closing route pass at the cluster)
     - SIGNOFF PASS, 5.9418 mW
     - SIGNOFF FAIL: setup -15.8 ps (SRAM read-back into the ring response),
       14 pins over the 320 ps slew limit; clock skew 101.1 ps
   * - 8eb74f3 (two SRAM clock buffers)
     - unchanged
     - setup -31.6 ps on the same path, 8 pins over the slew limit; skew
       80.9 ps
   * - 411051d (repair on extracted routes)
     - SIGNOFF PASS, figures equal to 4faa5af
     - SIGNOFF FAIL in slack alone (28 checks pass, 73.19 mW); setup -14.3 ps at SS on
       ``u_sched_r1_c3.u_ram/rd_out[98]`` to
       ``u_ring_ctrl.u_cross_recv.ack_data[98]``, one of 10,673 endpoints

The router's repair on extracted routes read +11.4 ps on that path where the
sign-off's extraction read -14.3 ps. With the repair aimed at 30 ps
(commit b8f7ade), the rebuilt cluster passes the sign-off's slack and
electrical checks, run alone with ``--only slack,electrical``: setup
+17.9 ps at SS and hold +9.9 ps at FF in function mode, +190.6 ps and
+23.9 ps in shift mode, with the same buffer counts. A whole sign-off run,
the record and the release run of that layout remain. The path runs from the SRAM at the east
end of the south row to the ring controller at the west end of the south
strip, and its SRAM side is timed by the typical-only SRAM view, so the
sign-off marks it as an estimate.

Figures of the candidate
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R18, R19)
     - Candidate (411051d)
   * - power at the workload, tile
     - 7.070 mW
     - 5.942 mW
   * - power at the workload, whole cluster
     - 85.75 mW
     - 73.19 mW (target 84.0)
   * - cluster setup / hold (SS / FF)
     - +85.0 / +8.9 ps
     - -14.3 / +9.9 ps; +17.9 / +9.9 ps with the repair at 30 ps
   * - tile setup / hold (SS / FF)
     - +36.1 / +12.1 ps
     - +25.2 / +8.3 ps
   * - tile cell area
     - 1,985.1 um2
     - 2,016.1 um2 (54.2% of the frozen core)
   * - placed cells, tile / top / whole cluster
     - 11,586 / 19,072 / 111,760
     - 12,037 / 16,863 / 113,159
   * - repair and hold buffers, whole cluster
     - 15,166 + 4,652 = 19,818
     - 15,344 + 6,597 = 21,941 (target 22,000)
   * - cluster clock insertion / skew (flat, SS)
     - 425.7 / 88.2 ps
     - 427.1 / 80.9 ps
   * - tile crosstalk reading, worst with coupling
     - -173.2 ps (R21, aim's fitted terms on)
     - every class passes in the trial of R21 (+15.9 ps)

Not run on the candidate: the own checks after both sign-off runs (flat
timing, crosstalk, chip-level hops, scan shift, four-state runs, hand-off),
since the cluster's sign-off failed; the earlier attempt at 4faa5af ran them
and failed flat timing (-16.1 ps, the same path), the cluster clock (skew
101.1 ps), the crosstalk reading of the top and the hops, the crosstalk demo
(its net, scaled by 8, kept 169.5 ps; now scaled by 32, not rerun) and the
hand-off reports, while the scan shift, four-state runs, exceptions, floorplan
checks, power groups and their demos passed.
