Partition: the readback change with the mask chain (e02, partition-1.1)
=======================================================================

Run e02 takes the released partition (``build/eoc_partition`` of release
1.0, unchanged) through the functional ECO of ``doc/eco.rst`` with the
readback patch as released in version 1.1 (``eco/readback.patch``), and
run partition-1.1 signs the result off with
``signoff/eoc_partition_1.1.toml``. The layout is that of commit
``0083c2f``; the patch took its bench at ``8dfbbcf`` without a change to
the RTL, and every stage but the sources was kept.

Cause and fix
-------------

Run e01 read the masks through one 640-to-16 multiplexer beside the ring
node. Its 270,000 um of new wire slowed released paths by coupling, and
sign-off found 6 setup misses, the worst -0.136 ns. The RTL now adds each
pair's addressed mask word to a 16-bit chain through the pairs.

Three faults of the ECO stage showed on the way:

* Equivalence came back INCONCLUSIVE, naming ``u_tdc_registers.split_high[1]``
  and a tap buffer on ``_09501_``. Repair had put an inverter pair ahead of
  a kept gate of the released layout, so that its output net kept its name
  and carried the complement, and the change finder took it over. The
  finder now also compares the net's random signature in ``6_final.v``.
* Sign-off's electrical check failed on the walk table's ``A_DOUT[12]``,
  91.3 fF against 64 fF, where the walk copy's flops hung on the SRAM's
  outputs. SRAM outputs now take only a tap buffer beside the pin.
* The mask chain's paths into ``READBACK`` missed their 6.45 ns crossing
  bound by 0.367 ns after repair, which sized eight gates and added no
  buffer. Repeaters on every new wire over 400 um before the repair
  brought them within its 0.03 ns margin.

Results
-------

From ``eco.rpt``; slack from the flow's timer on its own extraction.

.. code-block:: text

   cells_added          1401     cells_removed        0
   start_cells_moved    0        start_cells_resized  0
   nets_rerouted        1676     nets_new             1401
   patch_cells          1076     tap_buffers          132
   clock_leaf_drivers   6        flops_stitched       47
   setup_slow  +0.003 -> +0.003 ns    hold_fast  +0.050 -> +0.049 ns

Sign-off run partition-1.1 (``--record``, ``-j 12``, 04:03 to 04:30 UTC):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 143 s
   PASS  bench        18 of 18 items passed, 114 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS eoc_partition-1.1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (p12)
     - 1.1 (partition-1.1)
   * - setup slack, worst mode and corner
     - +0.010 ns
     - +0.0106 ns
   * - hold slack
     - +0.094 ns
     - +0.0944 ns
   * - synthesized cells
     - 23,895
     - 24,615
   * - placed cells
     - 32,715
     - 34,116
   * - coverage, lines / branches
     - 99.7 % / 99.6 %
     - 99.1 % / 99.0 %
   * - mutants, all / control
     - 96.7 % / 100 %
     - 96.7 % / 100 %
   * - power, workload, typical
     - 15.29 mW
     - 15.46 mW
   * - longest scan chain
     - 684
     - 712

The mean register latency behind the clock pins rises by 24 ps for
``clk_tdc`` (1.9405 to 1.9649 ns at the slow corner), 12 ps for ``clk_ser``
and 17 ps for ``clk_ring``, because the router also reroutes clock nets
beside the new wires. ``make scan-check reset-check`` on the ECO's netlists
and the released top passed: 36 chains, 0 failed; 0 flops unknown after
reset.

Not checked here: the stricter antenna deck on the ECO's GDS.
