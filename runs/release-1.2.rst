Release 1.2 (r1.2)
==================

Version 1.2 is commit ``0280a2c`` (tag ``v1.2``). The release run took a
fresh clone of that commit, with ``build/`` a link to an empty folder, and
ran ``make release``: both levels of version 1.0 from synthesis to GDS and
their sign-off runs, the ECO of version 1.1 and the 1.1 top with their
sign-off runs, the spare stage of version 1.2 at both levels with its
equivalence checks and the sign-off runs of both 1.2 configurations, the
views and hand-off checks of 1.2, the block's views, every own target
script on the 1.2 layouts (the spare check among them), the gate-level
scan and reset checks on the 1.2 netlists, ``make formal`` on the patched
RTL and the strict antenna deck on the 1.2 GDS files. Every sign-off run
was judged by the release bars (``--release``). It ended with exit 0 after
100 minutes 24 seconds (08:27:05 to 10:07:29 UTC on 2026-12-25, 15 cores, the flow
pinned at six threads). The local landing checks (``.ci/run`` on a clean
clone of the same commit, empty ``HOME``) ran beside it and passed 32 of 32
in 25 minutes 40 seconds.

Sign-off
--------

::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eoc_partition-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-1.1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS eoc_partition-1.2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-1.2: 32 passed; not applicable: rebuilt, faults

All six reports carry ``release: true``, and each ``record`` check found
its figures equal to the rows of ``runs/signoff.csv``. The release bars
leave the kit's extra DRC rules out at this size; the runs partition-1.2
and top-1.2 ran them on the same layouts and passed.

Reproduction
------------

The final DEFs of 1.0 (both levels) and of the 1.1 partition are
byte-identical to those of release r1.1. The 1.2 DEFs equal those of run
s01 line for line, the tool's header line aside.

The spare stage
---------------

From ``spare.rpt`` of each level in the release run; slack from the flow's
timer on its own extraction, before on the 1.1 layout and after the stage.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - spares added, one of each cell a cluster
     - 13 each of ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``,
       ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``inv_1``,
       ``inv_4``, ``buf_1``, ``buf_4``, ``sdfrbpq_1`` (169)
     - 17 of each (221)
   * - ties added (``sg13g2_tielo``)
     - 52
     - 71
   * - tie nets routed
     - 52
     - 71
   * - start nets freed beside shut-in pins / rerouted
     - 118 / 42, 0 clock nets
     - 187 / 100, 0 clock nets
   * - start cells moved, removed, resized
     - 0
     - 0
   * - setup slow, flow timer
     - +0.003 -> +0.003 ns
     - +0.002 -> +0.002 ns
   * - hold fast, flow timer
     - +0.049 -> +0.049 ns
     - +0.030 -> +0.030 ns
   * - sign-off setup / hold, 1.1 -> 1.2
     - +0.010648 / +0.094424 ns, unchanged
     - +0.006217 / +0.056065 ns, unchanged
   * - utilization (floorplan check)
     - 59.28 % -> 59.43 %
     - no rule

Own checks on 1.2
-----------------

.. code-block:: text

   eoc_partition: PASS, 0 faults, limit 5 ps                 (make handoff)
   eoc_top: PASS, 0 faults, limit 5 ps
   targets: all passed                                       (38, 108, 20, 2, 1, 14, 15, 24, 24 items)
   36 chains, 0 failed, 968 edges of clk_scan                (make scan-check)
   control outputs X or Z: 0                                 (make reset-check)
   formal: PASS                                              (walk_write, request_sync, snapshot_column)
   antenna: eoc_partition took 463 s, klayout exit 0
   PASS antenna: eoc_partition.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates
   antenna: eoc_top took 1081 s, klayout exit 0
   PASS antenna: eoc_top.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates

Not run in the release: a metal-only fix through the spares (design
review, SP-01 to SP-21, worked on paper only).
