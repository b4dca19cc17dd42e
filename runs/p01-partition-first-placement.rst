Partition: first placement of the real RTL
==========================================

The first run of the partition RTL went through the floorplan that had been
set up on a stand-in (1550.4 x 1130.22 um) and missed both functional clocks
at placement, without setup repair:

.. code-block:: text

   clk_tdc -0.532  u_ser_reset_sync.stage2 -> ...u_hit_buffer.entry[1][17]
   clk_ser -0.851  g_pair[0].u_pair.u_fifo_ram.u_ram -> u_read_side.r2_valid
   path    -0.909  ...g_column[0].u_column.col_ack -> col_ack[0]

The ``col_ack`` path is a placement fault. The flop also drives the pending
logic, so global placement left it up to 1 mm from its pin, and its Q pin
carried 0.166 pF against a 0.8 ns bound from clock to pin. We now fix the
``col_req`` synchronizer and ``col_ack`` flops in the two rows right under
their own pins before global placement, found from the ports through any
buffers. The other two paths are logic depth: a synchronized reset that
fans out to every hit buffer entry, and the read side's age check behind the
SRAM, whose clock-to-output is 5.5 ns at the slow corner. Setup repair after
the first detailed placement (``repair_timing -setup``) closes both, and the
read-side path was later cut in the RTL as well.

With that the partition met both clocks, but at 60.0 % utilization. The
outline was then set from this synthesis: 1.04 mm2 of cells and SRAMs at
placement needs a 1.79 mm2 core at 58 %, and the top's 5:1 strip with an
80 um spine gives 1562.4 x 1160.46 um.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - utilization
     - WNS clk_tdc
     - WNS clk_ser
   * - p01 first RTL
     - 1550.4 x 1130.22
     - 60.0 %
     - -0.532
     - -0.851
   * - p02 port registers, setup repair
     - 1550.4 x 1130.22
     - 60.0 %
     - +0.380
     - +0.012
   * - p03 derived outline
     - 1562.4 x 1160.46
     - 58.0 %
     - +0.063
     - -0.035
   * - p04 RTL c34ac57
     - 1562.4 x 1160.46
     - 58.6 %
     - +0.355
     - +0.715

Open: the overall WNS stays at -16.9 ns because of the constraints, not the
layout. ``rst_ring_n`` carries a 22 ns input delay on ``clk_ring`` and also
reaches the ``clk_tdc`` reset synchronizer of the ring's handshake (path
group "path delay", bound 6.45 ns) and the asynchronous clear of ``col_ack``
(recovery at ``clk_tdc``). Hold is not repaired before the clock tree, and
p01's overall WNS, TNS and hold were not recorded.
