.. Written by scripts/clock_tables.py (make clock-tables) from the flat timing runs. Do not edit.

.. list-table:: Clock targets of clk_tdc
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - insertion delay
     - 5.1 ns
     - 3.770 ns
     - 1.607 ns
   * - skew over the block
     - 0.8 ns
     - 0.357 ns
     - 0.195 ns
   * - skew within a partition
     - 0.5 ns
     - 0.333 ns
     - 0.166 ns
   * - worst sink off its region's plan
     - 0.3 ns
     - 0.240 ns (``pair_stages``)
     - 0.087 ns (``pair_masks``)
   * - registers behind regional gates
     - 80 %
     - 85.4 % of 20011
     - 85.4 % of 20011

.. list-table:: Cells of the H, with the latest arrival at each output
   :header-rows: 1

   * - instance
     - cell
     - slow (ns)
     - fast (ns)
   * - ``u_tdc_clock_mux.u_cell``
     - ``sg13g2_mux2_2``
     - 0.259
     - 0.104
   * - ``clk_tdc_trunk_root``
     - ``sg13g2_buf_16``
     - 0.448
     - 0.176
   * - ``clk_tdc_trunk_east_1``
     - ``sg13g2_buf_8``
     - 0.625
     - 0.253
   * - ``clk_tdc_trunk_east_2``
     - ``sg13g2_buf_8``
     - 0.782
     - 0.318
   * - ``clk_tdc_trunk_east_3``
     - ``sg13g2_buf_8``
     - 0.952
     - 0.386
   * - ``clk_tdc_trunk_east_4``
     - ``sg13g2_buf_16``
     - 1.134
     - 0.463
   * - ``clk_tdc_tap_2_1``
     - ``sg13g2_buf_8``
     - 1.315
     - 0.541
   * - ``clk_tdc_tap_2_2``
     - ``sg13g2_buf_8``
     - 1.484
     - 0.624
   * - ``clk_tdc_tap_3_1``
     - ``sg13g2_buf_8``
     - 1.329
     - 0.548
   * - ``clk_tdc_tap_3_2``
     - ``sg13g2_buf_8``
     - 1.482
     - 0.616
   * - ``clk_tdc_trunk_west_1``
     - ``sg13g2_buf_8``
     - 0.628
     - 0.255
   * - ``clk_tdc_trunk_west_2``
     - ``sg13g2_buf_8``
     - 0.797
     - 0.328
   * - ``clk_tdc_trunk_west_3``
     - ``sg13g2_buf_8``
     - 0.972
     - 0.401
   * - ``clk_tdc_trunk_west_4``
     - ``sg13g2_buf_16``
     - 1.151
     - 0.477
   * - ``clk_tdc_tap_0_1``
     - ``sg13g2_buf_8``
     - 1.338
     - 0.562
   * - ``clk_tdc_tap_0_2``
     - ``sg13g2_buf_8``
     - 1.505
     - 0.644
   * - ``clk_tdc_tap_1_1``
     - ``sg13g2_buf_8``
     - 1.325
     - 0.551
   * - ``clk_tdc_tap_1_2``
     - ``sg13g2_buf_8``
     - 1.495
     - 0.635

.. list-table:: Latency at the partitions' clock pins
   :header-rows: 1

   * - pin
     - slow (ns)
     - fast (ns)
   * - ``g_partition[0].u_partition/clk_tdc``
     - 1.507
     - 0.646
   * - ``g_partition[1].u_partition/clk_tdc``
     - 1.497
     - 0.636
   * - ``g_partition[2].u_partition/clk_tdc``
     - 1.486
     - 0.625
   * - ``g_partition[3].u_partition/clk_tdc``
     - 1.483
     - 0.617
   * - spread
     - 0.024
     - 0.029

.. list-table:: Planned and as-built latency of each region (mean of its sinks, and the sink furthest from plan)
   :header-rows: 1

   * - region
     - sinks
     - slow plan
     - slow mean
     - slow worst off
     - fast plan
     - fast mean
     - fast worst off
   * - ``pair_stages``
     - 6560
     - 3.53
     - 3.593
     - 0.240
     - 1.52
     - 1.515
     - 0.064
   * - ``pair_acknowledge``
     - 40
     - 3.53
     - 3.594
     - 0.105
     - 1.52
     - 1.516
     - 0.046
   * - ``pair_masks``
     - 2560
     - 3.53
     - 3.616
     - 0.159
     - 1.52
     - 1.518
     - 0.087
   * - ``pair_hit_buffers``
     - 5520
     - 3.53
     - 3.603
     - 0.129
     - 1.52
     - 1.515
     - 0.050
   * - ``pair_fifo_write``
     - 360
     - 3.53
     - 3.638
     - 0.235
     - 1.52
     - 1.544
     - 0.066
   * - ``pair_last_column``
     - 20
     - 3.53
     - 3.619
     - 0.123
     - 1.52
     - 1.519
     - 0.034
   * - ``pair_mask_done``
     - 20
     - 3.53
     - 3.613
     - 0.164
     - 1.52
     - 1.535
     - 0.060
   * - ``pair_fifo_rams``
     - 20
     - 3.40
     - 3.454
     - 0.135
     - 1.46
     - 1.451
     - 0.049
   * - ``partition_gates``
     - 4
     - 2.02
     - 2.059
     - 0.053
     - 0.86
     - 0.870
     - 0.025
   * - ``pair_gates``
     - 20
     - 2.57
     - 2.610
     - 0.121
     - 1.10
     - 1.094
     - 0.076
   * - ``ungated_request_sync``
     - 80
     - 3.58
     - 3.564
     - 0.038
     - 1.54
     - 1.512
     - 0.048
   * - ``ungated_pending``
     - 40
     - 3.58
     - 3.556
     - 0.046
     - 1.54
     - 1.513
     - 0.049
   * - ``ungated_pair_enable``
     - 20
     - 3.58
     - 3.599
     - 0.043
     - 1.54
     - 1.537
     - 0.020
   * - ``ungated_mark_pointer``
     - 180
     - 3.58
     - 3.601
     - 0.045
     - 1.54
     - 1.528
     - 0.035
   * - ``ungated_read_sync``
     - 540
     - 3.58
     - 3.603
     - 0.050
     - 1.54
     - 1.530
     - 0.039
   * - ``ungated_stale_drops``
     - 800
     - 3.58
     - 3.602
     - 0.051
     - 1.54
     - 1.523
     - 0.038
   * - ``ungated_partition_enable``
     - 4
     - 3.58
     - 3.597
     - 0.031
     - 1.54
     - 1.534
     - 0.020
   * - ``ungated_pass_through``
     - 512
     - 3.58
     - 3.601
     - 0.049
     - 1.54
     - 1.525
     - 0.035
   * - ``ungated_hit_strobes``
     - 40
     - 3.58
     - 3.610
     - 0.062
     - 1.54
     - 1.526
     - 0.037
   * - ``ungated_drop_strobes``
     - 40
     - 3.58
     - 3.598
     - 0.051
     - 1.54
     - 1.523
     - 0.034
   * - ``ungated_ring_destination``
     - 140
     - 3.58
     - 3.624
     - 0.063
     - 1.54
     - 1.547
     - 0.034
   * - ``ungated_reset_sync``
     - 8
     - 3.58
     - 3.609
     - 0.043
     - 1.54
     - 1.527
     - 0.027
   * - ``ungated_ring_registers``
     - 80
     - 3.58
     - 3.587
     - 0.062
     - 1.54
     - 1.528
     - 0.046
   * - ``ungated_timebase``
     - 164
     - 3.58
     - 3.585
     - 0.063
     - 1.54
     - 1.528
     - 0.045
   * - ``ungated_balance_gate``
     - 4
     - 2.36
     - 2.397
     - 0.050
     - 1.01
     - 1.003
     - 0.021
   * - ``ungated_balance_pair_gate``
     - 4
     - 2.52
     - 2.560
     - 0.054
     - 1.08
     - 1.074
     - 0.020
   * - ``top_hit_counters``
     - 960
     - 3.64
     - 3.606
     - 0.069
     - 1.56
     - 1.533
     - 0.053
   * - ``top_drop_counters``
     - 960
     - 3.64
     - 3.606
     - 0.069
     - 1.56
     - 1.533
     - 0.053
   * - ``top_snapshot_copies``
     - 96
     - 3.64
     - 3.607
     - 0.063
     - 1.56
     - 1.533
     - 0.053
   * - ``top_counter_gates``
     - 4
     - 2.75
     - 2.681
     - 0.149
     - 1.18
     - 1.137
     - 0.069
   * - ``top_hit_strobes``
     - 40
     - 3.64
     - 3.559
     - 0.156
     - 1.56
     - 1.512
     - 0.061
   * - ``top_drop_strobes``
     - 40
     - 3.64
     - 3.559
     - 0.157
     - 1.56
     - 1.512
     - 0.061
   * - ``top_pass_through``
     - 128
     - 3.56
     - 3.508
     - 0.059
     - 1.53
     - 1.502
     - 0.033
   * - ``top_snapshot_armed``
     - 1
     - 3.67
     - 3.581
     - 0.089
     - 1.57
     - 1.521
     - 0.049
   * - ``top_snapshot_column``
     - 4
     - 3.67
     - 3.583
     - 0.087
     - 1.57
     - 1.522
     - 0.048
   * - ``top_snapshot_group``
     - 4
     - 3.67
     - 3.580
     - 0.090
     - 1.57
     - 1.521
     - 0.049
   * - ``top_snapshot_kind``
     - 1
     - 3.67
     - 3.583
     - 0.087
     - 1.57
     - 1.522
     - 0.048
   * - ``top_snapshot_request``
     - 4
     - 3.67
     - 3.584
     - 0.087
     - 1.57
     - 1.524
     - 0.048
   * - ``top_snapshot_done``
     - 1
     - 3.67
     - 3.581
     - 0.089
     - 1.57
     - 1.521
     - 0.049
   * - ``top_ring_snapshot``
     - 24
     - 3.67
     - 3.590
     - 0.083
     - 1.57
     - 1.530
     - 0.042
   * - ``top_ring_destination``
     - 18
     - 3.67
     - 3.587
     - 0.089
     - 1.57
     - 1.527
     - 0.049
   * - ``top_reset_sync``
     - 2
     - 3.67
     - 3.584
     - 0.086
     - 1.57
     - 1.525
     - 0.045

.. list-table:: Delay lines of the top's registers
   :header-rows: 1

   * - line
     - tap
     - stages
     - of them ``sg13g2_buf_4``
     - sinks
     - line slow (ns)
     - line fast (ns)
     - sinks slow (ns)
     - sinks fast (ns)
   * - ``clk_tdc_gated_0``
     - ``clk_tdc_tap_0_2``
     - 10
     - 2
     - 504
     - 1.095
     - 0.466
     - 3.631
     - 1.551
   * - ``clk_tdc_gated_1``
     - ``clk_tdc_tap_1_2``
     - 11
     - 1
     - 504
     - 1.165
     - 0.498
     - 3.602
     - 1.536
   * - ``clk_tdc_gated_2``
     - ``clk_tdc_tap_2_2``
     - 11
     - 3
     - 504
     - 1.237
     - 0.525
     - 3.606
     - 1.530
   * - ``clk_tdc_gated_3``
     - ``clk_tdc_tap_3_2``
     - 12
     - 1
     - 504
     - 1.258
     - 0.538
     - 3.584
     - 1.514
   * - ``clk_tdc_local_0``
     - ``clk_tdc_tap_0_2``
     - 13
     - 3
     - 148
     - 1.425
     - 0.609
     - 3.505
     - 1.502
   * - ``clk_tdc_local_1``
     - ``clk_tdc_tap_1_2``
     - 16
     - 2
     - 20
     - 1.777
     - 0.748
     - 3.605
     - 1.523
   * - ``clk_tdc_local_2``
     - ``clk_tdc_tap_2_2``
     - 15
     - 0
     - 79
     - 1.599
     - 0.682
     - 3.586
     - 1.526
   * - ``clk_tdc_local_3``
     - ``clk_tdc_tap_3_2``
     - 17
     - 1
     - 20
     - 1.798
     - 0.767
     - 3.561
     - 1.500

.. list-table:: Insertion delay and skew of every clock (registers and SRAM clock pins)
   :header-rows: 1

   * - clock
     - mode
     - sinks
     - slow insertion
     - slow skew
     - slow skew in a partition
     - fast insertion
     - fast skew
     - fast skew in a partition
   * - ``clk_tdc``
     - functional
     - 20031
     - 3.770
     - 0.357
     - 0.333
     - 1.607
     - 0.195
     - 0.166
   * - ``clk_ser``
     - functional
     - 3948
     - 2.661
     - 0.714
     - 0.239
     - 1.224
     - 0.334
     - 0.102
   * - ``clk_ring``
     - functional
     - 689
     - 2.894
     - 0.443
     - 0.056
     - 1.394
     - 0.247
     - 0.034
   * - ``clk_scan``
     - shift
     - 24668
     - 3.968
     - 0.556
     - 0.333
     - 1.880
     - 0.434
     - 0.166
