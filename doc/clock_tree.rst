clk_tdc clock tree
==================

``clk_tdc`` enters at the middle of the south edge, passes the top's test mux
right at the pin and climbs to the spine's top row. From there an H, placed by
script before tree synthesis, carries it to the clock pins of the four
partitions. Inside each partition the pin feeds the partition's own test mux,
the partition gate and the five pair gates, and an ungated branch. The top's
own ``clk_tdc`` registers (the counter groups, the pass-through register, the
snapshot and ring logic and the reset synchronizer) hang on delay lines below
the H's taps. Every register of the block is balanced to one leaf latency, so
that the skew limits and the port-register rule hold for gated and ungated
registers alike, at both levels.

The trunk and the lines are built by ``flow/eoc_top/trunk.tcl`` in the tree
stage of the top (``make cts LEVEL=eoc_top``). The planned latency of every
region is listed in ``flow/clock_plan.csv``, which the tree stage reads to set
the lines and against which the routed block is checked.

The H
-----

The partitions' clock pins sit in the middle of their south edges. The H is
centred between the two inner pins and runs along the spine's top row, about
10 um under the partitions:

.. list-table::
   :header-rows: 1

   * - point
     - x (um)
   * - partition 0, 1, 2, 3 clock pin
     - 781.44, 2367.84, 3954.24, 5540.64
   * - root of the H
     - 3161.04
   * - west and east branch points
     - 1574.64, 4747.44

The first level is 1586.4 um each way and the second 793.2 um, so every path
from the root to a partition pin has 2379.6 um of wire, plus the 95 um climb
from the mux to the root. Each level is cut into equal segments of at most
400 um (four and two segments of 396.6 um). The root and the two branch points
are ``sg13g2_buf_16``, the other five buffers of a path ``sg13g2_buf_8``. All
four paths have the same cells and the same wire, and the four pins see the
edge within 2 ps of each other at tree synthesis and within 17 ps once routed.

The last buffer of each path is the partition's tap. Besides the partition
pin it drives the two delay lines of the top's registers under that partition.
The trunk's buffers and nets are marked ``dont_touch`` after the tree stage,
so that repair neither resizes nor rebuffers them.

Inside the partitions
---------------------

The partition builds its own tree (see its run records). The gated leaves sit
behind the partition gate and the pair gates. The ungated branch starts with
two gates that never close, in the places of the partition gate and a pair
gate, so that both branches are made of the same cells and keep one latency at
both corners. These are the latencies from the partition's clock pin, as
routed and extracted in the partition's own flow:

.. list-table::
   :header-rows: 1

   * - point
     - slow (ns)
     - fast (ns)
   * - partition gate
     - 0.48
     - 0.20
   * - pair gates
     - 0.99 to 1.03
     - 0.43 to 0.45
   * - ungated branch gates
     - 0.81 and 0.97
     - 0.35 and 0.42
   * - gated leaves (3,690 registers)
     - 1.86 to 2.01, mean 1.93
     - 0.81 to 0.88, mean 0.84
   * - ungated leaves (661 registers)
     - 1.93 to 2.02, mean 1.98
     - 0.83 to 0.88, mean 0.86
   * - FIFO SRAMs
     - 1.72 to 1.91, mean 1.80
     - 0.74 to 0.85, mean 0.79

The top's registers
-------------------

Each of the top's ``clk_tdc`` sinks goes to its nearest tap. Each counter
group's clock gate stands under its own partition and has a line of its own,
with the group's 504 registers on a tree of fanout 8 behind the gate. The
top's ungated registers form one more line per tap: the hit and drop strobes
of each group, the pass-through register at the west end (on tap 0), and the
snapshot, ring and reset logic near the middle (on tap 2).

A line is a row of ``sg13g2_buf_2`` cells next to its tap, 0.10 ns apiece at
the slow corner. The tree builder then works only on the nets below the lines
(``clock_tree_synthesis -clk_nets``), so it neither rebuffers the H nor
balances the branches against each other. Once the trees stand, the stage
compares the mean latency of each line's registers at the slow corner with the
plan and adds or removes buffers until it lies within half a buffer
(0.05 ns). The lines came out at 10 or 11 buffers in front of the gates, where
the counter trees take 0.65 to 0.9 ns, and at 13 to 17 buffers in front of the
ungated registers. Because lines and trees are made of buffers like the
partitions' trees, the fast corner follows: the top's registers land within
0.04 ns of the fast plan without being set to it.

Plan
----

A region's planned latency counts from the ``clk_tdc`` port of the top. For
the partitions it is the trunk's 1.40 ns (slow) and 0.63 ns (fast) at tree
synthesis plus the partition's own latency above. The top's registers are
planned at the partitions' register mean. In short:

.. list-table::
   :header-rows: 1

   * - region
     - slow (ns)
     - fast (ns)
   * - partition gates
     - 1.88
     - 0.83
   * - pair gates
     - 2.40
     - 1.07
   * - partitions' gated leaves
     - 3.33
     - 1.47
   * - partitions' FIFO SRAMs
     - 3.20
     - 1.42
   * - partitions' ungated branch
     - 3.38
     - 1.49
   * - top's counter group gates
     - 2.45
     - 1.06
   * - top's counter groups
     - 3.34
     - 1.47
   * - top's ungated registers, pass-through register among them
     - 3.34
     - 1.47

``flow/clock_plan.csv`` gives each region as a glob over flat instance names
(brackets stand for themselves, ``*`` and ``?`` are wildcards), one glob a
row, with no instance in two rows. Every ``clk_tdc`` register, SRAM clock pin
and clock gate of the block falls in exactly one row. Every sink of a region
must lie within 0.3 ns of the region's plan at both corners. When the
partition is rebuilt with a different tree, its rows and the top's rows must
be planned again from its new figures, and the top's tree stage rerun.

Shift mode
----------

In shift mode ``clk_scan`` reaches the top's ``clk_tdc`` registers through the
test mux, the trunk and the lines, but reaches the partitions through their
own ``clk_scan`` pins and the top's ``clk_ser`` and ``clk_ring`` registers
through their own muxes. Left alone, the top's ``clk_tdc`` registers would
shift 1.3 ns after all others. The tree stage therefore puts a line in front
of each partition's ``clk_scan`` pin, set to the trunk's delay from the mux to
that partition's ``clk_tdc`` pin (9 or 10 buffers), and one in front of the
``clk_scan`` input of the top's ``clk_ser`` and ``clk_ring`` muxes, set so
that their registers shift with the top's ``clk_tdc`` registers (7 and 6
buffers). These lines do nothing in functional mode.

As built
--------

These figures are from the flat timing of the routed top with the four routed
partitions (both netlists, both extractions). The top was built against
partition views written from the routed partition with its tree propagated.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - insertion delay
     - 5.1 ns
     - 3.47 ns
     - 1.50 ns
   * - skew over the block
     - 0.8 ns
     - 0.38 ns
     - 0.17 ns
   * - skew within a partition
     - 0.5 ns
     - 0.33 ns
     - 0.15 ns
   * - worst sink off its region's plan
     - 0.3 ns
     - 0.13 ns (top's counters)
     - 0.09 ns (FIFO SRAMs)
   * - registers behind regional gates
     - 80 %
     - 85.2 %
     -

The gated share counts the registers behind the pair gates and the counter
groups' gates (16,776 of 19,687). A count that also takes the ungated
branch's two gates as regional gives 98.6 %.

The partition pins see 1.44 to 1.46 ns (slow) once routed, against 1.40 ns at
tree synthesis, and the top's counters 3.39 to 3.47 ns against the 3.34 ns
they were set to. Routing thus moves the whole tree by about 0.1 ns. The
estimate on global routes reads the trunk up to 0.25 ns slower than extraction does,
so the tree is set at tree synthesis and not after global routing.

Timing across the boundary between the levels depends on the partition's
timing views. The top sees a partition only through them, so they must carry
the partition's clock latency (written with the built tree propagated). A view
timed with ideal clocks makes the top's registers appear 1.9 ns late against
the partitions, which turns into false setup and hold misses of that size and
over a thousand hold buffers.
