Top: first placement with the partition abstracts
=================================================

The top places the four partitions as hard macros from their abstract LEF
and their per-corner timing models, written from the placed partition.

Power grid. The first grid left every partition cut off from the top:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with
   0 cell and 4 block pins ... (first g_partition\[0\].u_partition/VDD)

pdngen ends the top's TopMetal1 straps short of the partitions'
obstructions, and the straps also sat 4.8 um beside the partitions' own,
because the partition counts its strap offset from a core 4.8 um inside its
die. The top's offset is now 37.85 um (33.05 + 4.8), and a short TopMetal1
piece joins each partition strap to the top strap under it. Metal5 straps
in the spine stopped pdngen with PDN-0179 (no channel left for the rails),
also when they lay between the rails, so the spine's rails are fed from the
TopMetal1 straps alone, every 66.1 um, as in the partitions.

Placement then failed the supply check: cells in the row that touches the
partitions had their VSS pins on a rail that the grid had trimmed. The rows
within 4 um of a partition are now cut.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - WNS clk_tdc
     - WNS clk_ser
     - spine rows used
   * - t01
     - VSS open
     - -0.128
     - +1.729
     - 41.4 %
   * - t02
     - clean
     - +0.152
     - +2.200
     - 40.9 %

Open: the overall WNS of -0.208 ns is ``col_req`` into the partitions. The
top bounds it at 0.15 ns to the partition pin, but the timing model folds
the partition's own 0.35 ns into a setup time at that pin, so the bound
counts it twice. The spine's utilization figure (93.8 %) counts the
partitions; 40.9 % of the spine's rows are used.
