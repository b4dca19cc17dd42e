.. Written by scripts/clock_tables.py (make clock-tables) from the flat timing runs. Do not edit.

.. list-table:: Clock targets of clk_tdc
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - insertion delay
     - 5.1 ns
     - 3.735 ns
     - 1.595 ns
   * - skew over the block
     - 0.8 ns
     - 0.402 ns
     - 0.195 ns
   * - skew within a partition
     - 0.5 ns
     - 0.318 ns
     - 0.159 ns
   * - worst sink off its region's plan
     - 0.3 ns
     - 0.158 ns (``pair_fifo_rams``)
     - 0.080 ns (``pair_fifo_rams``)
   * - registers behind regional gates
     - 80 %
     - 85.2 % of 19687
     - 85.2 % of 19687

.. list-table:: Cells of the H, with the latest arrival at each output
   :header-rows: 1

   * - instance
     - cell
     - slow (ns)
     - fast (ns)
   * - ``u_tdc_clock_mux.u_cell``
     - ``sg13g2_mux2_2``
     - 0.254
     - 0.102
   * - ``clk_tdc_trunk_root``
     - ``sg13g2_buf_16``
     - 0.447
     - 0.174
   * - ``clk_tdc_trunk_east_1``
     - ``sg13g2_buf_8``
     - 0.664
     - 0.271
   * - ``clk_tdc_trunk_east_2``
     - ``sg13g2_buf_8``
     - 0.852
     - 0.351
   * - ``clk_tdc_trunk_east_3``
     - ``sg13g2_buf_8``
     - 1.032
     - 0.422
   * - ``clk_tdc_trunk_east_4``
     - ``sg13g2_buf_16``
     - 1.221
     - 0.504
   * - ``clk_tdc_tap_2_1``
     - ``sg13g2_buf_8``
     - 1.408
     - 0.585
   * - ``clk_tdc_tap_2_2``
     - ``sg13g2_buf_8``
     - 1.553
     - 0.648
   * - ``clk_tdc_tap_3_1``
     - ``sg13g2_buf_8``
     - 1.407
     - 0.584
   * - ``clk_tdc_tap_3_2``
     - ``sg13g2_buf_8``
     - 1.556
     - 0.649
   * - ``clk_tdc_trunk_west_1``
     - ``sg13g2_buf_8``
     - 0.663
     - 0.274
   * - ``clk_tdc_trunk_west_2``
     - ``sg13g2_buf_8``
     - 0.839
     - 0.345
   * - ``clk_tdc_trunk_west_3``
     - ``sg13g2_buf_8``
     - 1.026
     - 0.421
   * - ``clk_tdc_trunk_west_4``
     - ``sg13g2_buf_16``
     - 1.218
     - 0.506
   * - ``clk_tdc_tap_0_1``
     - ``sg13g2_buf_8``
     - 1.412
     - 0.591
   * - ``clk_tdc_tap_0_2``
     - ``sg13g2_buf_8``
     - 1.567
     - 0.659
   * - ``clk_tdc_tap_1_1``
     - ``sg13g2_buf_8``
     - 1.403
     - 0.586
   * - ``clk_tdc_tap_1_2``
     - ``sg13g2_buf_8``
     - 1.552
     - 0.652

.. list-table:: Latency at the partitions' clock pins
   :header-rows: 1

   * - pin
     - slow (ns)
     - fast (ns)
   * - ``g_partition[0].u_partition/clk_tdc``
     - 1.568
     - 0.661
   * - ``g_partition[1].u_partition/clk_tdc``
     - 1.554
     - 0.654
   * - ``g_partition[2].u_partition/clk_tdc``
     - 1.555
     - 0.650
   * - ``g_partition[3].u_partition/clk_tdc``
     - 1.557
     - 0.650
   * - spread
     - 0.014
     - 0.011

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
     - 3.545
     - 0.113
     - 1.52
     - 1.511
     - 0.049
   * - ``pair_acknowledge``
     - 40
     - 3.53
     - 3.544
     - 0.058
     - 1.52
     - 1.511
     - 0.042
   * - ``pair_masks``
     - 2560
     - 3.53
     - 3.564
     - 0.134
     - 1.52
     - 1.515
     - 0.044
   * - ``pair_hit_buffers``
     - 5200
     - 3.53
     - 3.556
     - 0.088
     - 1.52
     - 1.515
     - 0.044
   * - ``pair_fifo_write``
     - 360
     - 3.53
     - 3.578
     - 0.134
     - 1.52
     - 1.530
     - 0.051
   * - ``pair_last_column``
     - 20
     - 3.53
     - 3.560
     - 0.080
     - 1.52
     - 1.514
     - 0.033
   * - ``pair_mask_done``
     - 20
     - 3.53
     - 3.573
     - 0.110
     - 1.52
     - 1.525
     - 0.029
   * - ``pair_fifo_rams``
     - 20
     - 3.40
     - 3.427
     - 0.158
     - 1.46
     - 1.460
     - 0.080
   * - ``partition_gates``
     - 4
     - 2.02
     - 2.044
     - 0.034
     - 0.86
     - 0.855
     - 0.009
   * - ``pair_gates``
     - 20
     - 2.57
     - 2.591
     - 0.061
     - 1.10
     - 1.099
     - 0.018
   * - ``ungated_request_sync``
     - 80
     - 3.58
     - 3.589
     - 0.047
     - 1.54
     - 1.511
     - 0.051
   * - ``ungated_pending``
     - 40
     - 3.58
     - 3.584
     - 0.037
     - 1.54
     - 1.508
     - 0.049
   * - ``ungated_pair_enable``
     - 20
     - 3.58
     - 3.599
     - 0.029
     - 1.54
     - 1.540
     - 0.015
   * - ``ungated_mark_pointer``
     - 180
     - 3.58
     - 3.601
     - 0.047
     - 1.54
     - 1.532
     - 0.020
   * - ``ungated_read_sync``
     - 540
     - 3.58
     - 3.604
     - 0.062
     - 1.54
     - 1.535
     - 0.020
   * - ``ungated_stale_drops``
     - 800
     - 3.58
     - 3.611
     - 0.076
     - 1.54
     - 1.535
     - 0.025
   * - ``ungated_partition_enable``
     - 4
     - 3.58
     - 3.602
     - 0.031
     - 1.54
     - 1.545
     - 0.012
   * - ``ungated_pass_through``
     - 512
     - 3.58
     - 3.612
     - 0.053
     - 1.54
     - 1.541
     - 0.018
   * - ``ungated_hit_strobes``
     - 40
     - 3.58
     - 3.600
     - 0.039
     - 1.54
     - 1.535
     - 0.016
   * - ``ungated_drop_strobes``
     - 40
     - 3.58
     - 3.609
     - 0.046
     - 1.54
     - 1.533
     - 0.015
   * - ``ungated_ring_destination``
     - 136
     - 3.58
     - 3.627
     - 0.064
     - 1.54
     - 1.548
     - 0.021
   * - ``ungated_reset_sync``
     - 8
     - 3.58
     - 3.600
     - 0.032
     - 1.54
     - 1.533
     - 0.017
   * - ``ungated_ring_registers``
     - 80
     - 3.58
     - 3.612
     - 0.071
     - 1.54
     - 1.530
     - 0.038
   * - ``ungated_timebase``
     - 164
     - 3.58
     - 3.604
     - 0.084
     - 1.54
     - 1.523
     - 0.052
   * - ``ungated_balance_gate``
     - 4
     - 2.36
     - 2.383
     - 0.033
     - 1.01
     - 0.999
     - 0.015
   * - ``ungated_balance_pair_gate``
     - 4
     - 2.52
     - 2.545
     - 0.034
     - 1.08
     - 1.070
     - 0.014
   * - ``top_hit_counters``
     - 960
     - 3.64
     - 3.691
     - 0.090
     - 1.56
     - 1.567
     - 0.035
   * - ``top_drop_counters``
     - 960
     - 3.64
     - 3.691
     - 0.090
     - 1.56
     - 1.567
     - 0.035
   * - ``top_snapshot_copies``
     - 96
     - 3.64
     - 3.692
     - 0.089
     - 1.56
     - 1.568
     - 0.034
   * - ``top_counter_gates``
     - 4
     - 2.75
     - 2.776
     - 0.104
     - 1.18
     - 1.174
     - 0.045
   * - ``top_hit_strobes``
     - 40
     - 3.64
     - 3.682
     - 0.093
     - 1.56
     - 1.553
     - 0.034
   * - ``top_drop_strobes``
     - 40
     - 3.64
     - 3.683
     - 0.093
     - 1.56
     - 1.554
     - 0.028
   * - ``top_pass_through``
     - 128
     - 3.56
     - 3.610
     - 0.056
     - 1.53
     - 1.528
     - 0.004
   * - ``top_snapshot_armed``
     - 1
     - 3.67
     - 3.728
     - 0.058
     - 1.57
     - 1.562
     - 0.008
   * - ``top_snapshot_column``
     - 4
     - 3.67
     - 3.728
     - 0.060
     - 1.57
     - 1.561
     - 0.010
   * - ``top_snapshot_group``
     - 4
     - 3.67
     - 3.730
     - 0.061
     - 1.57
     - 1.563
     - 0.008
   * - ``top_snapshot_kind``
     - 1
     - 3.67
     - 3.731
     - 0.061
     - 1.57
     - 1.563
     - 0.007
   * - ``top_snapshot_request``
     - 4
     - 3.67
     - 3.730
     - 0.060
     - 1.57
     - 1.562
     - 0.008
   * - ``top_snapshot_done``
     - 1
     - 3.67
     - 3.730
     - 0.060
     - 1.57
     - 1.562
     - 0.008
   * - ``top_ring_snapshot``
     - 24
     - 3.67
     - 3.732
     - 0.065
     - 1.57
     - 1.567
     - 0.007
   * - ``top_ring_destination``
     - 18
     - 3.67
     - 3.729
     - 0.061
     - 1.57
     - 1.562
     - 0.009
   * - ``top_reset_sync``
     - 2
     - 3.67
     - 3.725
     - 0.055
     - 1.57
     - 1.561
     - 0.010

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
     - 11
     - 2
     - 504
     - 1.191
     - 0.508
     - 3.719
     - 1.575
   * - ``clk_tdc_gated_1``
     - ``clk_tdc_tap_1_2``
     - 12
     - 3
     - 504
     - 1.301
     - 0.557
     - 3.710
     - 1.576
   * - ``clk_tdc_gated_2``
     - ``clk_tdc_tap_2_2``
     - 11
     - 0
     - 504
     - 1.137
     - 0.486
     - 3.698
     - 1.563
   * - ``clk_tdc_gated_3``
     - ``clk_tdc_tap_3_2``
     - 12
     - 1
     - 504
     - 1.247
     - 0.535
     - 3.637
     - 1.553
   * - ``clk_tdc_local_0``
     - ``clk_tdc_tap_0_2``
     - 14
     - 0
     - 148
     - 1.443
     - 0.620
     - 3.611
     - 1.529
   * - ``clk_tdc_local_1``
     - ``clk_tdc_tap_1_2``
     - 17
     - 2
     - 20
     - 1.844
     - 0.783
     - 3.705
     - 1.562
   * - ``clk_tdc_local_2``
     - ``clk_tdc_tap_2_2``
     - 15
     - 1
     - 79
     - 1.651
     - 0.696
     - 3.731
     - 1.565
   * - ``clk_tdc_local_3``
     - ``clk_tdc_tap_3_2``
     - 17
     - 3
     - 20
     - 1.847
     - 0.787
     - 3.680
     - 1.552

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
     - 19707
     - 3.735
     - 0.402
     - 0.318
     - 1.595
     - 0.195
     - 0.159
   * - ``clk_ser``
     - functional
     - 3880
     - 2.525
     - 0.612
     - 0.201
     - 1.126
     - 0.265
     - 0.097
   * - ``clk_ring``
     - functional
     - 573
     - 2.584
     - 0.295
     - 0.014
     - 1.283
     - 0.154
     - 0.008
   * - ``clk_scan``
     - shift
     - 24160
     - 3.978
     - 0.590
     - 0.329
     - 1.801
     - 0.386
     - 0.159
