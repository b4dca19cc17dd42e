Cell counts at the first synthesis
==================================

Synthesis of RTL c34ac57 at the slow corner, before scan replacement, ties,
repair and the clock tree. Buffers are the ``sg13g2_buf_*`` cells that
synthesis put in.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - without buffers
     - flops
     - macros
     - cell and macro area (um2)
   * - eoc_partition
     - 23,143
     - 22,155
     - 5,372
     - 6 SRAMs
     - 935,138
   * - eoc_top
     - 9,858
     - 9,402
     - 2,552
     - 4 partitions
     - 201,447

After placement (run p04 and t02) a partition holds 27,851 instances and the
top 11,736, so the block comes to 123,140 cells with the scan flops, 1,341
tie cells per partition (one per tied pin, mostly the SRAMs' BIST and mask
pins) and the repair buffers. The first, uncommitted partition
RTL gave 22,738 cells and 5,291 flops.
