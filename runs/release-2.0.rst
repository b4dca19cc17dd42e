Release 2.0 (r2.0)
==================

Version 2.0 is commit ``d44996e`` (tag ``v2.0``). The release run took a
fresh clone of that commit, with ``build/`` a link to an empty folder and an
empty ``HOME``, and ran ``make release``. That rebuilt versions 1.0 to 1.3
as before (both 1.0 levels from synthesis, the 1.1 ECO, the 1.2 spare stage
and the 1.3 metal-only fix, each with its sign-off runs, unit and model
tests, spare and floorplan checks), and then 2.0: both levels from
synthesis to GDS (``make v2-views``), their equivalence with the 2.0 RTL,
the bank-gate proofs and their mutant runs, the equivalence against the 1.3
RTL, the two 2.0 sign-off runs, the pin and floorplan checks against 1.3,
the views and hand-off checks, every own target script, the gate-level scan
and reset checks, ``make formal`` on the 2.0 RTL and the strict antenna
deck on the 2.0 GDS files. Every sign-off run was judged by the release bars
(``--release``). It ended with exit 0 after 157 minutes 6 seconds (00:06:46 to 02:43:52 UTC on
2026-12-26, 15 cores, the flow pinned at six threads). Other runs shared
the machine for its first hour: partial sign-off runs and the strict
antenna deck of the same 2.0 top layout, and a trial of the landing
checks.

A first release run of ``7b3186d`` stopped after 47 minutes at the 1.2
spare check, because the spare targets had been moved to 2.0's cluster
table. Commit ``d44996e`` gives the 1.2 and 1.3 checks their own table, and
the run above started again from an empty folder.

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
    SIGNOFF PASS eoc_partition-2.0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eoc_top-2.0: 32 passed; not applicable: rebuilt, faults

All ten reports carry ``release: true``, and each ``record`` check found
its figures within its tolerance of the rows of ``runs/signoff.csv``.

Reproduction
------------

The final DEFs of 1.0 to 1.3 at both levels have the same SHA-256 as the
DEFs that the sign-off runs partition-full to top-1.3 of the main build
read (the inputs in their ``report.json``). Those runs were made on
2026-12-24 and 2026-12-25, before release r1.3. The r1.3 build itself was
no longer on the machine, so the DEFs were not compared with r1.3's files
directly.

.. list-table::
   :header-rows: 1

   * - version
     - partition ``6_final.def``
     - top ``6_final.def``
   * - 1.0
     - ``91b2c70b...b05a``
     - ``47d19006...193f``
   * - 1.1
     - ``bf0e914b...d333``
     - ``47d19006...193f`` (the 1.0 top)
   * - 1.2
     - ``b631b205...75fd``
     - ``7d42540a...a22d``
   * - 1.3
     - ``4b8045a1...531d``
     - ``7d42540a...a22d`` (the 1.2 top)
   * - 2.0
     - ``1f630a71...6d91``
     - ``1d6f1097...48d8``

The 2.0 partition's DEF is that of run v03, and the 2.0 top's that of run
v04.

Power
-----

Sign-off's ``power`` check of each level, the bench's ``workload`` run on
the final netlist at the typical corner in functional mode, before (1.3)
and after (2.0), in mW. The top's figure includes its four partitions
(``macro``).

.. list-table::
   :header-rows: 1

   * - group
     - partition 1.3
     - partition 2.0
     - top 1.3
     - top 2.0
   * - total (``power_mw``)
     - 15.461
     - 10.200
     - 75.037
     - 50.463
   * - clock
     - 4.356
     - 2.488
     - 3.189
     - 2.651
   * - sequential
     - 9.594
     - 5.919
     - 4.712
     - 3.536
   * - combinational
     - 1.496
     - 1.778
     - 5.292
     - 3.477
   * - macro (SRAMs, and the partitions at the top)
     - 0.015
     - 0.015
     - 61.844
     - 40.799
   * - internal
     - 11.258
     - 6.864
     - 6.882
     - 5.422
   * - switching
     - 4.194
     - 3.327
     - 6.307
     - 4.236
   * - leakage
     - 0.009
     - 0.008
     - 0.005
     - 0.005

By unit, from ``scripts/power_breakdown.py`` on the same runs (each
instance by its hierarchical name; buffers follow their loads, and cells
that drive only clock pins join the tree), in mW:

.. list-table::
   :header-rows: 1

   * - partition unit
     - 1.3
     - 2.0
   * - clock-tree buffers and gates
     - 4.374
     - 2.501
   * - read side and walk table
     - 3.167
     - 1.622
   * - pass-through
     - 3.139
     - 3.310
   * - pair FIFOs and pair gates
     - 3.080
     - 1.464
   * - columns
     - 0.739
     - 0.736
   * - ring
     - 0.630
     - 0.244
   * - timebase and resets
     - 0.328
     - 0.323
   * - spares
     - 0.004
     - 0.000

.. list-table::
   :header-rows: 1

   * - top unit
     - 1.3
     - 2.0
   * - partitions
     - 61.844
     - 40.799
   * - pass-through
     - 6.534
     - 4.628
   * - clock-tree buffers and gates
     - 3.254
     - 2.707
   * - counters
     - 1.504
     - 0.832
   * - lanes
     - 1.295
     - 1.076
   * - ring
     - 0.342
     - 0.146
   * - periphery ports
     - 0.227
     - 0.237
   * - timebase, resets and other
     - 0.038
     - 0.037

In the partition the pass-through is the one unit that did not fall (3.139
to 3.310 mW): its 128 bits carry a new random word in every ``clk_tdc``
cycle of the workload, and its registers and wires are fixed by the
function. At the top its nets carry 144 fewer cells than in 1.3 (1,133
against 1,277), and its share fell by 1.9 mW.

Slack
-----

Worst setup and hold slack of each configuration over every mode and
corner, from the release run's reports, in ns:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
   * - partition 1.0
     - +0.010083
     - +0.094427
   * - top 1.0
     - +0.006217
     - +0.04817
   * - partition 1.1
     - +0.010648
     - +0.094424
   * - top 1.1
     - +0.006217
     - +0.056065
   * - partition 1.2
     - +0.010648
     - +0.094424
   * - top 1.2
     - +0.006217
     - +0.056065
   * - partition 1.3
     - +0.010648
     - +0.094424
   * - top 1.3
     - +0.006217
     - +0.056065
   * - partition 2.0
     - +0.011745
     - +0.098402
   * - top 2.0
     - +0.007134
     - +0.064589

Power against the goals: the partition's 10.200 mW is 34 % below 1.3 and
under both its goal (13.9 mW) and its aim (13.1 mW); the block's
50.463 mW is 33 % below 1.3 and under its goal (67.5 mW) and aim
(63.8 mW). Both ``goals`` checks passed.

Own checks of 2.0
-----------------

From the same run's log, on the 2.0 layouts and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make v2-equivalence``
     - both routed netlists EQUIVALENT to the 2.0 RTL
   * - ``make power-formal``, ``make power-formal-mutants``
     - 16 proofs pass and their controls fail; 4 mutants each fail their
       proof
   * - ``make power-equivalence``
     - top EQUIVALENT to the 1.3 top; partition INCONCLUSIVE (exit 2), as
       listed in ``signoff/pending``, so the run went on
   * - ``make v2-checks``
     - floorplan, spare and pin checks pass; LEF pins and outline equal to
       1.3 at both levels (1,588 and 5,337 pins)
   * - ``make handoff`` at both levels
     - PASS, 0 faults (limit 5 ps)
   * - flat timing
     - 38 of 38; worst setup +0.057 ns (``gray_b[17]``, func, slow), worst
       hold +0.018 ns (``u_ring.u_node.out_valid``, shift, fast)
   * - clock targets
     - 108 of 108; insertion 3.864 / 1.652 ns, skew 0.509 / 0.273 ns
       (slow / fast), 86.3 % of 20,011 ``clk_tdc`` registers behind the 28
       regional gates
   * - Gray, IR, slew, floorplan
     - spread at most 0.094 ns; IR 0.381 % (VDD) and 0.976 % (VSS);
       utilization 59.1 %
   * - spare targets
     - 24 and 24 items; worst reach 434.2 um (partition), 479.6 um (top)
   * - latency
     - 7 edges, 6.99 cycles request to FIFO write; pass-through 5 cycles
   * - ``make scan-check``, ``make reset-check``
     - 8 + 36 chains, 0 failed; 0 flops X after reset at both levels
   * - ``make formal`` on the 2.0 RTL
     - PASS: walk_write, request_sync (both modes) and snapshot_column pass, and their controls fail
   * - strict antenna deck on the 2.0 GDS
     - 0 entries at both levels (partition 370 s, top 918 s)

Open
----

* The equivalence checker leaves the 2.0 partition undecided against the
  1.3 RTL (pending list).
* The sign-off mutants check keeps eight survivors; four of them are
  answered by ``make power-formal-mutants``, which its score does not
  count.
* The top's worst setup slack (+0.007134 ns on count B) lies close to the
  1.3 top's +0.006217 ns (run v04, Open).
