Reset bounds at both levels (p06, t04)
======================================

Both levels met their clocks at placement (p05, t03), but the overall WNS
stayed at -16.9 ns in the partition and -0.21 ns at the top.

.. code-block:: text

   p05  rst_ring_n -> col_ack reset (via rst_all_n)      path delay   -16.857
   t03  col_req[9] -> g_partition[0].u_partition           path delay    -0.208
   t04  u_ring_reset_sync.stage2 -> partition rst_ring_n   path delay    -0.679

The partition gave ``rst_ring_n`` the ring's 22 ns input budget, and the
crossing bound from ``clk_ring`` to ``clk_tdc`` (6.45 ns) then applied on top
of it at the peer reset synchronizers and at the clear of ``col_ack``. The
reset comes from the top's synchronizer, a register beside the partition,
so it now has a 5 ns budget. Its paths into other domains need no release
within one period: the peer synchronizers resolve the release, and the
``col_ack`` clear releases while ``clk_tdc`` is still in reset, with the
pair gates closed. Those paths are bounded to two ``clk_tdc`` periods
(20 ns into ``clk_ser``), and the top bounds its synchronizers' paths to
the partition pins the same way.

At the top, a partition's timing view folds its own path from ``col_req``
to the first synchronizer stage into the setup time at its pin, so the
0.15 ns top bound counted that part twice. The top's bound now covers the
whole way, 0.6 ns of the partition and 0.15 ns of the top. With the flow's
merged constraints the timer also saw ``rst_tdc_n`` reach the falling-edge
count B flops through their test-mode reset bypass; shift holds the resets
high, so the flow's constraints cut that path alone.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - clk_tdc
     - clk_ser
     - hold
   * - p05
     - -16.857
     - +0.548
     - +0.735
     - -0.430
   * - p06
     - +0.242
     - +0.598
     - +0.825
     - -0.336
   * - t03
     - -0.208
     - +0.071
     - +1.542
     - -0.211
   * - t04
     - +0.080
     - +0.725
     - +2.346
     - -0.212

Early sign-off (sdc, constrained, exceptions) passes on both placed DEFs.
Hold is not repaired before the clock tree and was not judged here.
