Partition: Gray count registers at their pins
=============================================

When the top built the partition for its views, the partition came out of
placement at -0.52 ns on ``clk_tdc``, against +0.34 ns from the same
scripts a few minutes earlier. Two faults met. The top's ``PLACE_DENSITY``
(0.60) had been exported into the partition's make, and at that density the
Gray outputs failed:

.. code-block:: text

   0.733  u_timebase.gray_a[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   cap 0.178 pF
   0.868  hold7764/X (sg13g2_dlygate4sd3_1)
   1.623  gray_a[7] (out)        required 1.100        slack -0.523

The Gray registers had been left to global placement, which put them among
their internal loads, up to 1 mm from the north-centre pins. The count then
reaches the pin too late for the 5.15 ns output delay, and too early at the
fast corner for the -0.3 ns minimum, so the repair adds a delay cell of
0.87 ns that the slow corner cannot afford. The 24 registers are now fixed
in four rows under their pins, two sites apart so that repair can still
size them up, and each level takes its own density variable.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - WNS clk_tdc
     - WNS clk_ser
   * - before, from the top's make
     - 0.60
     - -0.523
     - +0.288
   * - Gray block
     - 0.60
     - +0.562
     - +0.669
   * - Gray block (p05)
     - 0.62
     - +0.548
     - +0.735
   * - Gray block
     - 0.66
     - +0.594
     - +0.696

The three densities were run to see that the result no longer hangs on the
placer's spread, not to pick one; 0.62 stays. Hold is still -0.43 ns before
the clock tree and is not judged at this stage.
