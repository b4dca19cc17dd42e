Top: the clk_tdc trunk against the plan (t11)
=============================================

Run t11 rebuilds ``eoc_top`` from synthesis to GDS on the routed partition
of p12, three times, with a different H in ``flow/eoc_top/trunk.tcl`` each
time. Synthesis and placement came out identical to those of the t10 layouts
that the build held before (``3_place.def`` compared byte for byte), so the
runs differ from the tree stage on. Every figure below is from the flow's own extraction
(``5_3_eco_slow.spef`` and ``5_3_eco_fast.spef`` of both levels), through
``make clock-targets`` and ``make flat-timing``. The top was not signed off.

Cause
-----

On the present outline the H needed five stages from the root to each
branch point and three from there to each partition pin, with 400 um
segments. The plan was set on an H with four and two. A session of the router on the
routed top of t10 shows where the time goes at the slow corner (latest
arrivals, flat derates):

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - wire
     - input slew
   * - root, ``sg13g2_buf_16``
     - 0.185 ns
     - 0.020 ns
     - 0.138 ns
   * - arm, ``sg13g2_buf_8`` and the last ``sg13g2_buf_16``, 330 um of Metal5
     - 0.149 to 0.160 ns
     - 0.010 to 0.019 ns
     - 0.064 to 0.090 ns
   * - tap, ``sg13g2_buf_8``, 280 um of Metal5
     - 0.124 to 0.147 ns
     - 0.001 to 0.009 ns
     - 0.060 to 0.071 ns

The trunk nets were already on Metal5, with jogs on Metal4 (about 0.93 ohm
and 0.15 fF per micron). The wire is about a tenth of a stage or less, so a
stage saved counts for much more than a shorter or wider wire. The partition pins
saw the rising edge at 1.53 to 1.55 ns in the flat session, and nine
slow-corner regions were up to 0.470 ns off their plan.

The window for a cut is narrow. ``pair_stages`` reaches 0.470 ns over its
plan, so the partitions must move at least 0.17 ns earlier. The top's
counter gates sit from 0.021 ns before to 0.201 ns after theirs, and the
lines move them a little less than the partitions, so the partitions must
not move much more than 0.3 ns.

Attempts
--------

The three attempts are the rows ``t11-trunk-600um-buf16``,
``t11-trunk-450um`` and ``t11-trunk-450um-wide`` of the run table.

1. Segments of up to 600 um with ``sg13g2_buf_16`` throughout: three stages
   to each branch point and two to each pin. The pins moved 0.31 to 0.34 ns
   earlier. Every partition region came within its plan, but the counter
   gates went to 0.311 ns before theirs. The flow's ECO ended at -0.177 ns
   (a ring snapshot path whose repair came out differently) and flat timing
   failed two items: ``scan_in[0]`` to partition 0 by 0.204 ns and the
   column reset of partition 0 by 0.063 ns. Both cross from the east half of
   the H to the west one, which was 0.035 ns earlier here. Not kept.
2. Segments of up to 450 um, with the cells as before: four stages to each
   branch point and two to each pin, the stage count on which the plan was
   set. The pins moved 0.13 to 0.15 ns earlier, which left two regions just
   over their plan. Committed (``fc081af``).
3. As 2, with the nets between the H's buffers under a non-default rule of
   0.4 um width and 0.42 um spacing on Metal4 and Metal5. The wire delay of
   the root net fell from 0.033 to 0.022 ns, but the longer nets gained
   capacitance, so the whole H gained only 0.023 ns. Committed
   (``6e83178``), and the layout that the build now holds.

.. list-table:: Clock targets, slow and fast corner
   :header-rows: 1

   * - figure
     - t10
     - 1
     - 2
     - 3
   * - slow regions off plan
     - 9
     - 1
     - 2
     - 1
   * - slow offsets from plan
     - -0.021 .. +0.470 ns
     - -0.311 .. +0.118 ns
     - -0.095 .. +0.326 ns
     - -0.074 .. +0.303 ns
   * - fast offsets from plan
     - -0.043 .. +0.142 ns
     - -0.123 .. +0.043 ns
     - -0.069 .. +0.095 ns
     - -0.074 .. +0.079 ns
   * - partition pins, slow
     - 1.530 .. 1.550 ns
     - 1.194 .. 1.236 ns
     - 1.381 .. 1.422 ns
     - 1.373 .. 1.401 ns
   * - partition pins, fast
     - 0.627 .. 0.636 ns
     - 0.519 .. 0.545 ns
     - 0.567 .. 0.594 ns
     - 0.551 .. 0.580 ns
   * - insertion, slow / fast
     - 4.000 / 1.662 ns
     - 3.648 / 1.563 ns
     - 3.856 / 1.615 ns
     - 3.833 / 1.599 ns
   * - skew, slow / fast
     - 0.375 / 0.165 ns
     - 0.399 / 0.186 ns
     - 0.397 / 0.185 ns
     - 0.384 / 0.189 ns
   * - flat timing
     - 38 of 38
     - 36 of 38
     - 38 of 38
     - 38 of 38
   * - flat worst slack
     - +0.002 ns
     - -0.204 ns
     - +0.005 ns
     - +0.003 ns
   * - flow setup / hold
     - +0.002 / +0.084 ns
     - -0.177 / +0.032 ns
     - +0.002 / +0.057 ns
     - +0.002 / +0.040 ns

The skew within each partition stays at 0.352 ns (slow) and 0.155 ns (fast),
and 85.5 % of the ``clk_tdc`` registers stay behind regional gates. The
worst offsets of some regions, in ns:

.. list-table::
   :header-rows: 1

   * - region
     - corner
     - t10
     - 1
     - 2
     - 3
   * - ``pair_stages``
     - slow
     - +0.215 .. +0.470
     - -0.160 .. +0.118
     - +0.049 .. +0.326
     - +0.040 .. +0.303
   * - ``pair_fifo_write``
     - slow
     - +0.265 .. +0.464
     - -0.110 .. +0.113
     - +0.098 .. +0.320
     - +0.089 .. +0.298
   * - ``pair_gates``
     - slow
     - +0.106 .. +0.340
     - -0.270 .. -0.012
     - -0.061 .. +0.196
     - -0.070 .. +0.173
   * - ``top_counter_gates``
     - slow
     - -0.021 .. +0.201
     - -0.311 .. -0.080
     - -0.095 .. +0.102
     - -0.074 .. +0.061
   * - ``pair_masks``
     - fast
     - +0.053 .. +0.142
     - -0.066 .. +0.043
     - -0.013 .. +0.095
     - -0.033 .. +0.079
   * - ``top_counter_gates``
     - fast
     - -0.043 .. +0.053
     - -0.123 .. -0.014
     - -0.069 .. +0.027
     - -0.055 .. -0.016

From ``make clock-targets`` on attempt 3::

    FAIL clocks/slow/region/pair_stages: 3.570 .. 3.833 ns, mean 3.640, over 6560 sinks; plan 3.530 ns, worst 0.303 off (limit 0.3)
    107 passed, 1 failed

Sign-off of attempt 3
---------------------

The layout of attempt 3 was rebuilt from the committed scripts on the main
line (``da24f04``, DEF identical to the attempt's) and signed off with
``--record`` in 38 minutes at ``-j 12``::

    SIGNOFF PASS eoc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.006217 hold_slack_ns=0.04817 power_mw=74.336

``make targets`` on the outputs of this run and of the partition's p12 run
then passed every item: flat timing 38 of 38 (worst setup +0.030 ns at
``bm_out[13]``, worst hold +0.030 ns at a request synchronizer in shift mode
at the fast corner) and the clock targets 108 of 108.

.. list-table:: Sign-off's extraction against the flow's, attempt 3
   :header-rows: 1

   * - figure
     - flow (``5_3_eco``)
     - sign-off (t11)
   * - ``pair_stages``, slow
     - 3.570 .. 3.833 ns, 0.303 off
     - 3.386 .. 3.746 ns, 0.216 off
   * - worst region offset, fast
     - 0.079 ns
     - 0.081 ns (``pair_gates``)
   * - insertion delay, slow / fast
     - 3.833 / 1.599 ns
     - 3.746 / 1.586 ns
   * - skew, slow / fast
     - 0.384 / 0.189 ns
     - 0.360 / 0.183 ns
   * - gated share
     - 85.5 %
     - 85.5 %

Sign-off's extraction puts the slow-corner tree about 0.09 ns earlier than
the flow's here (0.03 ns earlier on the t10 layouts), so the region that the
flow read 0.003 ns over its limit lies 0.084 ns inside it at sign-off. The
row ``targets/clocks/slow/region`` leaves ``signoff/pending``.

Still open: the routed H is unbalanced by about 0.03 ns at the slow corner
(the west pins later), because detailed placement moves the second buffer of
each arm by 15 to 22 um. The stricter antenna deck passed both final GDS
files with no entry (partition 484 s, top 1091 s).
