Both levels: version 2.0 laid out for power (v01)
=================================================

Run v01 builds version 2.0 at both levels from synthesis with ``make v2-views
v2-power v2-slack v2-equivalence v2-checks`` on the commits of this record.
The 2.0 RTL patch (``eco/v2.0``) was not yet in the repository, so the sources
are those of 1.3, which has the same function. The figures below come from
that build unless a table says otherwise. A second build took the 2.0 RTL
patch as it stood on its own branch (commit ``9137799``) through the same
targets in ``build/v2.0-trial``, to see what the patch changes in the flow.
Sign-off ran with ``--only slack,electrical`` on both, and no whole sign-off
run was made.

Cause and fix
-------------

The partition's clock tree took 4.36 mW of 15.46 mW in 1.3, and most of it
goes into the leaves of the ungated branches, which the tree builder drove
with ``sg13g2_buf_8`` and ``sg13g2_buf_4`` for at most eight pins. We judged
six buffer lists on one placement with the power estimate after the tree
(table in the clock tree document, section Version 2.0) and kept
``sg13g2_buf_2`` leaves with ``sg13g2_buf_4`` and ``sg13g2_buf_8`` above them:
the clock group fell from 4.75 to 3.76 mW for 0.1 ns more latency.

The power estimate runs the testbench's workload run on the stage's netlist
and reads the activity in OpenROAD. The place-and-route tool's own power report gave a scan
flop 3.36 uW where sign-off gives 5.05 uW, and the simulator's activity file
names nets, which ``read_saif`` does not match beyond the ports, so the
estimate sets each net's rate and duty on its pins. The timer also leaves
the nets behind a macro's clocked outputs without activity, so the macros'
views are read with those arcs taken as combinational. On the routed 1.3
partition the estimate reads 15.63 mW against sign-off's 15.46 mW (``make
v2-power-reference``), and on the 1.3 block 75.89 mW against 75.04 mW
(``make v2-power-block-reference``, the top's own cells with four times the
partition's figure, as sign-off counts it):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition, estimate
     - partition-1.3
     - top, estimate
     - top-1.3
   * - clock
     - 4.517
     - 4.356
     - 3.387
     - 3.189
   * - sequential
     - 9.571
     - 9.594
     - 4.716
     - 4.712
   * - combinational
     - 1.529
     - 1.496
     - 5.260
     - 5.292
   * - macro
     - 0.015
     - 0.015
     - (partitions) 62.528
     - (partitions) 61.844
   * - total
     - 15.632
     - 15.461
     - 75.891
     - 75.037

The first power recovery (``repair_timing -recover_power 100 -setup_margin
0.02``) resized 1,286 cells, moved others to make room and rerouted 2,341
nets. It saved 0.03 mW and took the partition's sign-off slack from
+0.0168 / +0.1017 ns to -0.0028 / +0.0778 ns (the Gray outputs at the slow
corner, the hold into the SRAMs at the fast one). A margin of 0.1 ns instead
makes the repair work towards it and then take everything back. The stage now
keeps every cell on the nets of the paths within 0.1 ns (setup) or 0.2 ns
(hold) of their margins and every SRAM driver as it is, and holds every cell
that kept its size in place. Sign-off then read +0.0372 / +0.0977 ns.

With the 2.0 RTL the top's tree builder left the new gates' output nets
without trees, since it works only on the nets listed: a lane gate drove its
registers and a lockup latch alone, with 3.4 ns of slew and a pulse-width
miss at sign-off. Every gate's output net is now listed and built first. The
ring's snapshot bank, on the counter group's delay line, came 0.5 ns early,
and now gets a line of its own.

Results
-------

Stage times in seconds, from the stage runner on six threads:

.. list-table::
   :header-rows: 1

   * - level
     - synth
     - floorplan
     - place
     - cts
     - grt
     - route
     - eco
     - power
     - abstract
   * - partition
     - 4
     - 0
     - 9
     - 21
     - 13
     - 13
     - 19
     - 21
     - 9
   * - top
     - 2
     - 1
     - 10
     - 22
     - 19
     - 12
     - 16
     - 23
     - 8

Worst slack in ns from the flow's timer (``make v2-slack``), placement
estimates up to the tree, global routes at ``5_1_grt`` and the stage's own
extraction after:

.. list-table::
   :header-rows: 1

   * - stage
     - partition setup slow / fast
     - partition hold slow / fast
     - top setup slow / fast
     - top hold slow / fast
   * - 3_place
     - +0.141 / +0.405
     - -0.388 / -0.156
     - -1.965 / -0.095
     - -0.866 / -0.397
   * - 4_cts
     - +0.007 / +0.381
     - +0.117 / +0.031
     - -0.011 / +0.095
     - +0.204 / +0.063
   * - 5_1_grt
     - -0.014 / +0.382
     - +0.114 / +0.010
     - -0.037 / +0.094
     - +0.317 / +0.052
   * - 5_2_route
     - -0.001 / +0.383
     - +0.085 / +0.000
     - -0.025 / +0.095
     - +0.331 / +0.088
   * - 5_3_eco
     - +0.025 / +0.383
     - +0.271 / +0.056
     - -0.006 / +0.095
     - +0.329 / +0.088
   * - 5_4_power
     - +0.014 / +0.383
     - +0.273 / +0.057
     - -0.043 / +0.095
     - +0.326 / +0.083

The top's worst setup end in the flow is the recovery of the counters' reset
at the slow corner. Sign-off reads both levels with more slack:

.. list-table::
   :header-rows: 1

   * - sign-off, setup / hold (ns)
     - before the power stage
     - final
     - 1.3
   * - partition
     - +0.0168 / +0.1017
     - +0.0372 / +0.0977
     - +0.0106 / +0.0944
   * - top
     - +0.0189 / +0.0978
     - +0.0189 / +0.0920
     - +0.0062 / +0.0561

Electrical passes at both levels (19 of 19 items each).

A second build of 2.0 from the sources in a new folder (``make v2-views
V2_DIR=build/v2.0-fresh``) took 4 min 33 s for both levels and gave final DEFs
byte for byte equal to these.

The shared scripts change nothing for 1.0 to 1.3: the 1.0 partition and the
1.0 top, rebuilt from synthesis in this build with ``make finish``, have
final DEFs byte for byte equal to those of release r1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 on the 1.3 RTL
     - 1.3
   * - cells, partition (without SRAMs and fillers)
     - 34,375, with 238 spares and ties in 14 clusters
     - 34,337
   * - cells, top (without partitions and fillers)
     - 20,585, with 289 spares and ties in 17 clusters
     - 20,905
   * - utilization, partition
     - 59.0 %
     - 59.4 %
   * - partition tree
     - 1,023 buffers: 843 ``buf_2``, 166 ``buf_8``, 14 ``buf_4``
     - 943 cells, 390 ``buf_8``, 306 ``buf_4``, 115 ``inv_4``, 54 ``buf_16`` and others
   * - top tree below the lines
     - 539 buffers: 407 ``buf_2``, 104 ``buf_8``, 28 ``buf_4``
     - 474 cells, 272 ``inv_4``, 52 ``buf_16`` and others
   * - insertion delay, slow / fast
     - 3.961 / 1.648 ns
     - 3.770 / 1.607 ns
   * - clk_tdc skew, block / partition, slow
     - 0.418 / 0.376 ns
     - 0.357 / 0.333 ns
   * - clk_tdc registers behind regional gates
     - 85.4 % of 20,011
     - 85.4 % of 20,011
   * - worst spare reach, partition / top
     - 436.1 / 479.6 um
     - 437.5 / 482.4 um (1.2)

Clock targets ran on the flow's extraction against the 2.0 plan
(``make v2-clock-targets V2_TARGETS_FROM=flow``, 108 of 108); the 1.3 figures
are sign-off's extraction. Against the 1.3 plan the same block passes 102 of
108, the pairs' gated leaves lying 0.30 to 0.43 ns after it at the slow
corner. ``make v2-checks`` passed the floorplan (14 and 15 items), the spares
(24 of 24 at each level) and the pins: both LEFs have the 1.3 outline and the
same 1,588 and 5,337 pins. ``make v2-equivalence`` found both routed netlists
equivalent to the RTL.

Power estimates of the partition, in mW at the typical corner on the
workload run. At placement the clocks are ideal, there is no tree, and the
clock gates and muxes count as combinational:

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - sequential
     - combinational
     - total
   * - 3_place
     - 0
     - 7.409
     - 2.000
     - 9.42
   * - 4_cts
     - 3.755
     - 9.098
     - 1.288
     - 14.16
   * - 5_3_eco
     - 3.495
     - 9.135
     - 1.708
     - 14.35
   * - 5_4_power
     - 3.499
     - 9.129
     - 1.683
     - 14.33
   * - 1.3, routed (reference)
     - 4.517
     - 9.571
     - 1.529
     - 15.63

The estimate after the tree came within 1.3 % of the routed one. The power
stage saved 0.03 mW. On the 1.3 RTL the partition is 1.3 mW under 1.3, about
14.2 mW on sign-off's scale, above the goal of 13.9 mW, which counts on the
RTL's bank gates. The block (``make v2-power-block``) is 70.18 mW, the top's
own cells 12.88 mW of it, about 69.4 mW on sign-off's scale against the goal
of 67.5 mW. Counted with each partition's own activity instead, the hot-spot
partitions 1 and 2 take about 21.7 mW each, and the block 84.90 mW (91.57 mW
for 1.3).

With the 2.0 RTL patch
----------------------

The trial build of the 2.0 RTL patch (35 clock gates in the partition):

.. list-table::
   :header-rows: 1

   * - figure
     - trial
   * - partition estimate at 4_cts / 5_3_eco / final (mW)
     - 10.18 / 10.49 / 10.48
   * - block estimate, as sign-off counts it (mW)
     - 54.03, the top's own cells 12.09
   * - utilization, partition
     - 59.2 %
   * - partition sign-off slack, setup / hold, before the power stage
     - +0.0019 / +0.0755 ns
   * - partition sign-off slack, setup / hold, final
     - +0.0166 / +0.0754 ns (hold at ``gray_a[2]``, fast)
   * - top sign-off slack
     - setup +0.0185 ns, hold +0.0292 ns (``gray_a`` through partition 3, fast), and min_period fails by 0.00276 ns at the partitions' ``clk_tdc``
   * - block clk_tdc skew, slow
     - 0.672 ns
   * - clock targets against the 2.0 plan of the 1.3 RTL
     - 103 of 108; the counter gates spread over 0.70 ns and the counters lie up to 0.35 ns off
   * - regional gates, gated share
     - 28, 86.3 % of 20,011
   * - equivalence, both levels
     - equivalent (before the top's tree changes; not run again since)

What stays open
---------------

- The 2.0 power figures of both levels are estimates; they need sign-off's
  whole runs.
- With the 2.0 RTL, the partition's hold at sign-off is 0.019 ns under the
  1.3 margin (the Gray outputs at the fast corner), its own timing model
  gives ``clk_tdc`` a minimum period of 6.45276 ns (the flow reads -0.003 ns
  from a hit buffer's read pointer to ``A_MEN`` of the pair 3 SRAM), and the
  top's hold is 0.027 ns under its 1.3 margin. The 2.0 plan must be taken
  again from that block, with rows for the new gate levels, and the counter
  group whose line is at its shortest (group 0) looked at.
- The top's flow reads -0.043 ns of setup after the power stage where
  sign-off reads +0.0189 ns. The stage has no check of its own against
  sign-off's margins; ``signoff run --only slack`` stood in for it here.
- The top's reset to the partitions is close at sign-off. Guarding the paths
  within 0.3 ns of setup instead of 0.1 ns changed the partition (its
  sign-off setup fell to +0.0115 ns), and the top built on its views ended
  the ECO round at -0.068 ns in the flow and missed sign-off by 0.0141 ns from
  ``u_tdc_reset_sync.stage2`` to ``g_partition[1].u_partition/rst_tdc_n``.
  That setting was taken back; the figures above are those of 0.1 ns.
