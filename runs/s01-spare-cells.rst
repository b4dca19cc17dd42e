Both levels: spare clusters of version 1.2 (s01, partition-1.2, top-1.2)
========================================================================

Run s01 takes the 1.1 partition (``build/eco/eoc_partition``, the layout of
run e02) and the released top (``build/eoc_top``, run t11) through the spare
stage of the Elazig-EOC ECO document, section Version 1.2, with the cluster
tables of ``flow/spare``, and runs partition-1.2 and top-1.2 sign them off
with ``signoff/eoc_partition_1.2.toml`` and ``signoff/eoc_top_1.2.toml``.
The layouts are those of commit ``9be7c0f``; every stage before the spare
stage was kept.

Cause and fix
-------------

The first stage routed the tie nets with the start's wires as they were.
The router's repair passes moved 45 start nets to make room, four of them
clock leaves (``clknet_leaf_15__00346_`` among them, by 1 um jogs on
Metal2). Setting every start net ``FIXED`` kept the router off them, but
then 48 spare pins under start wires had no access point (DRT-0073). Two
changes followed: placement blockages over the start's clock wires on
Metal2 near the aim points keep the spares from under them, and the
signal nets beside a pin that is still shut in are freed and the route is
tried again. Blocking all Metal2 instead left one net rerouted but spread
the flops up to 129 um from their aim points.

On the top, the first aim points, evenly spaced along the spine, put t04
and t05 among the counters' and the lane arbiter's setup-critical logic
(26 and 31 cells with less than 0.15 ns of slow-corner slack within
130 um). The freed nets around them cost the flow's timer 8 ps, +0.002 to
-0.006 ns on a counter snapshot path. The spine clusters now stand where
at most five such cells lie within 130 um.

The ties were first assigned to the spares in the order of the cells, and
the flops, which the legalizer moves farthest, ended up to 66 um from
their tie. The stage now legalizes the spares first and sets each tie
between the spares it serves.

Results
-------

From ``spare.rpt`` of each level; slack from the flow's timer on its own
extraction, before on the start layout and after the stage.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters
     - 13
     - 17
   * - spares added, one of each of 13 cells a cluster
     - 169
     - 221
   * - ties added (``sg13g2_tielo``)
     - 52
     - 71
   * - tie nets routed
     - 52
     - 71
   * - signal nets freed beside shut-in pins
     - 118
     - 187
   * - start nets rerouted, clock / signal
     - 0 / 42
     - 0 / 100
   * - start cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - setup, slow corner
     - +0.003 -> +0.003 ns
     - +0.002 -> +0.002 ns
   * - hold, fast corner
     - +0.049 -> +0.049 ns
     - +0.030 -> +0.030 ns
   * - mean ``clk_tdc`` latency, slow (means file)
     - 1.9649 -> 1.9649 ns
     - 3.4331 -> 3.4332 ns
   * - cell area of the clusters
     - 2,783.3 um2
     - 3,661.5 um2
   * - utilization (floorplan check)
     - 59.28 % -> 59.43 %
     - no rule
   * - stage time at six threads
     - 53 s
     - 49 s

Sign-off counts the tie nets as rerouted nets (94 at the partition, 171
at the top) and the spare registers as added registers of the clock tree
and the logic, which the configurations list under ``except`` with their
reason.

Sign-off runs (``--record``, ``-j 12``):

.. code-block:: text

   partition-1.2
   PASS  frozen       7 of 7 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  slack        42 of 42 items passed, 61 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS eoc_partition-1.2: 30 passed; not applicable: rebuilt, levels, faults, record

   top-1.2
   PASS  frozen       7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        48 of 48 items passed, 49 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS eoc_top-1.2: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 1.1
     - 1.2
   * - partition setup / hold slack
     - +0.010648 / +0.094424 ns
     - +0.010648 / +0.094424 ns
   * - partition cell area
     - 620,841 um2
     - 623,624 um2
   * - partition power, workload, typical
     - 15.4583 mW
     - 15.4584 mW
   * - top setup / hold slack
     - +0.006217 / +0.056065 ns
     - +0.006217 / +0.056065 ns
   * - top cell area
     - 338,565 um2
     - 342,227 um2
   * - top power, workload, typical
     - 75.0262 mW
     - 75.0268 mW

Checks on the 1.2 layouts
-------------------------

* Equivalence of each level's netlist with the synthesis of 1.1
  (``make spare-equivalence``): EQUIVALENT at both levels.
* Spare check (``make spare-targets``): 24 of 24 rules at each level. The
  worst reach is 437.5 um in the partition (``sg13g2_a21oi_1``) and
  482.4 um at the top (``sg13g2_sdfrbpq_1``), against 500 um; the farthest
  spare input is 31.0 um and 30.9 um from its tie, against 40 um.
* Floorplan check: 14 of 14 at the partition (59.4 %), the 13 spare
  registers counted apart from the chains.
* ``make targets`` on the sign-off runs partition-1.2 and top-1.2: flat
  timing 38 of 38, clock targets 108 of 108, Gray 20 of 20, IR sum 2 of 2,
  clock slew 1 of 1, floorplan 14 and 15, spare check 24 and 24, latency
  and pass-through passed. Every figure equals 1.1's except flat timing in
  shift mode, which reads 3.4 ps less at the fast corner and 12.9 ps less
  at the slow one on the paths from the ports (worst hold +0.0237 to
  +0.0203 ns). The shift budgets count from the ``clk_scan`` register
  nearest the mean arrival. The mean moved by 0.003 ps (1.459872 to
  1.459875 ns at the fast corner), and the nearest register changed from
  ``g_pair[3]...entry[1][13]`` (arrival 1.5706 ns) to
  ``g_pair[0]...entry[2][18]`` (1.5740 ns) of partition 2.
* ``make handoff`` at both levels: PASS, 0 faults (limit 5 ps).
  ``make scan-check reset-check``: 36 chains, 0 failed; 0 flops X after
  reset.
* ``make formal`` on the patched RTL of 1.1, which 1.2 keeps: walk_write,
  request_sync and snapshot_column proved, each control failing as it must.
* Strict antenna deck (``make antenna-strict`` on the 1.2 GDS files,
  ``ANTENNA_THREADS=4``):

  .. code-block:: text

     antenna: eoc_partition took 367 s, klayout exit 0
     PASS antenna: eoc_partition.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates
     antenna: eoc_top took 841 s, klayout exit 0
     PASS antenna: eoc_top.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates

Not checked here: a metal-only fix through the spares was only worked on
paper (design review, SP-01 to SP-21), not built.
