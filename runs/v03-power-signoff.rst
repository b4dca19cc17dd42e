Both levels: version 2.0 with its bank gates, signed off (v03, partition-2.0, top-2.0)
=====================================================================================

Run v03 builds version 2.0 at both levels from synthesis with the 2.0 RTL
(the 1.3 sources with ``eco/v2.0/power.patch``, 35 clock gates in the
partition where 1.3 had 8) and the 2.0 flow of run v01 (``make v2-views``,
about five minutes for both levels). Sign-off runs partition-2.0 and top-2.0
use ``signoff/eoc_partition_2.0.toml`` and ``signoff/eoc_top_2.0.toml``. The
partition's layout is that of commit ``ecbf3df``, and two builds in separate
folders gave the same partition DEF.

Power
-----

Sign-off's ``power`` check measures both levels exactly as in 1.3: the
bench's ``workload`` run on the final netlist, the typical corner, functional
mode. Groups in mW:

.. list-table::
   :header-rows: 1

   * - group
     - partition 1.3
     - partition 2.0
     - top 1.3
     - top 2.0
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
     - 3.498
   * - macro (top: the partitions)
     - 0.015
     - 0.015
     - 61.844
     - 40.799
   * - internal / switching / leakage
     - 11.258 / 4.194 / 0.009
     - 6.864 / 3.327 / 0.008
     - 6.882 / 6.307 / 0.005
     - 5.434 / 4.246 / 0.005
   * - ``power_mw``
     - 15.461
     - 10.200
     - 75.037
     - 50.485

By unit (``scripts/power_breakdown.py``), in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.3
     - 2.0
   * - partition: clock-tree buffers and gates
     - 4.374
     - 2.501
   * - partition: read side and walk table
     - 3.167
     - 1.622
   * - partition: pass-through
     - 3.139
     - 3.310
   * - partition: pair FIFOs and pair gates
     - 3.080
     - 1.464
   * - partition: columns
     - 0.739
     - 0.736
   * - partition: ring and its registers
     - 0.630
     - 0.244
   * - partition: timebase and reset synchronizers
     - 0.328
     - 0.323
   * - top: pass-through
     - 6.534
     - 4.646
   * - top: clock-tree buffers, trunk and gates
     - 3.254
     - 2.708
   * - top: lanes
     - 1.295
     - 1.078
   * - top: counters
     - 1.504
     - 0.833
   * - top: ring, periphery ports and the rest
     - 0.607
     - 0.420

The partition comes out 5.26 mW (34 %) below 1.3 and the block 24.55 mW
(32.7 %) below, against goals of 13.9 mW and 67.5 mW. The plan's one
account expected about 11 mW and 56 mW. The read side, the pairs and the
ring lost the clock power of their banks as planned. The tree lost 1.87 mW
in the partition, more than the plan's 0.3 mW for smaller leaves and the
stopped leaves together, because the flow's tree now has 843
``sg13g2_buf_2`` leaves where 1.3 had mostly ``buf_8`` and ``buf_4``
(run v01). Combinational power rose by 0.28 mW with the enables. The top's
pass-through fell by 1.89 mW, since the new top needed fewer hold buffers on
the bus between the partitions.

Timing and the other checks
---------------------------

partition-2.0 passed all 30 checks (SIGNOFF PASS, recorded with
``--record``):

::

    PASS  slack        42 of 42 items passed
    PASS  power        6 of 6 items passed
    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: power_mw=10.2 setup_slack_ns=0.011745 hold_slack_ns=0.098402
    SIGNOFF PASS eoc_partition-2.0: 30 passed

Setup is +0.011745 ns against 1.3's +0.010648, and hold +0.098402 ns
against +0.094424. Utilization is 59.06 %. Coverage is 98.8 % of lines and
97.5 % of branches. Mutants are 86.7 % (survivors 9, 14, 17 and 26) and
control mutants 100 %.

The first whole run of top-2.0 failed one slack item:

::

    FAIL  slack        47 of 48 items passed
            fail output_setup/func/slow_1p08V_125C: -0.045437 ns (at least 0),
            g_partition[2].u_partition/gray_b[5] to gray_b[29]; 13 of 391 endpoints miss
    figures: power_mw=50.619 setup_slack_ns=-0.045437 hold_slack_ns=0.089755

The Gray outputs count from a reference register near the mean arrival of
the top's ``clk_tdc`` registers, and the top's lines aim at 1.05 times the
partitions' register mean, which fell from 1.9649 ns in 1.3 to 1.9212 ns in
2.0. Run v02 gives the cause in full and moves the aim of the 2.0 top's
lines 0.045 ns later (``LINE_AIM_LATE``). The partition was not touched.
The second whole run, on the top that the committed flow rebuilds, passed
every check:

::

    PASS  slack        49 of 49 items passed
    PASS  power        6 of 6 items passed
    PASS  goals        4 of 4 items passed
    figures: power_mw=50.485 setup_slack_ns=0.018868 hold_slack_ns=0.06689
    SIGNOFF PASS eoc_top-2.0: 31 passed

Setup is +0.018868 ns against 1.3's +0.006217, and hold +0.06689 ns against
+0.056065. Coverage is 98.9 % of lines and 97.0 % of branches. Mutants are
93.3 % (survivors 1 and 26) and control mutants 90.0 % (93 and 110).

Own targets on these layouts
----------------------------

``make targets`` on the outputs of both runs: 37 of 38 flat timing items
pass, and ``bm_out[4]`` misses its late edge at the slow corner by 0.019 ns.
The later top registers of run v02 moved the block's mean register, from
which the pass-through's output budget counts, and before that fix the same
item passed with +0.013 ns. The miss stands in ``signoff/pending``. The clock
targets pass 108 of 108 once the counter groups' gates are planned at
2.02 ns (1.772 to 2.270 ns as built; the first 2.0 plan had 1.3's 2.86 ns).
Gray spread, IR sum (VDD 0.381 %, VSS 0.976 %), floorplan, spare reach
(434.2 and 479.6 um), latency, scan shift, reset, hand-off (both levels, 0
faults) and ``make formal`` pass. The strict antenna deck finds 0 entries at
both levels.
