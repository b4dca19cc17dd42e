Partition: CONFIG_LOST by new metal on the 1.2 layout (m01, partition-1.3, top-1.3)
====================================================================================

Run m01 takes the routed 1.2 partition (``build/spare/eoc_partition``, the
layout of run s01) through the metal-only stage of the Elazig-EOC ECO
document, section Version 1.3, with the fix table
``flow/metal/eoc_partition.fix.tsv``. The top is the 1.2 top, copied
unchanged, with the 1.3 partition's GDS merged in and its views read.
Sign-off runs partition-1.3 and top-1.3 use
``signoff/eoc_partition_1.3.toml`` and ``signoff/eoc_top_1.3.toml``. The
layouts are those of commit ``2204cc2``.

Cause and fix
-------------

The fix was drawn up from the 1.2 netlist. The cone of ``read_low`` bit 6
gave the sample strobe (as its inverse, ``eco_tap_net_2``), the
``READBACK`` decode (``eco_net_03813``) and the gate that loads the bit
(``eco_cell_23909``, an ``a22oi``). The cones of ``replace`` and
``accepted`` gave the read hit (``eco_net_03801``) and the byte-6 strobe
(``_18571_``, inverted). Cluster p11 in the read band, 150 to 250 um from
the ring node's logic, holds every cell the flag needs. The table was
proved on the 1.2 netlist against the synthesis of the 1.3 RTL before any
wire was drawn (``make metal-prove``: EQUIVALENT), and the unchanged 1.2
netlist fails the same proof.

The first routing took the two ready levels from the synchronizers'
second stages. Everything else passed, but sign-off's fanout check failed
both outputs at nine pins against eight in every mode and corner. The
table now takes the levels from the buffered copies that 1.1 had already
put on those nets (``eco_tap_net_52``, ``eco_tap_net_10``), which drive
four and five pins, and the stage was run again.

The first sign-off configuration listed the signal metals under
``[frozen] layers``, meant as the layers that the fix may change. Sign-off
holds the layers listed, so every new wire failed it (15 to 22 changes a layer).
The list now names the supply layers above (TopVia1 to TopMetal2), with
``base_layers`` kept, and the check passes with 11 of 11 items. The top's
``[frozen]`` table could not take the 1.2 DEF as its start, since sign-off
refuses a start that is the final layout itself, so the top is held
against the 1.2 netlist and ``make metal-top-layout`` compares the DEF
byte for byte.

Results
-------

.. image:: ../doc/images/eoc_partition_1.3_fix.png
   :width: 380
   :alt: the p11 spares in use and the fix's nets in the partition's south-east


From ``metal.rpt``; slack from the flow's timer on its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
   * - cells added, removed, moved, resized (fillers included)
     - 0, 0, 0, 0
   * - spares used (p11)
     - 8: ``and2_1``, ``nor2_1``, ``nand2_1``, ``a21oi_1``, ``o21ai_1``,
       ``sdfrbpq_1``, ``inv_1``, ``mux2_1``
   * - pins moved to another net
     - 27, on 9 instances
   * - nets new (``fix_*``)
     - 8
   * - nets rerouted (pins changed), of them clock
     - 14, 1 (``clknet_leaf_15__00344_``, the register's leaf)
   * - released nets moved by the router beside them
     - 0
   * - new wire, after less before (um)
     - Metal2 112.3, Metal3 698.8, Metal4 283.1, Metal5 549.1
   * - new vias
     - Via1 8, Via2 19, Via3 13, Via4 8
   * - antenna, router's check
     - 0 violations; worst cumulative ratio 60.4 of 200
   * - setup / hold slack slow, flow timer, before and after
     - +0.003 / +0.252 ns, unchanged
   * - setup / hold slack fast, flow timer, before and after
     - +0.375 / +0.049 ns, unchanged
   * - stage time
     - 24 s

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition-1.2
     - partition-1.3
     - top-1.2
     - top-1.3
   * - verdict
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - setup slack (ns)
     - +0.010648
     - +0.010648
     - +0.006217
     - +0.006217
   * - hold slack (ns)
     - +0.094424
     - +0.094424
     - +0.056065
     - +0.056065
   * - ``frozen``
     - 1.1 DEF, placement and clock tree
     - 1.2 DEF, base and supply layers, placement, clock tree: 11 of 11
     - released DEF
     - 1.2 netlist: 4 of 4
   * - goals: cells added / removed / moved / resized, nets rerouted
     - 221 / 0 / 0 / 0, 94
     - 0 / 0 / 0 / 0, 22 (at most 22)
     - 292 / 0 / 0 / 0, 171
     - not judged (same layout)
   * - bench, gate simulation
     - 18 of 18, 24 of 24
     - 18 of 18 (67 s of runs), 24 of 24
     - 18 of 18, 24 of 24
     - 18 of 18, 24 of 24
   * - coverage lines / branches
     - 99.1 / 99.0 %
     - 99.1 / 99.0 %
     - 99.1 / 98.95 %
     - 99.08 / 98.96 %
   * - mutants all / control
     - 96.7 / 100 %
     - 96.7 / 100 %
     - 100 / 95 %
     - 96.7 / 95 %

The two levels' slacks are those of 1.2 to the last digit: the fix's paths
are ``clk_ring`` paths of 50 ns, and the leaf that takes the new register
carries no path near the worst.

Own checks
~~~~~~~~~~

On the 1.3 layouts (``make targets TARGETS_DIR=build/targets-1.3``, ``make
handoff`` at both levels, ``make scan-check reset-check``, ``make formal``
on the 1.3 sources and the strict antenna deck), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 (s01)
     - 1.3 (m01)
   * - equivalence, routed netlist against the synthesis of its RTL
     - EQUIVALENT
     - EQUIVALENT (1.3 RTL); the 1.2 netlist against the 1.3 RTL is
       NOT-EQUIVALENT
   * - flat timing, 38 items
     - worst setup +0.025 ns, worst hold +0.020 ns (shift, fast)
     - worst setup +0.025 ns, worst hold +0.013 ns (shift, fast)
   * - flat ``clk_ring`` hold, fast
     - +0.150 ns
     - +0.146 ns, at a sink of the register's leaf
   * - insertion delay, skew, gating
     - 3.770 / 1.607 ns, 0.357 / 0.333 ns, 85.4 %
     - unchanged
   * - Gray spread, IR sum
     - 0.225 ns, 0.428 / 0.984 %
     - unchanged
   * - floorplan, utilization
     - 14 + 15 rules, 59.4 %
     - unchanged (cells unchanged)
   * - spare check
     - 24 + 24 rules
     - 26 + 24 rules, with the fix table; 8 spares in use
   * - spares beyond 500 um after the fix
     - none
     - 978 to 1,251 partition cells for the eight types used, worst 650.3 um
   * - latency, pass-through
     - 7 edges / 6.99 cycles, 5 cycles
     - unchanged
   * - scan shift
     - 36 chains, 0 failed
     - 36 chains, 0 failed; 5,531 registers, 5,518 on chains, 12 spare
       registers tied and ``spare_p11_sdfrbpq_1`` in use, off the chains
   * - reset from X
     - 0 flops X
     - 0 flops X, ``CONFIG_LOST`` among them
   * - hand-off constraints against sign-off
     - PASS
     - PASS, 0 faults over 5 ps at both levels
   * - strict antenna deck
     - 0 entries at both levels
     - 0 entries at both levels
   * - ``make formal``
     - PASS
     - PASS

Flat timing in shift mode lost 7 ps of hold at the fast corner, on the
paths from the ports into a request synchronizer. The port budgets count
from the ``clk_scan`` register nearest the mean arrival, as in 1.2, and
the register on the ring leaf moved that mean. Sign-off's own slacks did
not change.

Not done
~~~~~~~~

The flag's register is off the scan chains, and its eight cells are
covered by the functional testbench only. No scan patterns exist to be
regenerated. The bench's runs take 67 s together, above the 40 s that
sign-off suggests, which slows gate simulation and mutants but fails
nothing.
