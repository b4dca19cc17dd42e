Release 1.1 (r1.1)
==================

Version 1.1 is commit ``3de1c2f`` (tag ``v1.1``). The release run took a
fresh clone of that commit, with ``build/`` a link to an empty folder, and
ran ``make release``: both levels of version 1.0 from synthesis to GDS and
their sign-off runs, the ECO of version 1.1 on the routed partition with its
equivalence check, the 1.1 top's GDS and models, the sign-off runs of both
1.1 configurations, the views and hand-off checks of 1.1, the block's
views, every own target script on the 1.1 layouts, and the gate-level scan
and reset checks on the 1.1 netlists. Every sign-off run was judged by the
release bars (``--release``). It ended with exit 0 after 53 minutes 28
seconds (05:11:33 to 06:05:01 UTC on 2026-12-25, 15 cores, the flow pinned
at six threads). The local landing checks (``.ci/run`` on a clean clone of
the same commit, empty ``HOME``) ran beside it and passed 24 of 24 in 25
minutes.

Sign-off
--------

::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eoc_partition-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-1.1: 32 passed; not applicable: rebuilt, faults

All four reports carry ``release: true``, and each ``record`` check found
its figures equal to the rows of ``runs/signoff.csv``. The release bars
leave the kit's extra DRC rules out at this size; the runs partition-1.1
and top-1.1 ran them on the same layouts and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - setup slack, worst mode and corner
     - +0.0101 ns
     - +0.0106 ns
     - +0.0062 ns
     - +0.0062 ns
   * - hold slack
     - +0.0944 ns
     - +0.0944 ns
     - +0.0482 ns
     - +0.0561 ns
   * - placed cells
     - 32,715
     - 34,116
     - 20,613
     - 20,613
   * - power, workload, typical
     - 15.29 mW
     - 15.46 mW
     - 74.34 mW
     - 75.03 mW

The ECO
-------

From ``build/eco/eoc_partition/eco.rpt`` of the release run, which is the
same as run e02's; the final DEF is byte-identical to e02's, and the 1.0
DEFs of both levels to those of p12 and t11.

.. code-block:: text

   cells_added          1401     cells_removed        0
   start_cells_moved    0        start_cells_resized  0
   nets_rerouted        1676     nets_new             1401
   setup slow  +0.003 -> +0.003 ns (flow's timer)
   hold fast   +0.050 -> +0.049 ns
   equivalence: EQUIVALENT (exit 0)

The ECO's sources, synthesis, change finder, layout, views and equivalence
took 2 minutes of the run (05:37:42 to 05:39:44).

Own checks on version 1.1
-------------------------

.. code-block:: text

   eoc_partition: PASS, 0 faults, limit 5 ps        (make handoff)
   eoc_top: PASS, 0 faults, limit 5 ps
   38 passed, 0 failed                              (flat timing)
   108 passed, 0 failed                             (clock targets, slow and fast)
   20 passed, 0 failed                              (Gray counts)
   2 passed, 0 failed                               (IR sum)
   targets: all passed
   36 chains, 0 failed, 968 edges of clk_scan       (make scan-check)
   23832 of 24634 flops X before reset, 0 still X after reset

Not run in the release: the strict antenna deck, the DRC density rules and
``make formal``.
