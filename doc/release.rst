Elazig-EOC release notes
========================

Version 1.0
-----------

Version 1.0 is the first hand-off of the block to chip integration. It
contains the RTL frozen at ``2caf95d``, with the stale-hit rule of design
review case R3-1, and the scripts that take it to GDS: both levels at full
size on the 58 % outline, the top with the 450 um H of ``clk_tdc``. One
``make release`` from a clean clone builds everything below and judges both
levels by the sign-off command's release bars.

Release
~~~~~~~

Version 1.0 is commit ``a3067ec`` (tag ``v1.0``). Its release run r1.0,
``make release`` from a clean clone of that commit, took 29 minutes 40
seconds and gave **SIGNOFF PASS** for ``eoc_partition`` and ``eoc_top``,
both judged by the release bars. The hand-off checks, every own target
script and the scan and reset checks passed, and the layouts are those of
the sign-off runs p12 and t11. Those are the layouts that ``make`` still
builds from the 1.0 sources.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``2caf95d``, which changed only a comment. The
last change to the logic is the stale-hit rule of design review case R3-1
(``fad70d4``, with its tests). A hit whose age at the FIFO write is 1016
periods or more, or whose hit-buffer entry has seen two marks, is dropped
there and counted as a drop, so no word is delivered that is older than
the 12-bit count can show. The rule had its own review (R4-1 to R4-15 in
the design review). The collisions of R4-10 and R4-11 were found to be
counted already and are covered by a directed unit test, and the bounds and
corner cases of R4-1 to R4-9 by another (``eoc_stale_rule_tb``). Line and
branch coverage are checked in CI.

Hand-off views
~~~~~~~~~~~~~~

``make views`` at each level, ``make handoff`` and ``make views-block`` write
the views under ``build/views``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top and block
   * - GDS
     - ``eoc_partition.gds``
     - ``eoc_top.gds``, partitions merged in
   * - abstract
     - ``eoc_partition.lef``
     - ``eoc_top.lef``, supply pins on TopMetal1
   * - timing model
     - slow, typical and fast Liberty
     - slow, typical and fast Liberty
   * - routed netlist
     - ``eoc_partition.v``
     - ``eoc_top.v``, with the partition's netlist in the block's copy
   * - parasitics
     - SPEF at slow, typical and fast
     - SPEF at slow, typical and fast
   * - constraints
     - standalone SDC per mode (``func``, ``shift``) and corner
     - standalone SDC per mode and corner

The standalone constraints source no file of the sign-off installation and
give the budgets' reference arrivals as numbers. ``make handoff`` loads them
in a fresh timer session on the routed netlist and the SPEF and compares the
worst slack of every mode, corner, check and clock with sign-off's, within
5 ps. The Elazig-EOC integration notes describe the views, the outline,
pins, power, clocks, windows, reset and scan.

Measured figures
~~~~~~~~~~~~~~~~

The record of release r1.0 gives every figure with the run it comes from.
In short: sign-off slack +0.010 / +0.094 ns at the partition and +0.006 /
+0.048 ns at the top, flat timing 38 of 38 items, insertion delay 3.746 ns
(slow) and 1.586 ns (fast), every clock region within 0.216 ns of its plan,
85.5 % of the ``clk_tdc`` registers behind regional gates, static drop at
most 0.985 % per rail over both levels, and 2000 lane words per 1000
``clk_ser`` cycles in the hot-spot run.

The partition holds 1,114,662 um2 of cells and SRAMs after routing (run
p12), which the floorplan script takes as 58 % of the routed core. That
gives partitions of 1626.24 x 1186.92 um and a block of 6576.96 x
1315.44 um (8.65 mm2, 5.0:1), with a band of port buffers along the top's
north edge. Utilization in the targets and in the floorplan check counts
routed cells.

Known limitations
~~~~~~~~~~~~~~~~~

* The block is 8.65 mm2 and places 151,473 cells, against the estimates of
  about 5.8 mm2 and 122,000 cells. The kit's SRAMs and the scan cells are
  larger than the estimate took them (design review DR-14).
* The timing models of the SRAMs are the kit's Liberty views at each
  corner, and their abstracts the kit's LEF. Figures that rest on them,
  such as hold into an SRAM pin, are as good as those views.
* Slow and fast parasitics are the nominal extraction with its capacitance
  scaled by 1.12 and 0.88, since the kit's extraction rules are nominal
  only.
* The routed H of ``clk_tdc`` is about 0.03 ns later on the west
  partitions than on the east ones at the slow corner.
* The top's flow reads its final hold slack with 0.040 ns in hand, and
  sign-off 0.048 ns. A rebuild with other thread counts can move these
  figures, so the flow's thread count is pinned.

Checks skipped or not met
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - status
     - reason
   * - DRC density rules
     - not run
     - the block carries no metal fill, which is left to the chip
   * - the kit's extra DRC rules in the release run
     - not run there
     - the sign-off command leaves them out of a release run of over 10,000
       cells; the sign-off runs p12 and t11 ran them on the same layouts
       and passed
   * - mutants 8 (partition) and 105 (top)
     - survive the sign-off draw
     - ``make formal`` proves that neither can change a port under the
       specification's input rules; the mutants check passes its bars
   * - crossings inside the SRAMs and, at the top, inside the partitions
     - not searched by sign-off
     - the partition's own sign-off covers its crossings, and the SRAMs are
       the kit's
   * - scan shift mode in the crossings check
     - not searched
     - the mode only shifts the chains, which ``make scan-check`` flushes on
       the routed netlists
   * - equivalence with ``scan_en`` at 1
     - not compared
     - the chains are checked by ``make scan-check``
   * - strict antenna deck
     - run outside CI
     - it takes about 25 minutes for both levels; it found no entry on the
       released layouts

Version 1.1
-----------

Version 1.1 adds configuration read-back. A snapshot frame (command
``0x03``) to a partition copies ``MASK``, ``WALK``, ``SPLIT_LOW``,
``SPLIT_HIGH`` or ``AGE_LIMIT`` into the new partition register
``READBACK`` (``0x2004``), which a read then returns, and ``STATUS`` bit 5
shows a snapshot being taken (Elazig-EOC interface, section Partition
snapshots). The change had a review of its own (design review, section
Review of configuration read-back, RB-1 to RB-19), whose fixes are in the
specification. The ports, the pins, the outline and the top are those of
1.0.

The block is past freeze, so 1.1 is a functional ECO on the routed layout
of 1.0, not a rebuild. The 1.0 sources, bench and scripts stay as they are,
so ``make`` still rebuilds the 1.0 databases exactly. The RTL, bench and
unit-test changes are the patch ``eco/readback.patch``, which ``make
eco-src`` applies to a copy under ``build/eco/src``. ``make eco-views``
synthesizes the patched RTL, finds the changed registers, copies their
cones into the routed 1.0 partition, places the new cells with every 1.0
cell locked, repairs, routes the touched nets again and writes the GDS and
views (Functional ECO of the partition, run e02). ``make eco-top-views``
puts the 1.1 partition into the released top, whose layout is unchanged.
Each level has a sign-off configuration of its own for 1.1 with the same
locked limits and a ``[frozen]`` table whose start is the 1.0 layout.

Release
~~~~~~~

Version 1.1 is commit ``3de1c2f`` (tag ``v1.1``). Its release run r1.1,
``make release`` from a clean clone of that commit, took 53 minutes 28
seconds and gave **SIGNOFF PASS** for the 1.0 and the 1.1 configurations at
both levels, all judged by the release bars. The hand-off checks, every own
target script and the scan and reset checks passed on the 1.1 layouts. The
setup margins of 1.1 (+0.0106 ns at the partition, +0.0062 ns at the top)
are kept in 1.2 to the last digit that sign-off writes.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.0
     - 1.1
   * - ring commands to a partition
     - write, read of ``STATUS``
     - also snapshot, read of ``READBACK``
   * - registers added to each partition
     - 
     - 47 (``READBACK`` and its control, the copy flags, the walk copy and
       the acknowledge synchronizers), all scan flops in the chains
   * - partition cells placed
     - 32,715
     - 34,116 (1,401 added by the ECO, none moved or removed)
   * - longest scan chain
     - 684
     - 712
   * - mean ``clk_tdc`` latency behind the partition's pin, slow
     - 1.9405 ns
     - 1.9649 ns

Hand-off views
~~~~~~~~~~~~~~

The views are those of 1.0 in kind and name (``make views``, ``make
handoff``, ``make views-block``), made from the 1.1 layouts.

Known limitations of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* Every limitation of 1.0 stands.
* 108 gates of the released layout lost all their loads to the patch and
  stay in place with open outputs, since no released cell is removed.
* The router rerouted 1,676 released nets beside the new ones, clock nets
  among them, which moved the partition's mean clock latencies by 12 to
  24 ps. The released top meets its budgets with the new views.
* The bench reads back 21 of the 256 walk-table entries after a full
  configuration (each address bit set and cleared), not all of them.
* A WALK copy that waits the full 16 cycles even when a read slot is free
  still meets the interface's bound, so the bench cannot tell it from the
  design.

Checks skipped or not met in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - status
     - reason
   * - the top's ``[frozen]`` layout kinds (pins, pin order, outline,
       placement)
     - not judged by sign-off
     - sign-off refuses a start that equals the final layout, and the 1.1
       top's DEF is the released one; the start is the released netlist
       (ports, netlist, clock tree and logic kept), and the ECO's top step
       compares the DEF and the netlist with 1.0 byte by byte
   * - strict antenna deck on the 1.1 GDS
     - not run
     - sign-off's antenna check passes at both levels; the deck was last
       run on 1.0
   * - the checks skipped in 1.0
     - as in 1.0
     - as in 1.0

Version 1.2
-----------

Version 1.2 adds spare cells to both levels, so that a fix after first
silicon can be made in the metal and via masks alone (Elazig-EOC
specification, section Spare cells). Each partition carries 13 clusters and
the top 17, each of 13 spare cells with four or five ties, placed in filler
space on the routed layouts of 1.1 with every 1.1 cell where it was. The
RTL, the ports, the pins, the outline, the clock trees and the logic are
those of 1.1. The bench reads back every register after a full
configuration, and the reference model takes the specification's free-write
limit of 1008 periods.

Version 1.2 keeps the 1.0 and 1.1 sources and scripts as they are. Its
bench and model changes are the patch ``eco/v1.2/verification.patch``,
which ``make spare-src`` applies after the 1.1 patch to a copy under
``build/spare/src``. ``make spare-views`` runs the spare stage on the routed
1.1 partition and on the released top (Functional ECO of the partition,
section Version 1.2, run s01). The clusters go into filler space with every
start cell locked, the start's nets are held while the tie nets route, and
no clock net is rerouted. The sign-off configurations of 1.2 take the 1.1
layouts as the start of ``[frozen]``. ``make signoff`` builds 1.0 and 1.1 as
before, runs the spare stage and signs off both levels of all three
versions, and the views, the hand-off checks and the target scripts take
version 1.2.

Release
~~~~~~~

Version 1.2 is commit ``0280a2c`` (tag ``v1.2``). Its release run r1.2,
``make release`` from a clean clone of that commit, took 100 minutes 24
seconds and gave **SIGNOFF PASS** for the 1.0, 1.1 and 1.2 configurations
at both levels, all judged by the release bars. The hand-off checks, every
own target script, the spare check, the scan and reset checks, ``make
formal`` and the strict antenna deck passed on the 1.2 layouts, which equal
those of run s01 (commit ``9be7c0f``). The README's targets table gives the
figures of 1.2 with their runs.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.1
     - 1.2
   * - spare cells, each partition
     - none (108 released gates without loads)
     - 13 clusters, 169 spares and 52 ties (the 108 gates stay as they are)
   * - spare cells, top
     - none
     - 17 clusters, 221 spares and 71 ties
   * - partition utilization (floorplan check)
     - 59.3 %
     - 59.4 %
   * - start nets rerouted by the change, clock / signal
     - 58 / 1,618 (partition)
     - 0 / 42 (partition), 0 / 100 (top)
   * - mean ``clk_tdc`` latency behind the partition's pin, slow
     - 1.9649 ns
     - 1.9649 ns
   * - registers read back by the bench after a full configuration
     - 21 of the 256 walk entries among them
     - all 1,196 of the four partitions, 1,024 walk entries among them

Hand-off views
~~~~~~~~~~~~~~

The views are those of 1.1 in kind and name, made from the 1.2 layouts,
with each level's list of spare cells beside them (``eoc_top_spares.tsv``,
``eoc_partition_spares.tsv``; Elazig-EOC integration, section Spare cells).

Known limitations of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* Every limitation of 1.0 and 1.1 stands, except the read-back of 21 walk
  entries, which is now all of them.
* The spare stage freed 118 signal nets in the partition and 187 at the top
  beside spare pins that the held wires shut in, and the router moved 42
  and 100 of them. Their slack is unchanged at sign-off.
* The 108 released gates without loads stay on their live nets and are not
  counted as spares. Freeing them would reroute the 173 released nets they
  hang on.
* At this release the design review of the spare cells (SP-01 to SP-21)
  left 12 cases open. Among them, no status word had a free bit for a new
  flag (SP-10 to SP-12), whether synthesis keeps a register that is
  constant from reset was not stated (SP-05), and the read side has one
  cluster of its own (SP-15). SP-04 to SP-06 and SP-08 were closed after
  the release.
* A used spare fails the spare check, which takes no list of used spares
  yet.
* Flat timing in shift mode reads 3.4 ps less at the fast corner and
  12.9 ps less at the slow one than on 1.1, on the paths from the ports
  (worst hold +0.024 to +0.020 ns). The port budgets count from the
  ``clk_scan`` register nearest the mean arrival. The mean moved by
  0.003 ps, and another register, 3.4 ps later at the fast corner, became
  the nearest. Sign-off's own shift slacks at the top are unchanged to
  0.01 ps.

Checks skipped or not met in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - status
     - reason
   * - a metal-only fix through the spares
     - not built
     - the fixes of the design review were worked on paper only
   * - the checks skipped in 1.0 and 1.1
     - as before
     - as before, except the top's frozen layout kinds, which sign-off now
       judges against the released top, and the strict antenna deck and
       ``make formal``, which ``make signoff`` now runs on 1.2

Version 1.3
-----------

Version 1.3 adds ``STATUS`` bit 6, configuration lost, to each partition
(Elazig-EOC interface, section Configuration lost). The bit keeps a reset
of ``clk_tdc`` or ``clk_ser`` alone, which returns that domain's
configuration to its reset values, until a read of ``STATUS`` has reported
it. It is made as it would be after first silicon: new metal and vias on
the routed 1.2 partition join eight spare cells of cluster p11, and every
cell of 1.2, fillers included, stays where it is at its size. The top is
the 1.2 top, unchanged, with the 1.3 partition inside it.

The RTL change is ``eco/v1.3/config_lost.patch`` and the bench and model
change ``eco/v1.3/verification.patch``, which ``make metal-src`` applies
after the 1.1 and 1.2 patches into ``build/metal/src``. The fix is the
connection table ``flow/metal/eoc_partition.fix.tsv``, proved on the 1.2
netlist before routing (``make metal-prove``) and routed by ``make
metal-views`` (Functional ECO of the partition, section Version 1.3, run
m01). The 1.0, 1.1 and 1.2 sources and scripts stay as they are, and
``make signoff`` rebuilds and signs off all four versions at both levels.
The views, the hand-off checks and the target scripts take 1.3.

Release
~~~~~~~

Version 1.3 is commit ``2204cc2`` (tag ``v1.3``). Its release run r1.3,
``make release`` from a clean clone of that commit, took 131 minutes 16
seconds and gave **SIGNOFF PASS** for the 1.0, 1.1, 1.2 and 1.3
configurations at both levels, all judged by the release bars. The
hand-off checks, every own target script, the spare check with the fix
table, the scan and reset checks, ``make formal`` on the 1.3 RTL and the
strict antenna deck passed on the 1.3 layouts. The 1.0 to 1.2 DEFs are
byte-identical to release r1.2, and the 1.3 DEFs to run m01. The README's
targets table gives the figures of 1.3 with their runs.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.2
     - 1.3
   * - ``STATUS`` bit 6
     - 0
     - configuration lost (sticky, cleared by a read of ``STATUS``)
   * - partition cells added, removed, moved or resized
     - 221 added (spares and ties)
     - none
   * - spares in use, each partition
     - none of 169
     - 8 of p11 (161 free)
   * - nets of the change, partition
     - 52 new tie nets, 42 rerouted
     - 8 new, 14 rerouted (1 clock leaf), 0 released nets moved
   * - sign-off slack, partition and top
     - +0.010648 / +0.094424 ns, +0.006217 / +0.056065 ns
     - unchanged
   * - flat timing, worst hold (shift, fast)
     - +0.020 ns
     - +0.013 ns
   * - hand-off views
     - GDS, LEF, Liberty, netlists, SPEF, spare lists
     - the same, and the fix's connection table
       (``eoc_partition_spares_used.tsv``)

Known limitations of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

* Every limitation of 1.2 stands, except that the spare check now takes a
  list of used spares and STATUS has its sticky flag.
* A read returns bit 6 as it stood at byte 4 and clears it at byte 6, and
  a run of eight bytes or more aimed at ``STATUS`` clears it as well
  (design review CL-11). Every ring reset sets it, although a ring reset
  loses no configuration.
* The fix used p11, the read side's only cluster. Of the partition's
  34,116 cells, 978 to 1,251 now lie beyond 500 um of a free spare of the
  eight types used, worst 650.3 um, at the south edge east of the centre.
* The flag's register is off the scan chains, so its eight cells are
  exercised by the functional testbench alone, and scan patterns must treat
  the flag as a register of unknown state.
* The top's ``[frozen]`` check holds the top against the 1.2 netlist,
  since sign-off refuses a start that is the final layout itself. ``make
  metal-top-layout`` compares the top's DEF and netlist with 1.2 byte for
  byte.
* Mutant 3 of the top's sign-off draw (the node's byte-6 strobe inverted)
  survived the bench of the release commit. The ``counters`` run catches
  it from ``3592afa`` on, after the release.
* The bench's twelve runs take 67 s, above the 40 s that sign-off
  suggests.
* CI no longer runs the 1.1 bench and unit tests, which ``make signoff``
  runs.

Version 2.0
-----------

Version 2.0 is a new implementation of exactly the 1.3 function, laid out
again from synthesis for power on the same die, outline, pins and pin order
at both levels, so that the chip's integration does not change. Its RTL is
the 1.3 RTL with clock gates on the register banks that seldom load
(``eco/v2.0/power.patch``, specification section Power). Every gate's
enable covers each cycle in which the 1.3 logic can change its bank, so the
banks hold exactly their 1.3 values and the ports are the same in every
cycle in functional mode. The scan chains are stitched anew by location,
so their order, and what ``scan_out`` shows in shift, are new. The flow
(``make v2-views``) adds a second read-side spare cluster, a clock tree
with ``sg13g2_buf_2`` leaves and a power-recovery stage on the routed
database (run v01). At the top that stage also turns the hold delay cells
before the pass-through's output buffers into small buffers where their
hold allows (run v04). The testbench is the locked 1.3 bench, unchanged.

Versions 1.0 to 1.3 stay released, and ``make signoff`` rebuilds them before
2.0.

Release
~~~~~~~

Version 2.0 is commit ``d44996e`` (tag ``v2.0``). Its release run
(``make release`` on a fresh clone, record ``runs/release-2.0.rst``)
rebuilt 1.0 to 1.3 with DEFs equal to those signed off before and then 2.0,
and every one of the ten sign-off runs gave SIGNOFF PASS by the release
bars. The figures below come from that run.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.3
     - 2.0
   * - workload power, partition (sign-off ``power_mw``)
     - 15.46 mW
     - 10.20 mW
   * - workload power, block (top ``power_mw``)
     - 75.04 mW
     - 50.46 mW
   * - clock gates in a partition
     - 8
     - 35
   * - spare clusters, partition and top
     - 13 and 17
     - 14 (p14 in the read band) and 17, none in use
   * - partition utilization
     - 59.43 %
     - 59.06 %
   * - sign-off slack, partition
     - +0.010648 / +0.094424 ns
     - +0.011745 / +0.098402 ns
   * - sign-off slack, top
     - +0.006217 / +0.056065 ns
     - +0.007134 / +0.064589 ns
   * - ``CONFIG_LOST``
     - a spare register off the chains
     - an ordinary register on a chain
   * - hand-off views
     - GDS, LEF, Liberty, netlists, SPEF, spare lists, the fix's table
     - GDS, LEF, Liberty, netlists, SPEF, spare lists

Known limitations of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's mutant score is 86.7 % against the bar of 85 %. Four
  mutants survive the locked bench. Mutant 14 stops the clock of one
  pair's mark-count gate, which the bench does not notice, and mutant 26
  narrows the enable of the arbiter's pass counts. Proofs that fail on
  these two, on partition mutant 9 and on top control mutant 93 are run by
  ``make power-formal-mutants``, but sign-off's score does not count them.
* The top's worst setup slack, +0.007134 ns on count B (``gray_b[17]``),
  is close to the 1.3 top's +0.006217 ns. Count B leaves on the falling
  edge, and its budget counts from the top register that sign-off's SDC
  helper picks near the mean arrival. After run v04 it picks a register
  whose falling edge comes later against its rising edge (run v04, Open).
* ``rd_word`` and the top's lane buffer heads, which drive ports, are
  gated, against the first fix of design review PW-07. Sign-off's clock and
  port budget checks pass with them.
* The equivalence checker proves the 2.0 top equal to the 1.3 top, with
  the new gates taken as enables, but leaves the partition undecided
  (``make power-equivalence``). The per-gate proofs of ``make power-formal``
  and the locked bench stand for the partition, and the item stands in the
  pending list.

Version 2.1
-----------

Version 2.1 is version 2.0 with one change of function, in the partition's
two ring handshakes (``eco/v2.1``). A destination decided copy or write from
the payload that the ring side held, on the edge on which it captured that
payload, so a ring reset just before that edge could turn a snapshot of
``AGE_LIMIT``, ``MASK`` or a split tap into a write of zero. It now decides
from its captured payload on the next edge, and a copy is presented one
destination edge later than before (specification, Partition ring node, Gray
counts and pass-through). The top's handshake has no copy flag and is
unchanged. Both levels are laid out again from synthesis with the 2.0 flow,
on the same die, outline, pins and pin order. At the top the power stage
also turns count A's port buffers that miss hold at the fast corner into
delay cells (run v05).

Two checks now count what they had left out. The request-to-FIFO latency
is counted from the toggle at the ``col_req`` pin, with the constraints'
path to the first synchronizer stage: 7.155 cycles, over the limit of 7.
The clock plan is written from the clock budget before the top's tree is
built (clock tree document, Plan), and the counter group gates miss it.

The testbench is the locked bench, whose scoreboard now pairs a word with
a waiting hit younger than 4096 periods before one of any age, since the
17-bit time repeats every 4096 periods.

Version 2.1 has not had a release run. Its sign-off runs partition-2.1 and
top-2.1 give SIGNOFF PASS (run v05).

.. list-table::
   :header-rows: 1

   * - item
     - 2.0
     - 2.1
   * - workload power, partition and block
     - 10.20 and 50.46 mW
     - 10.35 and 51.23 mW
   * - sign-off slack, partition
     - +0.011745 / +0.098402 ns
     - +0.023370 / +0.033124 ns
   * - sign-off slack, top
     - +0.007134 / +0.064589 ns
     - +0.017422 / +0.035623 ns
   * - snapshot copy in a partition's destination
     - presented on the capture edge
     - presented on the edge after the capture
   * - request to FIFO write, from the pin
     - 7.155 cycles (then reported as 6.99 cycles from the first stage)
     - 7.155 cycles
