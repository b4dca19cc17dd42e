Partition: routed, GDS and full sign-off (p09)
==============================================

Run p09 (``b41447a``) takes ``eoc_partition`` from synthesis to GDS at
eight threads with ``make gds abstract LEVEL=eoc_partition``: tree, global
route with antenna diodes, filler, detailed route on Metal2 to Metal5, an
ECO round on the extracted wires, final DEF and netlist, and the GDS merged
with the kit's cell and SRAM layouts. The whole flow takes about three
minutes. The full sign-off run on that layout passes every check (SIGNOFF
PASS, 28 checks, 20.5 minutes at six jobs).

What the first sign-off run found
---------------------------------

A first full run on the routed layout of ``7447ef4`` failed four checks.
Each cause and its fix:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - slack, output hold at fast
     - Gray outputs 0.04 ns short of the 0.3 ns minimum. The ungated
       branch was built of buffers and came 0.12 ns early at the fast
       corner and 0.33 ns late at the slow one against the gated leaves.
     - two never-closing gates at the head of the ungated branch, and the
       block's share of the count window moved to 0.1 ns to 1.4 ns (the
       periphery's to 0.4 ns to 1.6 ns, latches unchanged)
   * - slack, hold in shift
     - 466 to 1,159 endpoints per corner from the functional inputs, which
       the tester drives on ``clk_scan``
     - early arrival of every functional input on ``clk_scan`` in the
       flow's constraints once the tree is built
   * - electrical
     - 1,296 ports without a buffer
     - ``buffer_ports`` after scan stitching
   * - crossings
     - the pointers' binary forms listed as crossing, though synthesis now
       keeps them apart from the Gray forms
     - entry narrowed to the Gray pointers

Note that the flow's constraints are read twice in the tree stage. An input
delay added with ``-add_delay`` then stays from the first reading, which
counts from an ideal clock, and hold repair inserted 6,054 buffers for
misses of 1.7 ns that did not exist. The shift-mode delays are now added
only once the tree is built.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow (5_3_eco)
     - sign-off
   * - setup slack
     - +0.036 ns
     - +0.039 ns (``col_req[5]`` into its synchronizer, slow)
   * - hold slack
     - -0.019 ns (shift, ``col_req`` at fast)
     - +0.032 ns
   * - Gray output hold, fast
     - met
     - met
   * - clk_tdc port-register skew, slow
     - 
     - 0.099 ns (at most 0.5)
   * - clock pin slew, typical
     - 
     - 55 ps (at most 150)
   * - static IR drop, VDD / VSS
     - 
     - 0.206 % / 0.152 % (at most 1.5 % each)
   * - utilization
     - 61.0 %
     - 
   * - cells, synthesized
     - 23,148
     - 23,148
   * - power
     - 
     - 14.98 mW

The clock tree at the slow corner puts the 4,351 ``clk_tdc`` registers at
1.858 ns to 2.024 ns from the partition pin (spread 0.166 ns) and the five
FIFO SRAMs at 1.722 ns to 1.909 ns. At the fast corner the registers lie at
0.807 ns to 0.879 ns.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eoc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Open
----

The flow's own extraction reads hold at -0.019 ns on ``col_req`` in shift
mode at the fast corner, where sign-off's extraction reads the design as
met. That path is bounded to 0.6 ns for setup, which leaves hold repair no
room. Four mutants survive at this level (two counted over all modules,
two in control logic); both mutant bars are met. Utilization after the
tree and repairs is 61.0 % against the 58 % at which the outline was sized.
The DRC deck ran without its density rules, and there is no metal fill.
