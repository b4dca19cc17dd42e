Partition sizing: COLUMNS
=========================

``COLUMNS`` was tried at 8, 10 and 12 in trial syntheses of the partition
from RTL 18778c5, with the flow's synthesis script and the partition's
``func`` constraints at the slow corner (medium effort, before scan, ties,
repair and the clock tree). The counts include the SRAMs.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - cells
     - flops
     - buffers
     - SRAMs
     - cell and macro area (um2)
     - placed cells (estimate)
   * - 8
     - 18,864
     - 4,434
     - 813
     - 5
     - 761,338
     - 22,700
   * - 10
     - 23,062
     - 5,367
     - 996
     - 6
     - 933,172
     - 27,851 (run p04)
   * - 12
     - 27,078
     - 6,295
     - 1,151
     - 7
     - 1,104,053
     - 32,600

The estimate for 8 and 12 scales the synthesized count by the growth that
run p04 measured at COLUMNS = 10 (23,143 cells synthesized, 27,851 placed,
a factor of 1.20 from scan ties and repair buffers).

We keep ``COLUMNS = 10``. The requirement's figures are for the design as
placed: about 122,000 cells and 24 SRAMs for the block, 26,000 cells and six
SRAMs per partition. At 10 a partition places at 27,851 cells (7% over) and
the block at 123,140 with 24 SRAMs. At 12 the synthesized count (27,078)
comes nearer 26,000 than at 10 (23,062), but the partition would place at
about 32,600 cells (25% over) with seven SRAMs, 28 in the block.
