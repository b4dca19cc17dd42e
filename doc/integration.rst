Elazig-EOC integration
======================

Elazig-EOC sits under the pixel matrix as one hard block, ``eoc_top``, with its
four ``eoc_partition`` instances already merged into its GDS. The DLL periphery
and the columns meet it on the north edge, the readout receiver on the south
edge, and the beam monitor and the configuration ring pass through it from west
to east. This document gives what the chip needs to place the block, connect it
and time it. The ports' behaviour is in the Elazig-EOC interface document and
the design behind it in the Elazig-EOC specification.

The block delivered is version 2.1, laid out in run v05 and signed off as
partition-2.1 and top-2.1; the Elazig-EOC release notes give its history.
Its one change of function for the chip is a partition's snapshot copy,
presented one destination edge later, inside the same 400 ns (Elazig-EOC
interface, section Partition snapshots). The die, outline, pins, pin order,
power grid and port budgets are those of 1.3, so the block drops into the
place of 1.3 (the 2.1 LEF pins equal 1.3's). Against 1.3, the power, the
clock gating inside, the spare clusters and the scan chains are new.
Figures marked t11 and p12 come from the 1.0 runs: they give the die, pins
and grid, which 2.1 keeps, and where they give timing it is 1.0's.

Version 2.1 takes 10.35 mW per partition and 51.23 mW for the block at the
typical corner on the testbench's workload (partition-2.1 and top-2.1),
against 15.46 mW and 75.04 mW for 1.3 (specification, section Power). Each
partition has 35 clock gates (``sg13g2_slgcp_1``), 27 of them new and below
the regional gates, and the top has its lane, counter and snapshot bank
gates. Every gate's test enable is ``scan_en``, so all gates are open in
shift. The chains are stitched anew, so a pattern set of an earlier
version does not apply to 2.1.

Views
-----

``make views`` at each level, ``make handoff`` at each level after its sign-off
run, and ``make views-block`` gather the views in ``build/views/block``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eoc_top.gds``
     - the block's layout, partitions included
   * - ``eoc_top.lef``
     - abstract with signal pins, obstructions and the supply pins on TopMetal1
   * - ``eoc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner (see Timing model)
   * - ``eoc_top.v``
     - routed netlists of the top and of the partition, for flat timing
   * - ``eoc_top_CORNER.spef``, ``eoc_partition_CORNER.spef``
     - parasitics of both levels at slow, typical and fast. The partition's are
       read once for each instance (``read_spef -path g_partition[N].u_partition``).
   * - ``eoc_top.MODE.CORNER.sdc``
     - standalone constraints for ``func`` and ``shift`` at each corner
   * - ``eoc_top_spares.tsv``, ``eoc_partition_spares.tsv``
     - every spare and tie cell of each level with its cell and its lower
       left corner in um, in the level's own coordinates
   * - ``eoc_partition_spares_used.tsv``
     - the 1.3 fix's connections: each pin of a used spare (and of the one
       existing gate it rewires) with the net it joins

The same views of each level alone are in ``build/views/eoc_top`` and
``build/views/eoc_partition``. All of them are generated and none is committed.

Outline and placement
---------------------

The block is 6576.96 x 1315.44 um (8.652 mm2, t11) and is placed unrotated,
with the north edge towards the matrix. The four partitions, 1626.24 x 1186.92
um each (p12), stand in a row at y = 105.84 um and x = 0, 1650.24, 3300.48 and
4950.72 um, with 24 um channels. The spine under them holds the top's logic.
A band of 22.68 um above them holds the top's column pins and a port buffer
for each of its 4,896 north ports.

Signals are routed on Metal2 to Metal5 and the supply grid ends on TopMetal1.
The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
may cross the block on TopMetal2 only. The obstructions reach 0.63 um beyond
the south and the north edge, and so do most VSS straps of the spine at the
south edge (t11). The chip should keep that margin clear.

Pins
----

``scripts/pin_table.py build/views/eoc_top/eoc_top.lef`` lists every group. The
positions below are pin centres along the edge (t11).

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - side
     - layer
     - from (um)
     - to (um)
   * - column ports (``col_req``, ``col_ack``, ``col_pixel``, ``col_*_phase``, ``col_*_gray_*``)
     - 4800
     - north
     - Metal2
     - 5.28
     - 6571.68
   * - ``gray_a``, ``gray_b`` (outputs)
     - 96
     - north
     - Metal2
     - 798.72
     - 5778.24
   * - ``lane_data``, ``lane_valid`` (outputs), ``lane_ready``
     - 84
     - south
     - Metal2
     - 3167.52
     - 3287.04
   * - ``clk_tdc``, ``clk_ser``, ``clk_scan``
     - 3
     - south
     - Metal2
     - 3288.48
     - 3291.36
   * - ``rst_tdc_n``, ``rst_ser_n``, ``rst_ring_n``, ``test_mode``, ``scan_en``
     - 5
     - south
     - Metal2
     - 3292.80
     - 3298.56
   * - ``scan_in``, ``scan_out``
     - 72
     - south
     - Metal2
     - 3300.00
     - 3402.24
   * - ``clk_ring``, ``ring_in_valid``, ``ring_in_data``
     - 10
     - west
     - Metal3, Metal5
     - 2.52
     - 8.82
   * - ``bm_in``
     - 128
     - west
     - Metal3, Metal5
     - 9.66
     - 103.32
   * - ``ring_out_valid``, ``ring_out_data``
     - 9
     - east
     - Metal3, Metal5
     - 2.52
     - 8.40
   * - ``bm_out``
     - 128
     - east
     - Metal3, Metal5
     - 9.24
     - 103.32

Each partition's column pins lie in the 1626.24 um above it, each right above
the partition's own pin, so the periphery of column ``g`` meets the block over
partition ``g / 10``.

Power
-----

Each level's grid is the Metal1 rails, joined by via stacks to upright
TopMetal1 straps, and the top continues the partitions' straps on the same
pitch. One partition and its channel make 24 pitches. The straps are 2.2 um
wide at a pitch of 68.76 um, with VDD at x = 73.56 + 68.76 k um and VSS at
x = 39.18 + 68.76 k um (t11), 95 and 96 of them across the block and 23 and 24
over each partition. Over the partitions they run from y = 105.84 to
1292.76 um, in the spine from 0 to 102.56 um and in the north band from
1296.04 to 1315.44 um, joined across the gaps by short TopMetal1 pieces. The
LEF's VDD and VSS pins are all of these shapes, with a short piece at each end
of every strap (656 and 673 rectangles, t11). The chip connects the block from
its own TopMetal2 straps, which cross the block's TopMetal1 straps at right
angles, with TopVia2 at each crossing. The block has no TopMetal2 of its own.

Sign-off finds the static drop with every TopMetal1 pin held at the supply, at
the typical corner and the testbench's workload, where the block takes
51.23 mW (partition-2.1 and top-2.1):

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - block
     - left of 3%
   * - VDD
     - 0.134%
     - 0.336%
     - 0.469%
     - 2.531%
   * - VSS
     - 0.102%
     - 0.913%
     - 1.015%
     - 1.985%

The specification allows 3% per rail, split 1.5% to each level, and each level
passes its own 1.5%. If the chip holds the block to the same 3% per rail, the
remainder in the last column is what the chip's grid may drop between its
supply and the block's TopMetal1 pins, including the stretches of TopMetal1
between its vias, which the block's figures do not see.

Clocks
------

All clocks enter on the south edge near its middle, except ``clk_ring`` on the
west edge with the ring. ``clk_tdc`` is also the DLL's reference. Its test mux
stands next to the pin, and an H trunk along the spine, buffered in segments
of at most 450 um, carries it to the four partitions (see the ``clk_tdc``
clock tree document).

The block's port budgets count from the clock's arrival at its registers, not
from the pin. The standalone SDC gives that arrival at the start of each file,
early and late, for the register nearest the mean. The table gives the rising
edge:

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_tdc``
     - 6.45 ns
     - 3.303 to 3.651
     - 2.082 to 2.303
     - 1.399 to 1.547
   * - ``clk_ser``
     - 10 ns
     - 3.245 to 3.587
     - 2.015 to 2.227
     - 1.308 to 1.447
   * - ``clk_ring``
     - 50 ns
     - 2.820 to 3.127
     - 1.805 to 2.000
     - 1.223 to 1.354
   * - ``clk_scan`` (shift)
     - 40 ns
     - 3.509 to 3.879
     - 2.208 to 2.443
     - 1.480 to 1.637

These are the 2.1 files' figures (``make handoff`` after top-2.1). Note that the periphery's phase code counts from the
``clk_tdc`` edge at the block's flops (Elazig-EOC interface, Phase code), which
is the arrival above and not the edge at the pin, so the DLL's taps must count
from that edge.

Neighbours
----------

Every window below counts from the clock's edge at the block's registers, as
above. The standalone SDC already adds the arrival into its delays.

.. list-table::
   :header-rows: 1

   * - neighbour
     - ports
     - what the neighbour must do
     - what the block does
   * - periphery, Gray counts
     - ``gray_a``, ``gray_b`` (``clk_tdc``, count B on the falling edge)
     - route each count from the block's pin to its latches in 0.4 to 1.6 ns
     - drives its pins 0.1 to 1.4 ns after the edge, so the counts reach the
       latches 0.5 to 3.0 ns after it
   * - columns, handshake
     - ``col_req``, column data, ``col_ack``
     - set the data stable at least 1 ns before toggling ``col_req``, and hold
       it until ``col_ack`` toggles. Answer ``col_ack`` within about 5 ns for
       one hit every four cycles.
     - toggles ``col_ack`` on the fourth ``clk_tdc`` edge after the request (the
       fifth when the toggle comes too close to an edge), at most 0.95 ns after
       its flop's edge
   * - readout receiver
     - ``lane_data``, ``lane_valid``, ``lane_ready`` (``clk_ser``)
     - deliver ``lane_ready`` 0 to 5.0 ns after the edge, and capture the lanes
       with 4.5 ns before the next edge
     - drives ``lane_data`` and ``lane_valid`` after the edge, settled 5.5 ns
       after it
   * - beam monitor, west
     - ``bm_in`` (``clk_tdc``)
     - deliver 0 to 3.2 ns after the edge
     - registers it at the next edge
   * - beam monitor, east
     - ``bm_out`` (``clk_tdc``)
     - capture with 2.9 ns before the next edge
     - drives it after the edge, settled 3.55 ns after it
   * - configuration ring, west
     - ``ring_in_valid``, ``ring_in_data`` (``clk_ring``)
     - deliver 0 to 22 ns after the edge
     - registers it at the next edge
   * - configuration ring, east
     - ``ring_out_valid``, ``ring_out_data`` (``clk_ring``)
     - capture with 22 ns before the next edge
     - drives it after the edge, settled 28 ns after it

The column paths inside the block have fixed bounds: 1.05 ns from the
``col_req`` pin to the first synchronizer stage (0.9 ns in the partition and
0.15 ns for the top's port buffer), 0.75 ns from the ``col_ack`` flop to the
pin (0.6 ns and 0.15 ns), and 14.9 ns for the column data (12.9 ns and
2.0 ns). With these the periphery keeps 4.65 ns of the 6.45 ns cycle
between a ``col_ack`` toggle and its next request.

The reset pins are asynchronous. Each has a wire bound to its synchronizer of
one period of its clock (6.45, 10 and 50 ns). In functional mode ``scan_in``
carries nothing, but it is timed on ``clk_tdc`` with 0.1 ns.

Configuration read-back
-----------------------

From version 1.1 the ring master can read back every partition register it
writes. A snapshot frame (command ``0x03``) to ``MASK``, ``WALK``,
``SPLIT_LOW``, ``SPLIT_HIGH`` or ``AGE_LIMIT`` copies the register's value
into the partition register ``READBACK`` (``0x2004``), and a read of
``READBACK`` returns it. A read sent once the snapshot's done status has come
out of ``ring_out`` comes back done, since the copy ends within 400 ns. A
``WALK`` snapshot takes one read slot from the partition's readout, as a
walk-table write does. The rules for status, resets and frames that meet are
in the Elazig-EOC interface, section Partition snapshots. The ports, pins and
timing budgets are those of version 1.0.

Configuration lost
------------------

From version 1.3 bit 6 of each partition's ``STATUS`` (``0x2003``) is a
sticky flag. It is set while the partition sees ``clk_tdc`` or ``clk_ser``
in reset (bits 0 and 1) and after every ring reset, and cleared by a read
of ``STATUS``, which still returns it as 1. A master that reads bit 6 at 1
in any read rewrites the masks, split taps, walk table and age limit of
that partition. The cases, including reads during a reset and runs of the
wrong length, are in the Elazig-EOC interface, section Configuration lost.
Ports, pins, timing budgets and every other register are those of 1.2.

Spare cells
-----------

From version 1.2 both levels carry clusters of spare cells. In 2.1 the
partition has 14 clusters, p14 in the read band being new in 2.0, the top
17, and none is in use. Every cell lies within 500 um of a spare of each
type (worst 435.1 um in the partition and 479.6 um at the top, run v05),
and the 1.3 fix's table does not apply to 2.1, whose ``CONFIG_LOST`` is built
from ordinary cells. The clusters are for fixes in the
metal and via masks alone (the Elazig-EOC specification, section Spare
cells, gives the rules). Each cluster holds one each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_inv_1``,
``sg13g2_inv_4``, ``sg13g2_buf_1``, ``sg13g2_buf_4`` and
``sg13g2_sdfrbpq_1``, with four or five ``sg13g2_tielo`` that hold every
input low. Outputs are open and the registers' clock, reset and scan pins
are tied.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - clusters
     - spares
     - ties
   * - ``eoc_partition`` (each of four)
     - column pairs
     - 10 (p01 to p10)
     - 130
     - 40
   * - 
     - read side
     - 1 (p11)
     - 13
     - 4
   * - 
     - ring node
     - 2 (p12, p13)
     - 26
     - 8
   * - ``eoc_top``
     - pass-through
     - 1 (t01)
     - 13
     - 4
   * - 
     - lane arbiter
     - 2 (t03, t05)
     - 26
     - 8
   * - 
     - counters
     - 4 (t02, t04, t06, t09)
     - 52
     - 16
   * - 
     - ring node
     - 2 (t07, t08)
     - 26
     - 8
   * - 
     - port rows
     - 8 (t10 to t17)
     - 104
     - 35

The block thus carries 4 x 169 + 221 = 897 spares. Every standard cell lies
within 500 um (Manhattan, cell centre to cell centre) of a spare of each
cell: at most 437.5 um in a partition and 482.4 um in the top (run
s01). The cells' places are in ``eoc_partition_spares.tsv`` and
``eoc_top_spares.tsv`` among the views, by instance name
(``spare_<cluster>_<cell>``, ties ``spare_<cluster>_tie<n>``); a partition's
are in its own coordinates, so the chip adds the instance's origin given
under Outline and placement. The aim point of each cluster is in
``flow/spare/eoc_partition.clusters.tsv`` and
``flow/spare/eoc_top.clusters.tsv``.

Version 1.3 uses eight spares of cluster p11 in each partition for
``CONFIG_LOST`` (``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``a21oi_1``,
``o21ai_1``, ``mux2_1``, ``inv_1`` and ``sdfrbpq_1``), as the views' table
``eoc_partition_spares_used.tsv`` lists. p11's ``or2_1``, ``xor2_1``,
``inv_4``, ``buf_1`` and ``buf_4`` and every other cluster stay free, so a
partition now holds 161 free spares and the block 865 (4 x 161 + 221). For the eight types
used, the partition's south edge east of its centre has lost its nearest
spare. The spare check on the 1.3 partition (run m01) gives the reach of
the spares that remain:

.. list-table::
   :header-rows: 1

   * - types
     - free in each partition
     - worst distance
     - cells beyond 500 um
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``a21oi_1``, ``o21ai_1``,
       ``mux2_1``, ``inv_1``, ``sdfrbpq_1``
     - 12 of 13
     - 632.6 to 650.3 um, at the port and hold buffers of the south edge
       near x = 920 to 940 um
     - 978 to 1,251 of 34,116 (``inv_1`` fewest, ``sdfrbpq_1`` most)
   * - ``or2_1``, ``xor2_1``, ``inv_4``, ``buf_1``, ``buf_4``
     - 13 of 13
     - 424.4 to 435.2 um
     - none

The top's 17 clusters are all free, with the reach of 1.2.

Reset
-----

Every reset pin must stay low for at least 200 ns (four ``clk_ring`` periods),
alone or with the others, and all clocks must run while any reset is low. The
resets may be released in any order. The block releases each domain on the
second rising edge of its clock after the pin rises.

At power-up all three resets must be low together, because only then is
``col_ack`` cleared, and the periphery must be in reset at the same time. A reset
of one or two domains leaves ``col_ack`` alone.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest
     - after release
   * - ``rst_tdc_n``
     - 200 ns
     - ``col_req`` is ignored for three ``clk_tdc`` edges, then every hit
       whose ``col_ack`` toggles on or before the ``clk_tdc`` edge on which
       count A (``gray_a``) becomes 1024 (6.6 us) is acknowledged and
       dropped (see the Elazig-EOC interface, section Clocks and resets)
   * - ``rst_ser_n``
     - 200 ns
     - the walk table is cleared over 256 ``clk_ser`` cycles (2.56 us), and no
       word is read before that
   * - ``rst_ring_n``
     - 200 ns
     - the ring master repeats its last write and snapshot, and every
       partition snapshot whose ``READBACK`` it has not read yet

In test mode the reset pins pass straight to the registers, so they must be
held high while the chains shift.

Scan
----

``test_mode`` = 1 puts every register on ``clk_scan`` and bypasses the reset
synchronizers, and ``scan_en`` = 1 shifts the chains. Both are 0 in functional
operation. The block has 36 chains. Bits ``8p+7:8p`` of ``scan_in`` and
``scan_out`` are partition ``p``'s eight chains and bits 35:32 the top's own
four. Lockup latches stand where a chain changes clock root.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` bits
     - registers per chain
     - lockup latches
   * - ``8p``
     - 689
     - 1
   * - ``8p+1``
     - 690
     - 1
   * - ``8p+2`` to ``8p+7``
     - 690
     - 0
   * - 32
     - 638
     - 2
   * - 33 to 35
     - 638
     - 0

The lengths are from the chain reports of the 2.1 layouts
(``reports/scan_chains.tsv`` in each level's build). The tester drives and
strobes every pin on ``clk_scan`` with 10 ns each way, which is what the
shift SDC states. A load of the longest chain takes 690 cycles, 27.6 us at
40 ns.
Capture (``test_mode`` = 1, ``scan_en`` = 0) is not one of the timed modes.

Timing model and constraints
----------------------------

The Liberty files model the block in functional mode. Each corner's file is
written in a session with only that corner's libraries loaded and the clocks
propagated, so every arc includes the block's own insertion delay, from the
functional SDC without its ``set_driving_cell`` lines. The model leaves out:

* Shift mode, since ``test_mode`` is held at 0 in the SDC it is written from.
* Path exceptions with ``-through`` or ``-to``, which the writer drops, so the
  ``col_ack`` bound and the bounds between clocks are not in the model.
* The partitions' inside, which the top's model sees only through the
  partition's own model.

For the chip's own timing the block should be read flat, with both netlists,
each level's SPEF and the standalone SDC of the mode and corner. Each SDC file is
complete on its own. It sources nothing, names no path, and has every reference
arrival written out as a number (``scripts/handoff_sdc.tcl``). Read in a fresh
session on sign-off's netlists and parasitics, the files give sign-off's worst
slack within 5 ps at every mode and corner (``make handoff``, p12 and t11):

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, sign-off (ns)
     - setup, standalone (ns)
     - hold, sign-off (ns)
     - hold, standalone (ns)
   * - partition, func, slow
     - 0.0101
     - 0.0104
     - 0.2546
     - 0.2547
   * - partition, func, typical
     - 0.2580
     - 0.2580
     - 0.1505
     - 0.1505
   * - partition, func, fast
     - 0.3783
     - 0.3783
     - 0.0944
     - 0.0945
   * - partition, shift, slow
     - 5.6957
     - 5.6985
     - 0.2545
     - 0.2547
   * - partition, shift, typical
     - 6.9753
     - 6.9771
     - 0.1504
     - 0.1505
   * - partition, shift, fast
     - 7.6893
     - 7.6905
     - 0.0945
     - 0.0945
   * - top, func, slow
     - 0.0062
     - 0.0055
     - 0.4046
     - 0.4091
   * - top, func, typical
     - 0.0626
     - 0.0623
     - 0.2463
     - 0.2492
   * - top, func, fast
     - 0.0936
     - 0.0934
     - 0.0482
     - 0.0495
   * - top, shift, slow
     - 6.3949
     - 6.3990
     - 0.3362
     - 0.3370
   * - top, shift, typical
     - 7.4402
     - 7.4427
     - 0.1684
     - 0.1687
   * - top, shift, fast
     - 7.9774
     - 7.9786
     - 0.1054
     - 0.1053

The largest difference is 4.6 ps, per clock group as well as overall, in the
top's functional hold at the slow corner. The check itself is
``scripts/check_handoff.tcl`` with ``scripts/compare_handoff.py``, and
``tests/cases/handoff/run_cases.py`` shows it failing on a changed budget, a
sourced helper, an unknown port, a broken line and a lost report.

Each level passes its own sign-off timing, and flat timing across both levels
passes too. On sign-off's netlists and parasitics of p12 and t11,
``make flat-timing`` passes 38 of 38 items, in both modes at the slow and the
fast corner. The worst setup slack is 0.030 ns (``bm_out[13]``, functional,
slow) and the worst hold slack 0.030 ns (a request synchronizer of partition 2
in shift mode, fast). The Gray counts reach the pins 0.703 to 1.058 ns after
the edge at their registers at the slow corner and 0.280 to 0.415 ns after it
at the fast one, inside the window of 0.1 to 1.4 ns (``make gray-targets``).

Note that in the functional run at the slow corner the flat timer warns that
the minimum output delay on ``bm_out`` lies over the maximum. The flat script
gives each output budget again against the clock's edge, with the mean
register arrival of that corner taken in as a number. The maximum is given
first (2.9 - 1.05 x 3.366 = -0.634 ns), and for that moment it lies under the
SDC's minimum of 0.0 ns, which is then replaced in turn (0.0 - 0.95 x 3.366 =
-3.198 ns). A report of ``bm_out[13]`` in that session shows both checks
against the restated budgets: setup with an external delay of -0.634 ns
(+0.030 ns) and hold with -3.198 ns (+2.692 ns). No slack is flattered.

The slack figures rest on sign-off's extraction, which scales the nominal
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The views'
own SPEF files are extracted with the kit's via resistance and carry the
same scale in their capacitance unit (1.12, 1 and 0.88 pF at slow, typical
and fast), so slow and fast are bracketed by them as in sign-off.

The SRAMs enter every figure through the kit's Liberty and abstract LEF, not
through their layout. Their fast view is at -55 °C, where the cells' is at
-40 °C. Figures that end at an SRAM pin are therefore estimates. At present
these are the partition's worst hold in both modes at all three corners
(0.2546, 0.1505 and 0.0944 ns in functional mode, each into ``A_ADDR`` of the
FIFO SRAM of pair 4, p12).

Metal fill
----------

The block carries no metal fill, so the DRC deck's density rules were not run
at block level. Fill inside the block's outline and the density check over it
are left to the chip.
