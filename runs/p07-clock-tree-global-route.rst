Partition: clock tree and global route (p07)
============================================

The placement of run p07 (``beb948e``) was taken through the two new stages,
``make cts`` and ``make grt``. The tree starts at the ``clk_tdc`` pin and
passes the test mux, the partition gate and the five pair gates of the RTL.
The ungated branch (synchronizers, enable registers, Gray registers,
pass-through) is built to the same latency as the gated leaves. Every tree
net drives 8 sinks at most, and the tree builder's skew bound is 0.3 ns.
After the tree the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the built tree, and then setup and hold
are repaired with 0.1 ns of hold in hand.

Tree settings
-------------

These trials ran on the p06 placement. A buffer distance of 151 um (the
least the tree builder takes) strung repeaters along every long branch and
made a tree of 21 to 26 levels. Without it the tree has 9 to 12 levels, is
0.5 ns shorter, and the Gray outputs' hold miss is half as large. A tighter
skew bound made the tree longer again, and a looser one spread the SRAM
clocks without a gain. We keep 0.3 ns and no buffer distance.

.. list-table::
   :header-rows: 1

   * - settings
     - levels
     - clk_tdc latency, slow (ns)
     - clock buffers
     - hold after repair (ns)
   * - distance 151 um, skew 0.3
     - 21 to 26
     - 2.38 to 2.47
     - 1,017
     - -0.238
   * - skew 0.3
     - 9 to 12
     - 1.78 to 1.98
     - 693
     - -0.111
   * - skew 0.15
     - 12 to 15
     - 2.13 to 2.20
     - 723
     - -0.171
   * - skew 0.45
     - 9 to 12
     - 1.63 to 2.00
     - 746
     - -0.131

Clock figures
-------------

Latency is the late arrival at every register clock pin from the clock pin
of the partition, and the SRAMs are given apart. ``report_clock_skew``
reads 1.71 ns on ``clk_tdc`` because it pairs ``partition_enable``, a leaf
register, with the clock pin of the partition gate, which sits 1.4 ns up
the tree, and adds the uncertainty. The figures below are those at global
route.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers (ns)
     - SRAMs (ns)
     - spread, all sinks (ns)
     - report_clock_skew (ns)
   * - clk_tdc
     - slow
     - 2.033 to 2.216
     - 1.886 to 2.100
     - 0.330
     - 1.721
   * - clk_tdc
     - fast
     - 0.898 to 1.003
     - 0.825 to 0.921
     - 0.178
     -
   * - clk_ser
     - slow
     - 1.028 to 1.145
     - 0.924 to 1.160
     - 0.236
     - 0.572
   * - clk_ser
     - fast
     - 0.439 to 0.501
     - 0.395 to 0.614
     - 0.219
     -

Both clocks stay inside 0.5 ns of skew and far below the 5.1 ns of
insertion delay. The ungated branch lands where the gated leaves do: after
the tree stage its 660 registers average 2.117 ns at the slow corner and
0.983 ns at the fast one, against 2.109 ns and 0.953 ns for the 3,675
registers behind the gates (85 % of the ``clk_tdc`` registers). The tree has 756 buffers on ``clk_tdc``, 163 on
``clk_ser`` and 26 on ``clk_ring``. The electrical report is empty at both
stages.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS clk_tdc
     - WNS clk_ser
     - hold
     - utilization
   * - place
     - +0.431
     - +0.629
     - -0.335
     - 58.3 %
   * - cts
     - +0.011
     - +0.645
     - -0.136
     - 59.4 %
   * - grt
     - +0.015
     - +0.481
     - -0.141
     - 59.5 %

Every hold check is met except the 24 Gray outputs, and those also set the
``clk_tdc`` setup figure. Without them the worst ``clk_tdc`` path at global
route has +0.51 ns (a column's trail time). The stage left the other hold
ends with 0.1 ns in hand, but a second global route of the saved database
read some at 0.04 to 0.1 ns (pass-through registers and FIFO data pins), so
the margin is not yet firm.

The Gray outputs cannot meet both checks with these constraints. The
count must reach the pin between 0.3 ns and 1.3 ns after the mean clock
arrival, and the timer takes the reference register's early arrival
against the Gray register's late one at the slow corner, and the reverse
at the fast corner:

.. code-block:: text

   setup, slow   gray_a[2]   clock 2.148   reference 1.811 + 0.063 CRPR   slack +0.015
   hold, fast    gray_a[11]  clock 0.810   reference 0.907 - 0.031 CRPR   slack -0.141

The Gray register's late clock against the reference's early one (the 5 %
derates and the skew between the two branches, less their shared part)
takes 0.27 ns of the window at the slow corner, and the reverse 0.07 ns at
the fast one. Hold repair added delay cells until setup had no slack left,
and the rest of the hold miss would cost about 0.3 ns at the slow corner,
since the library's cells are 1.8 to 2.4 times slower there. A cure has to
come from the constraints (a known least delay of the top's port buffers
would count against the 0.3 ns) or from a shorter clock path to the Gray
registers, and is not in these two stages.

Global route
------------

The router keeps 30 % of every signal layer in reserve, as the cell-grid
tracks need. After repair 1,067 tracks on 594 gcell edges exceed that, but
every such edge still has free tracks, and 0.7 % of the die is over what
detailed routing can fill. The tightest spot lies at (677, 389) to
(706, 418) um: the pin channel between the left stack's pair 1 and pair 2,
just west of the central channel, where both SRAMs' pins leave for the
logic. The central channel (717 to 845 um across, 258 to 717 um up) carries
most of the traffic between the north band and the read band:

.. list-table::
   :header-rows: 1

   * - layer
     - usage of the channel
     - gcells full
   * - Metal2
     - 84.9 %
     - 437
   * - Metal3
     - 58.9 %
     - 119
   * - Metal4
     - 92.6 %
     - 682
   * - Metal5
     - 50.3 %
     - 20

Open
----

Detailed routing was not run, since global routing overflows. The
overflow and the full channel are matters of the floorplan (the width of
the pin channels and of the central channel), which these stages do not
change. The Gray output hold misses by up to 0.14 ns at the fast corner.
The placement under these runs was rewritten by other runs during the
work, so the first trials and the final run started from different
placements. The flow's constraints also give ``test_mode`` an input delay
against a register behind the clock mux that ``test_mode`` selects, and
the timer cuts that loop at the reference pin.
