.. Written by scripts/clock_tables.py (make clock-tables) from the flat timing runs. Do not edit.

.. list-table:: Clock targets of clk_tdc
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - insertion delay
     - 5.1 ns
     - 3.889 ns
     - 1.644 ns
   * - skew over the block
     - 0.8 ns
     - 0.546 ns
     - 0.259 ns
   * - skew within a partition
     - 0.5 ns
     - 0.349 ns
     - 0.154 ns
   * - worst sink off its region's plan
     - 0.3 ns
     - 0.946 ns (``top_counter_gates``)
     - 0.410 ns (``top_counter_gates``)
   * - registers behind regional gates
     - 80 %
     - 86.3 % of 20011
     - 86.3 % of 20011

.. list-table:: Cells of the H, with the latest arrival at each output
   :header-rows: 1

   * - instance
     - cell
     - slow (ns)
     - fast (ns)
   * - ``u_tdc_clock_mux.u_cell``
     - ``sg13g2_mux2_2``
     - 0.249
     - 0.101
   * - ``clk_tdc_trunk_root``
     - ``sg13g2_buf_16``
     - 0.440
     - 0.172
   * - ``clk_tdc_trunk_east_1``
     - ``sg13g2_buf_8``
     - 0.652
     - 0.270
   * - ``clk_tdc_trunk_east_2``
     - ``sg13g2_buf_8``
     - 0.822
     - 0.341
   * - ``clk_tdc_trunk_east_3``
     - ``sg13g2_buf_8``
     - 0.994
     - 0.410
   * - ``clk_tdc_trunk_east_4``
     - ``sg13g2_buf_16``
     - 1.187
     - 0.499
   * - ``clk_tdc_tap_2_1``
     - ``sg13g2_buf_8``
     - 1.373
     - 0.582
   * - ``clk_tdc_tap_2_2``
     - ``sg13g2_buf_8``
     - 1.550
     - 0.668
   * - ``clk_tdc_tap_3_1``
     - ``sg13g2_buf_8``
     - 1.371
     - 0.581
   * - ``clk_tdc_tap_3_2``
     - ``sg13g2_buf_8``
     - 1.519
     - 0.647
   * - ``clk_tdc_trunk_west_1``
     - ``sg13g2_buf_8``
     - 0.654
     - 0.272
   * - ``clk_tdc_trunk_west_2``
     - ``sg13g2_buf_8``
     - 0.827
     - 0.344
   * - ``clk_tdc_trunk_west_3``
     - ``sg13g2_buf_8``
     - 1.010
     - 0.420
   * - ``clk_tdc_trunk_west_4``
     - ``sg13g2_buf_16``
     - 1.206
     - 0.508
   * - ``clk_tdc_tap_0_1``
     - ``sg13g2_buf_8``
     - 1.391
     - 0.589
   * - ``clk_tdc_tap_0_2``
     - ``sg13g2_buf_8``
     - 1.544
     - 0.658
   * - ``clk_tdc_tap_1_1``
     - ``sg13g2_buf_8``
     - 1.398
     - 0.593
   * - ``clk_tdc_tap_1_2``
     - ``sg13g2_buf_8``
     - 1.554
     - 0.663

.. list-table:: Latency at the partitions' clock pins
   :header-rows: 1

   * - pin
     - slow (ns)
     - fast (ns)
   * - ``g_partition[0].u_partition/clk_tdc``
     - 1.545
     - 0.660
   * - ``g_partition[1].u_partition/clk_tdc``
     - 1.556
     - 0.665
   * - ``g_partition[2].u_partition/clk_tdc``
     - 1.553
     - 0.670
   * - ``g_partition[3].u_partition/clk_tdc``
     - 1.521
     - 0.649
   * - spread
     - 0.035
     - 0.021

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
     - 3.57
     - 3.559
     - 0.137
     - 1.64
     - 1.480
     - 0.189
   * - ``pair_acknowledge``
     - 40
     - 3.57
     - 3.559
     - 0.078
     - 1.64
     - 1.481
     - 0.183
   * - ``pair_masks``
     - 2560
     - 3.57
     - 3.610
     - 0.141
     - 1.64
     - 1.498
     - 0.188
   * - ``pair_hit_buffers``
     - 5520
     - 3.57
     - 3.571
     - 0.079
     - 1.64
     - 1.481
     - 0.188
   * - ``pair_fifo_write``
     - 360
     - 3.57
     - 3.644
     - 0.158
     - 1.64
     - 1.518
     - 0.157
   * - ``pair_last_column``
     - 20
     - 3.57
     - 3.581
     - 0.063
     - 1.64
     - 1.485
     - 0.177
   * - ``pair_mask_done``
     - 20
     - 3.57
     - 3.623
     - 0.141
     - 1.64
     - 1.504
     - 0.175
   * - ``pair_fifo_rams``
     - 20
     - 3.42
     - 3.428
     - 0.080
     - 1.56
     - 1.424
     - 0.176
   * - ``partition_gates``
     - 4
     - 1.95
     - 2.074
     - 0.137
     - 0.86
     - 0.880
     - 0.029
   * - ``pair_gates``
     - 20
     - 2.47
     - 2.519
     - 0.067
     - 1.14
     - 1.060
     - 0.095
   * - ``ungated_request_sync``
     - 80
     - 3.57
     - 3.531
     - 0.091
     - 1.64
     - 1.466
     - 0.198
   * - ``ungated_pending``
     - 40
     - 3.57
     - 3.509
     - 0.109
     - 1.64
     - 1.458
     - 0.204
   * - ``ungated_pair_enable``
     - 20
     - 3.57
     - 3.540
     - 0.106
     - 1.64
     - 1.465
     - 0.203
   * - ``ungated_mark_pointer``
     - 180
     - 3.57
     - 3.571
     - 0.048
     - 1.64
     - 1.467
     - 0.191
   * - ``ungated_read_sync``
     - 540
     - 3.57
     - 3.546
     - 0.072
     - 1.64
     - 1.471
     - 0.191
   * - ``ungated_stale_drops``
     - 800
     - 3.57
     - 3.562
     - 0.075
     - 1.64
     - 1.484
     - 0.182
   * - ``ungated_partition_enable``
     - 4
     - 3.57
     - 3.557
     - 0.036
     - 1.64
     - 1.482
     - 0.170
   * - ``ungated_pass_through``
     - 512
     - 3.57
     - 3.567
     - 0.054
     - 1.64
     - 1.484
     - 0.176
   * - ``ungated_hit_strobes``
     - 40
     - 3.57
     - 3.564
     - 0.071
     - 1.64
     - 1.474
     - 0.193
   * - ``ungated_drop_strobes``
     - 40
     - 3.57
     - 3.582
     - 0.060
     - 1.64
     - 1.488
     - 0.177
   * - ``ungated_ring_destination``
     - 140
     - 3.57
     - 3.551
     - 0.057
     - 1.64
     - 1.465
     - 0.192
   * - ``ungated_reset_sync``
     - 8
     - 3.57
     - 3.576
     - 0.033
     - 1.64
     - 1.477
     - 0.177
   * - ``ungated_ring_registers``
     - 80
     - 3.57
     - 3.566
     - 0.035
     - 1.64
     - 1.473
     - 0.184
   * - ``ungated_timebase``
     - 164
     - 3.57
     - 3.573
     - 0.091
     - 1.64
     - 1.491
     - 0.192
   * - ``ungated_balance_gate``
     - 4
     - 1.95
     - 2.070
     - 0.133
     - 0.86
     - 0.876
     - 0.026
   * - ``ungated_balance_pair_gate``
     - 4
     - 2.16
     - 2.408
     - 0.261
     - 0.96
     - 1.017
     - 0.067
   * - ``top_hit_counters``
     - 960
     - 3.71
     - 3.702
     - 0.170
     - 1.63
     - 1.578
     - 0.100
   * - ``top_drop_counters``
     - 960
     - 3.71
     - 3.691
     - 0.179
     - 1.63
     - 1.572
     - 0.109
   * - ``top_snapshot_copies``
     - 96
     - 3.71
     - 3.704
     - 0.152
     - 1.63
     - 1.574
     - 0.081
   * - ``top_counter_gates``
     - 4
     - 2.61
     - 2.171
     - 0.946
     - 1.12
     - 0.928
     - 0.410
   * - ``top_hit_strobes``
     - 40
     - 3.73
     - 3.643
     - 0.144
     - 1.63
     - 1.535
     - 0.116
   * - ``top_drop_strobes``
     - 40
     - 3.73
     - 3.642
     - 0.144
     - 1.63
     - 1.535
     - 0.116
   * - ``top_pass_through``
     - 128
     - 3.73
     - 3.584
     - 0.168
     - 1.63
     - 1.520
     - 0.119
   * - ``top_snapshot_armed``
     - 1
     - 3.73
     - 3.731
     - 0.001
     - 1.63
     - 1.558
     - 0.071
   * - ``top_snapshot_column``
     - 4
     - 3.73
     - 3.726
     - 0.007
     - 1.63
     - 1.558
     - 0.073
   * - ``top_snapshot_group``
     - 4
     - 3.73
     - 3.737
     - 0.007
     - 1.63
     - 1.562
     - 0.069
   * - ``top_snapshot_kind``
     - 1
     - 3.73
     - 3.723
     - 0.007
     - 1.63
     - 1.557
     - 0.073
   * - ``top_snapshot_request``
     - 4
     - 3.73
     - 3.729
     - 0.001
     - 1.63
     - 1.556
     - 0.078
   * - ``top_snapshot_done``
     - 1
     - 3.73
     - 3.731
     - 0.001
     - 1.63
     - 1.559
     - 0.071
   * - ``top_ring_snapshot``
     - 24
     - 3.73
     - 3.630
     - 0.104
     - 1.63
     - 1.551
     - 0.082
   * - ``top_ring_destination``
     - 18
     - 3.73
     - 3.689
     - 0.104
     - 1.63
     - 1.554
     - 0.082
   * - ``top_reset_sync``
     - 2
     - 3.73
     - 3.698
     - 0.034
     - 1.63
     - 1.547
     - 0.084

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
     - 1
     - 0
     - 504
     - 0.119
     - 0.051
     - 3.827
     - 1.611
   * - ``clk_tdc_gated_1``
     - ``clk_tdc_tap_1_2``
     - 7
     - 1
     - 504
     - 0.753
     - 0.322
     - 3.674
     - 1.575
   * - ``clk_tdc_gated_2``
     - ``clk_tdc_tap_2_2``
     - 7
     - 3
     - 504
     - 0.795
     - 0.340
     - 3.678
     - 1.568
   * - ``clk_tdc_gated_3``
     - ``clk_tdc_tap_3_2``
     - 8
     - 0
     - 504
     - 0.848
     - 0.360
     - 3.607
     - 1.544
   * - ``clk_tdc_local_0``
     - ``clk_tdc_tap_0_2``
     - 13
     - 0
     - 148
     - 1.362
     - 0.581
     - 3.585
     - 1.519
   * - ``clk_tdc_local_1``
     - ``clk_tdc_tap_1_2``
     - 16
     - 2
     - 20
     - 1.757
     - 0.744
     - 3.658
     - 1.546
   * - ``clk_tdc_local_2``
     - ``clk_tdc_tap_2_2``
     - 13
     - 0
     - 48
     - 1.430
     - 0.600
     - 3.727
     - 1.556
   * - ``clk_tdc_local_3``
     - ``clk_tdc_tap_3_2``
     - 17
     - 3
     - 20
     - 1.892
     - 0.802
     - 3.592
     - 1.523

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
     - 3.889
     - 0.546
     - 0.349
     - 1.644
     - 0.259
     - 0.154
   * - ``clk_ser``
     - functional
     - 3948
     - 3.695
     - 0.757
     - 0.306
     - 1.565
     - 0.422
     - 0.135
   * - ``clk_ring``
     - functional
     - 693
     - 3.235
     - 0.391
     - 0.021
     - 1.403
     - 0.248
     - 0.010
   * - ``clk_scan``
     - shift
     - 24672
     - 4.763
     - 1.377
     - 0.350
     - 1.972
     - 0.558
     - 0.163
