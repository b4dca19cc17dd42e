clk_tdc clock tree
==================

``clk_tdc`` enters at the middle of the south edge, passes the top's test mux
right at the pin and climbs to the spine's top row. From there an H, placed by
script before tree synthesis, carries it to the clock pins of the four
partitions. Inside each partition the pin feeds the partition's own test mux,
the partition gate and the five pair gates, and an ungated branch. The top's
own ``clk_tdc`` registers (the counter groups, the pass-through register, the
snapshot and ring logic and the reset synchronizer) hang on delay lines below
the H's taps. The registers of the partitions are balanced to one leaf
latency, and the top's registers are set a few tens of picoseconds after
them, where the ports on the partitions' pins meet hold in both modes.

The trunk and the lines are built by ``flow/eoc_top/trunk.tcl`` in the tree
stage of the top (``make cts LEVEL=eoc_top``). Every region of the block has a
planned latency at the slow and the fast corner in ``flow/clock_plan_2.1.csv``,
written from the clock budget before the tree is built (see Plan), and
``make clock-targets`` holds the routed block to it at both corners.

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
     - 813.12, 2463.36, 4113.60, 5763.84
   * - root of the H
     - 3288.48
   * - west and east branch points
     - 1638.24, 4938.72

The first level is 1650.24 um each way and the second 825.12 um, so every
path from the root to a partition pin has 2475.36 um of wire, plus the climb
of about 75 um from the mux to the root. Each level is cut into equal
segments of at most 450 um, which gives four segments on the first level and
two on the second, all of 412.56 um. The root and the two branch points are
``sg13g2_buf_16``, the other five buffers of a path ``sg13g2_buf_8``.

The segment length is set by the stage delay. At the slow corner a buffer of
the H takes 0.14 to 0.19 ns and the wire behind it 0.01 to 0.03 ns, so the
time goes into the cells and a stage saved is worth far more than the extra
wire of a longer segment. With the 400 um segments used before, the present
outline needed five stages to each branch point and three to each partition
pin, and the whole tree came out about 0.3 ns later than the plan at the slow
corner. With 450 um segments the H has the stage count on which the plan was
set, with some room for a wider outline. We also tried segments of up to
600 um with ``sg13g2_buf_16`` throughout (three stages to each branch point,
two to each pin). That took a further 0.2 ns off and put the top's counter
gates more than 0.3 ns before their plan.

The nets between the H's buffers are routed under the non-default rule
``clk_tdc_trunk``, at 0.4 um width and 0.42 um spacing on Metal4 and Metal5.
They run along Metal5 with short jogs on Metal4. The nets from the last taps
to the partition pins and lines are a few microns long and keep the default
rule.

Detailed placement moves a few of the H's buffers by up to 22 um, where the
second buffer of an arm lands on an inner partition pin beside that pin's tap
and lines. All four paths still have the same cells, and the routed pins see
the edge within 0.03 ns of each other at both corners (flat timing on the
flow's extraction).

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
the slow corner and 0.044 ns at the fast one. Up to three of them can be
``sg13g2_buf_4`` instead, which delays the rising edge by about a quarter of
a stage and leaves the falling edge where it was. The tree builder then works
only on the nets below the lines (``clock_tree_synthesis -clk_nets``), so it
neither rebuffers the H nor balances the branches against each other.

Once the trees stand, the tree stage sets each line at the slow corner, in
quarter steps, until the mean latency of its registers lies 1.05 times the
partition's own register mean behind the mean of the four partitions' clock
pins (placement estimate, arrivals derated late, the mean not). The partition
writes that mean with its views (1.9405 ns at the slow corner in p12), so the
aim in t11 is 3.353 ns from the port. The lines came out at 10 to 12 stages in
front of the gates and at 13 to 17 in front of the ungated registers, with up
to three of them ``sg13g2_buf_4`` (see the table of lines under As built).
The lines and the partitions' trees scale alike, so the fast corner follows
within about 0.02 ns.

The offset is set by the ports that lie on the partitions' own pins, where
the top has no wire to add delay to. Their budgets count from the top's
registers, so these registers must sit in a narrow window against the
partitions:

* the column request and the ring inputs in shift mode must reach the
  partition after its hold time at its clock pin (0.68 ns at the fast corner
  for ``col_req``), which wants the top's registers late;
* ``col_ack`` in shift mode must not change before the top's registers are
  clocked, and the Gray counts not before 0.1 ns after, which wants them
  early.

At the fast corner the window is about 0.02 ns wide. Its width depends
little on the lines. It is set by the partition's views and by the
``clk_scan`` path in front of the test mux, which sign-off times early at the
top's registers and late at the partitions' pins.

We tried setting the lines at both corners with pairs of ``sg13g2_inv_8``,
whose delay falls less from the slow to the fast corner than that of
``sg13g2_buf_2`` (to 0.46 of it against 0.43, in place). Moving the slow
corner by 0.07 ns alone took about ten pairs in place of buffers in every
line, and the lines then settled only within 0.02 ns at the fast corner,
outside the window. The lines are therefore set at one corner only, the slow
one, where the late edges of the windows and the reset to the partitions
bind.

Plan
----

A region's planned latency counts from the ``clk_tdc`` port of the top, at
the slow and at the fast corner. The plan is written from the clock budget
before the top's tree is built, and nothing in it is read from a clock tree.
``make v2-top`` runs ``make v2-clock-plan`` between the top's placement and
its tree stage, and stops unless the plan that it writes equals the
committed ``flow/clock_plan_2.1.csv``.

The budget, ``flow/clock_budget.toml``, gives each branch of the tree as a
row of stages, each a cell of the tree driving a number of loads over a
length of wire. The stage counts follow from the fanout limit of 8 and the
sinks behind each gate: about 740 registers behind a pair gate make 93
clusters of eight, so three levels of ``sg13g2_buf_8`` stand between the
gate and the ``sg13g2_buf_2`` leaves, and about 670 ungated registers spread
over the partition's whole width need one level more. The wire lengths
follow from the floorplan: the partition gate and the balance gate stand
near the middle of the partition, about 600 um from its clock pin, and the
pair gates lie up to 650 um to either side of the partition gate. The H
itself follows from the partitions' clock pins in the top's placement, by
the rule of ``flow/eoc_top/trunk.tcl`` (segments of at most 450 um).

``scripts/clock_budget.py`` times each stage with the kit's Liberty of the
corner: the cell's delay and output slew at the stage's load and at the slew
of the stage before, rising and falling averaged, plus the Elmore delay of
the wire to the farthest load. Wires take the platform's clock wire RC
(2.49 ohm and 0.145 fF per um). The H runs on Metal5 at twice the default
width and spacing, so it takes half of Metal5's resistance (0.34 ohm per
um) at the same capacitance.

A partition's leaves are planned at the slower of its two branches, gated
and ungated, since the tree builder balances them. The top's registers are
planned where its lines put them: at the slow corner 1.05 times the
partition's planned leaf latency plus 0.045 ns after the mean of the
partition pins, and at the fast corner through the same number of line
stages. A gate is planned at its clock pin.

.. list-table::
   :header-rows: 1

   * - point
     - slow (ns)
     - fast (ns)
   * - partition clock pins
     - 1.413
     - 0.608
   * - partition leaves behind the pin, gated / ungated branch
     - 2.060 / 2.153
     - 0.980 / 1.036
   * - partition leaves
     - 3.57
     - 1.64
   * - partition gates and balance gates
     - 1.95
     - 0.86
   * - pair gates
     - 2.47
     - 1.14
   * - top registers
     - 3.71 to 3.73
     - 1.63
   * - top counter group gates
     - 2.61
     - 1.12

``flow/clock_plan_2.1.csv`` gives each region as a glob over flat instance
names (brackets stand for themselves, ``*`` and ``?`` are wildcards), one glob
a row, with no instance in two rows. Every ``clk_tdc`` register, SRAM clock
pin and clock gate of the block falls in exactly one row. Every sink of a
region must lie within 0.3 ns of the region's plan at each corner, in the
flat timing of the sign-off runs (``make clock-targets``). A region that
misses its plan stays in ``signoff/pending`` with its figure. The tree stage
does not read the plan.

Shift mode
----------

In shift mode ``clk_scan`` reaches the top's ``clk_tdc`` registers through the
test mux, the trunk and the lines, but reaches the partitions through their
own ``clk_scan`` pins and the top's ``clk_ser`` and ``clk_ring`` registers
through their own muxes.

``clk_scan`` enters beside the test mux. The mux takes it through one
``sg13g2_buf_4`` next to the pin, and an ``sg13g2_buf_8`` there starts the
tree to the other muxes and the partitions' ``clk_scan`` pins. Sign-off times
the path in front of the mux early at the top's registers and late at the
partitions' ``clk_tdc`` pins, so every buffer there narrows the column
request's window. Taken off the tree, this path lost 0.1 ns. The column
request's and ``col_ack``'s hold slacks at the fast corner now add up to
0.020 ns, against -0.009 ns and 0.004 ns in two builds without it.

Left alone, the top's ``clk_tdc`` registers would shift well after all
others. The tree stage therefore puts a line in front of each partition's
``clk_scan`` pin, set to the trunk's delay from the mux to that partition's
``clk_tdc`` pin (4 to 7 buffers), and one in front of the ``clk_scan`` input
of the top's ``clk_ser`` and ``clk_ring`` muxes, set so that their registers
shift with the top's ``clk_tdc`` registers (2 buffers and 1 in t11). The
``clk_ring`` line is at its shortest, one buffer, and the tree stage still
finds ``clk_scan`` at that mux about 0.45 ns later than its aim at the fast
corner (placement estimate). These lines are set at the fast corner, where
hold binds in shift, and do nothing in functional mode.

As built
--------

The tables below are written by ``make clock-tables`` from the flat timing of
the routed top with the four routed partitions (both netlists, sign-off's
extraction of both, slow with maximum and fast with minimum capacitance).
Every latency is the latest arrival of the edge that clocks the pin, with
the flat session's derates. The gated share counts the registers behind any
of the 28 regional gates (the partition gates, the pair gates and the counter
groups' gates). The ungated branch's two balance gates in each partition
never close, so they are not counted. The tables included here come from
the sign-off runs of version 2.1, partition-2.1 and top-2.1 (run v05), and
their plan figures are those of ``flow/clock_plan_2.1.csv``.

.. include:: clock_tree_asbuilt.rst

Sign-off's hold slack on the ports at the partitions' pins, with the lines
set as above. The ``gray_b``, ``col_req`` and ``col_ack`` rows are from t11,
where each is the worst hold item of its kind and mode in sign-off's report.
That report names only the worst port of each item, so the ``gray_a`` and
``ring_in_data`` rows are still those of the earlier routed top on which the
lines were first set at the fast corner, before run t07. In t11 they can be
no worse than the ``gray_b`` and ``col_req`` rows of their mode.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - slow
     - typical
     - fast
     - run
   * - ``gray_b``
     - functional
     - 0.405 ns
     - 0.246 ns
     - 0.048 ns
     - t11
   * - ``gray_a``
     - functional
     - over 0.15 ns
     - 0.147 ns
     - 0.034 ns
     - before t07
   * - ``ring_in_data``
     - shift
     - over 0.15 ns
     - over 0.15 ns
     - 0.005 ns
     - before t07
   * - ``col_req``
     - shift
     - 0.336 ns
     - 0.168 ns
     - 0.105 ns
     - t11
   * - ``col_ack``
     - shift
     - 0.404 ns
     - 0.232 ns
     - 0.108 ns
     - t11

On that earlier top the flow's own reading of the Gray counts' hold was about
0.14 ns worse (-0.123 ns on ``gray_b`` at the fast corner), because its timer
takes the latest arrival of the budgets' reference register against the
partition's earliest output, where sign-off takes the same side for both. On
sign-off's wires the flow's timer read -0.118 ns on ``gray_b[36]`` where
sign-off read 0.037 ns. Its reading of the column request in shift
(-0.034 ns) counted from the ``clk_tdc`` reference register instead of the
mean of all registers in shift. On the layout of t11 the two readings differ
the other way, with the flow's ECO report at 0.083 ns on ``gray_b[46]`` at the
fast corner against sign-off's 0.048 ns. The holds above are therefore judged
by sign-off, not by the flow's stage reports.

Timing across the boundary between the levels depends on the partition's
timing views. The top sees a partition only through them, so they must carry
the partition's clock latency (written with the built tree propagated). A view
timed with ideal clocks makes the top's registers appear 1.9 ns late against
the partitions, which turns into false setup and hold misses of that size and
over a thousand hold buffers.

Version 2.0
-----------

Version 2.0 lays both levels out again from synthesis (``make v2-partition
v2-top``), and its trees are built for power. The H, the lines and their
balancing stay as above.

In the partition, most of the tree's power goes into the leaves of the
ungated branches, which toggle every cycle. In 1.3 the tree builder drove
them with ``sg13g2_buf_8`` and ``sg13g2_buf_4``, although a leaf carries at
most eight clock pins. Version 2.0 gives the builder ``sg13g2_buf_2`` for the
leaves and ``sg13g2_buf_4`` and ``sg13g2_buf_8`` above them, with no
``sg13g2_buf_16`` (``CTS_BUFFER_ARGS`` in ``scripts/v2.mk``). We chose the
lists on one placement of the 1.3 RTL, each judged by the power estimate
after the tree (``make power-estimate ESTIMATE_STAGE=4_cts``, the workload
run at the typical corner):

.. list-table::
   :header-rows: 1

   * - buffers given to the builder
     - buffers built
     - clock group (mW)
     - partition (mW)
     - clk_tdc registers, slow (ns)
     - worst clock pin slew, typical (ps)
   * - the 1.3 setting (the libraries' choice)
     - 307 ``buf_8``, 340 ``buf_4``, 195 ``inv_4``, 40 ``buf_16`` and others
     - 4.75
     - 15.25
     - 2.001 .. 2.113
     - 62.6
   * - ``buf_2`` to ``buf_16``
     - 662 ``buf_4``, 137 ``buf_8``, 71 ``buf_16``, 30 ``buf_2``
     - 4.51
     - 14.98
     - 1.939 .. 2.042
     - 76.0
   * - ``buf_1`` leaves, ``buf_1`` to ``buf_16``
     - 1,278 ``buf_1``, 197 ``buf_8`` and others
     - 4.36
     - 14.74
     - 2.184 .. 2.293
     - 132.8
   * - ``buf_2`` leaves, ``buf_2`` to ``buf_16``
     - 806 ``buf_2``, 136 ``buf_8``, 34 ``buf_16``
     - 3.97
     - 14.35
     - 1.981 .. 2.097
     - 113.2
   * - ``buf_2`` leaves, ``buf_2`` to ``buf_8`` (2.0)
     - 843 ``buf_2``, 166 ``buf_8``, 14 ``buf_4``
     - 3.76
     - 14.16
     - 2.106 .. 2.216
     - 102.3
   * - ``buf_2`` leaves, ``buf_2`` and ``buf_4``
     - 967 ``buf_2``, 159 ``buf_4``
     - 3.63
     - 14.04
     - 2.603 .. 2.755
     - 102.1

A ``buf_1`` cannot drive eight pins within the slew that the builder aims
at, so it takes smaller clusters and more leaves, and the tree costs more.
Leaving out ``sg13g2_buf_8`` as well saves another 0.12 mW but adds 0.5 ns
of latency, which the top's lines and the port windows would have to follow,
so we stopped at ``sg13g2_buf_8``. The routed 2.0 partition on the 1.3 RTL has
its clk_tdc registers at 2.055 to 2.334 ns behind its pin at the slow corner
and 0.834 to 0.958 ns at the fast one (2.054 to 2.291 ns and 0.858 to
0.965 ns in 1.3, on the flow's extraction), and the partition's register
mean that the top's lines aim at is 2.008 ns (1.965 ns in 1.3).

At the top, the 2.0 RTL adds clock gates below the trunk's taps and below
the muxes: the counter groups' column gates behind each group's gate, the
lane buffers' gates on ``clk_ser`` and the ring's snapshot gate on
``clk_tdc``. Each gate's output net is handed to the tree builder, and these
trees are built in a first call, so that the trees above them, built in a
second call, take the delay behind each gate into account. Built in one
call, the lanes' ``clk_ser`` registers spread over 1.35 ns. A gate that is no
regional gate (``REGIONAL_GATES`` names the partition, pair and counter group
gates) gates a bank and gets a delay line of its own from its tap, which the
tree stage sets like the others. On the counter group's line the ring's
snapshot bank came 0.5 ns before the aim, and beside the ungated registers
0.77 ns after it.

With the 2.0 RTL the top's lines aim 0.045 ns later at the slow corner than
1.05 times the partition's mean (``LINE_AIM_LATE`` in ``scripts/v2.mk``).
The Gray budgets count from a top register near the mean of the top's
registers, and the partition's register mean, which the lines follow, fell
from 1.9649 ns in 1.3 to 1.9212 ns. With the plain aim, count B missed its
budget at sign-off by 0.045 ns at the slow corner. The fast corner's output hold (``gray_a`` in the functional mode,
``col_ack`` in shift) gives up about half of the extra aim, and these hold
margins were 0.107 and 0.090 ns. Note that count B is timed against the
falling edge at the reference register, which can come up to 0.15 ns after
its rising edge, while the register is picked by its rising edge.

Version 2.1 has the trees of 2.0, and its plan is the budget's (see Plan).
