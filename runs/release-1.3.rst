Release 1.3 (r1.3)
==================

Version 1.3 is commit ``2204cc2`` (tag ``v1.3``). The release run took a
fresh clone of that commit, with ``build/`` a link to an empty folder, and
ran ``make release``: both levels of version 1.0 from synthesis to GDS and
their sign-off runs, the ECO of version 1.1 and the 1.1 top, the spare
stage of version 1.2, the metal-only fix of version 1.3 on the 1.2
partition with its equivalence check and the 1.2 top around it, the
sign-off runs of all eight configurations, the views and hand-off checks
of 1.3, the block's views, every own target script on the 1.3 layouts, the
gate-level scan and reset checks on the 1.3 netlists, ``make formal`` on the
1.3 RTL and the strict antenna deck on the 1.3 GDS files. Every sign-off run
was judged by the release bars (``--release``). It ended with exit 0 after
131 minutes 16 seconds (13:01:39 to 15:12:55 UTC on 2026-12-25, 15 cores, the flow pinned at
six threads). The local landing checks (``.ci/run`` on a clean clone of
``7806404``, a documentation commit after it with the same scripts, empty
``HOME``) ran beside it and passed 37 of 37 in 37 minutes 7 seconds.

Sign-off
--------

::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eoc_partition-1.1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-1.1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS eoc_partition-1.2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-1.2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS eoc_partition-1.3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-1.3: 32 passed; not applicable: rebuilt, faults

All eight reports carry ``release: true``, and each ``record`` check found
its figures equal to the rows of ``runs/signoff.csv``. The 1.3 partition's
``frozen`` check kept the 1.2 layout's cells, fillers, placement, pins,
outline and clock tree and its supply layers, and its goals held cells
added, removed, moved and resized at 0 and nets rerouted at 22.

Reproduction
------------

The final DEFs of 1.0, 1.1 and 1.2 at both levels are byte-identical to
those of release r1.2. The 1.3 partition's DEF and netlist and the 1.3
top's DEF are byte-identical to those of run m01.

The fix
-------

From ``metal.rpt`` in the release run, against the 1.2 partition; slack
from the flow's timer on its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
   * - spares used, cluster p11
     - one each of ``and2_1``, ``nor2_1``, ``nand2_1``, ``a21oi_1``,
       ``o21ai_1``, ``mux2_1``, ``inv_1``, ``sdfrbpq_1``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets new, rerouted, of them clock
     - 8, 14, 1
   * - released nets moved by the router
     - 0
   * - new wire (um), after less before
     - Metal2 112.3, Metal3 698.8, Metal4 283.1, Metal5 549.1
   * - new vias
     - Via1 8, Via2 19, Via3 13, Via4 8
   * - setup / hold slack, slow, before and after
     - +0.003 / +0.252 ns, unchanged
   * - setup / hold slack, fast, before and after
     - +0.375 / +0.049 ns, unchanged
   * - sign-off slack, partition-1.3 and top-1.3
     - +0.010648 / +0.094424 ns and +0.006217 / +0.056065 ns, as 1.2

Own checks
----------

::

    eoc_partition: PASS, 0 faults, limit 5 ps
    eoc_top: PASS, 0 faults, limit 5 ps
    flat timing 38 passed, clocks 108 passed, Gray 20 passed, IR 2 passed, slew 1 passed
    floorplan 14 + 15 passed, spare check 26 + 24 passed (the partition with the fix table)
    targets: all passed
    scan and reset: 2 of 2 checks passed, twice
    formal: PASS
    PASS antenna: eoc_partition.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates
    PASS antenna: eoc_top.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates

After the release
-----------------

The release bench let mutant 3 of the top's draw survive. Commit
``3592afa`` adds a sweep to the ``counters`` run that catches it, and
sign-off's bench, gate simulation and mutants checks on both levels passed
with it (``top-1.3-bench``: mutants 30 of 30 and control 19 of 20;
``partition-1.3-bench``: bench 18 of 18, gate simulation 24 of 24, mutants
29 of 30 with the known survivor 8, control 20 of 20). The layouts are
unchanged by it.
