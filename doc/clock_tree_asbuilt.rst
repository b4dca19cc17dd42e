.. Written by scripts/clock_tables.py (make clock-tables) from the flat timing runs. Do not edit.

.. list-table:: Clock targets of clk_tdc
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - insertion delay
     - 5.1 ns
     - 4.033 ns
     - 1.671 ns
   * - skew over the block
     - 0.8 ns
     - 0.401 ns
     - 0.150 ns
   * - skew within a partition
     - 0.5 ns
     - 0.397 ns
     - 0.149 ns
   * - worst sink off its region's plan
     - 0.3 ns
     - 0.503 ns (``pair_masks``)
     - 0.151 ns (``pair_masks``)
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
     - 0.269
     - 0.107
   * - ``clk_tdc_trunk_root``
     - ``sg13g2_buf_16``
     - 0.466
     - 0.181
   * - ``clk_tdc_trunk_east_1``
     - ``sg13g2_buf_8``
     - 0.668
     - 0.275
   * - ``clk_tdc_trunk_east_2``
     - ``sg13g2_buf_8``
     - 0.824
     - 0.339
   * - ``clk_tdc_trunk_east_3``
     - ``sg13g2_buf_8``
     - 0.982
     - 0.404
   * - ``clk_tdc_trunk_east_4``
     - ``sg13g2_buf_8``
     - 1.148
     - 0.471
   * - ``clk_tdc_trunk_east_5``
     - ``sg13g2_buf_16``
     - 1.318
     - 0.545
   * - ``clk_tdc_tap_2_1``
     - ``sg13g2_buf_8``
     - 1.480
     - 0.616
   * - ``clk_tdc_tap_2_2``
     - ``sg13g2_buf_8``
     - 1.628
     - 0.677
   * - ``clk_tdc_tap_2_3``
     - ``sg13g2_buf_8``
     - 1.761
     - 0.735
   * - ``clk_tdc_tap_3_1``
     - ``sg13g2_buf_8``
     - 1.482
     - 0.617
   * - ``clk_tdc_tap_3_2``
     - ``sg13g2_buf_8``
     - 1.629
     - 0.678
   * - ``clk_tdc_tap_3_3``
     - ``sg13g2_buf_8``
     - 1.760
     - 0.735
   * - ``clk_tdc_trunk_west_1``
     - ``sg13g2_buf_8``
     - 0.668
     - 0.274
   * - ``clk_tdc_trunk_west_2``
     - ``sg13g2_buf_8``
     - 0.837
     - 0.344
   * - ``clk_tdc_trunk_west_3``
     - ``sg13g2_buf_8``
     - 1.007
     - 0.417
   * - ``clk_tdc_trunk_west_4``
     - ``sg13g2_buf_8``
     - 1.166
     - 0.483
   * - ``clk_tdc_trunk_west_5``
     - ``sg13g2_buf_16``
     - 1.325
     - 0.551
   * - ``clk_tdc_tap_0_1``
     - ``sg13g2_buf_8``
     - 1.476
     - 0.615
   * - ``clk_tdc_tap_0_2``
     - ``sg13g2_buf_8``
     - 1.624
     - 0.676
   * - ``clk_tdc_tap_0_3``
     - ``sg13g2_buf_8``
     - 1.761
     - 0.736
   * - ``clk_tdc_tap_1_1``
     - ``sg13g2_buf_8``
     - 1.478
     - 0.616
   * - ``clk_tdc_tap_1_2``
     - ``sg13g2_buf_8``
     - 1.624
     - 0.677
   * - ``clk_tdc_tap_1_3``
     - ``sg13g2_buf_8``
     - 1.756
     - 0.734

.. list-table:: Latency at the partitions' clock pins
   :header-rows: 1

   * - pin
     - slow (ns)
     - fast (ns)
   * - ``g_partition[0].u_partition/clk_tdc``
     - 1.763
     - 0.738
   * - ``g_partition[1].u_partition/clk_tdc``
     - 1.758
     - 0.736
   * - ``g_partition[2].u_partition/clk_tdc``
     - 1.763
     - 0.737
   * - ``g_partition[3].u_partition/clk_tdc``
     - 1.761
     - 0.736
   * - spread
     - 0.005
     - 0.002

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
     - 3.837
     - 0.499
     - 1.52
     - 1.616
     - 0.150
   * - ``pair_acknowledge``
     - 40
     - 3.53
     - 3.837
     - 0.350
     - 1.52
     - 1.618
     - 0.118
   * - ``pair_masks``
     - 2560
     - 3.53
     - 3.857
     - 0.503
     - 1.52
     - 1.616
     - 0.151
   * - ``pair_hit_buffers``
     - 5200
     - 3.53
     - 3.847
     - 0.368
     - 1.52
     - 1.616
     - 0.126
   * - ``pair_fifo_write``
     - 360
     - 3.53
     - 3.894
     - 0.421
     - 1.52
     - 1.638
     - 0.133
   * - ``pair_last_column``
     - 20
     - 3.53
     - 3.855
     - 0.366
     - 1.52
     - 1.616
     - 0.105
   * - ``pair_mask_done``
     - 20
     - 3.53
     - 3.876
     - 0.475
     - 1.52
     - 1.625
     - 0.131
   * - ``pair_fifo_rams``
     - 20
     - 3.40
     - 3.700
     - 0.399
     - 1.46
     - 1.552
     - 0.122
   * - ``partition_gates``
     - 4
     - 2.02
     - 2.298
     - 0.279
     - 0.86
     - 0.973
     - 0.114
   * - ``pair_gates``
     - 20
     - 2.57
     - 2.830
     - 0.310
     - 1.10
     - 1.193
     - 0.115
   * - ``ungated_request_sync``
     - 80
     - 3.58
     - 3.803
     - 0.240
     - 1.54
     - 1.590
     - 0.058
   * - ``ungated_pending``
     - 40
     - 3.58
     - 3.796
     - 0.253
     - 1.54
     - 1.588
     - 0.073
   * - ``ungated_pair_enable``
     - 20
     - 3.58
     - 3.800
     - 0.238
     - 1.54
     - 1.589
     - 0.059
   * - ``ungated_mark_pointer``
     - 180
     - 3.58
     - 3.822
     - 0.273
     - 1.54
     - 1.616
     - 0.087
   * - ``ungated_read_sync``
     - 540
     - 3.58
     - 3.822
     - 0.281
     - 1.54
     - 1.619
     - 0.091
   * - ``ungated_stale_drops``
     - 800
     - 3.58
     - 3.831
     - 0.270
     - 1.54
     - 1.621
     - 0.088
   * - ``ungated_partition_enable``
     - 4
     - 3.58
     - 3.831
     - 0.253
     - 1.54
     - 1.613
     - 0.074
   * - ``ungated_pass_through``
     - 512
     - 3.58
     - 3.828
     - 0.269
     - 1.54
     - 1.624
     - 0.089
   * - ``ungated_hit_strobes``
     - 40
     - 3.58
     - 3.839
     - 0.285
     - 1.54
     - 1.625
     - 0.102
   * - ``ungated_drop_strobes``
     - 40
     - 3.58
     - 3.830
     - 0.262
     - 1.54
     - 1.621
     - 0.087
   * - ``ungated_ring_destination``
     - 136
     - 3.58
     - 3.832
     - 0.259
     - 1.54
     - 1.620
     - 0.095
   * - ``ungated_reset_sync``
     - 8
     - 3.58
     - 3.849
     - 0.271
     - 1.54
     - 1.613
     - 0.074
   * - ``ungated_ring_registers``
     - 80
     - 3.58
     - 3.797
     - 0.260
     - 1.54
     - 1.597
     - 0.085
   * - ``ungated_timebase``
     - 164
     - 3.58
     - 3.838
     - 0.360
     - 1.54
     - 1.612
     - 0.123
   * - ``ungated_balance_gate``
     - 4
     - 2.36
     - 2.602
     - 0.244
     - 1.01
     - 1.099
     - 0.090
   * - ``ungated_balance_pair_gate``
     - 4
     - 2.52
     - 2.756
     - 0.237
     - 1.08
     - 1.166
     - 0.087
   * - ``top_hit_counters``
     - 960
     - 3.64
     - 3.864
     - 0.269
     - 1.56
     - 1.638
     - 0.095
   * - ``top_drop_counters``
     - 960
     - 3.64
     - 3.864
     - 0.269
     - 1.56
     - 1.639
     - 0.095
   * - ``top_snapshot_copies``
     - 96
     - 3.64
     - 3.865
     - 0.261
     - 1.56
     - 1.638
     - 0.088
   * - ``top_counter_gates``
     - 4
     - 2.75
     - 2.980
     - 0.292
     - 1.18
     - 1.255
     - 0.097
   * - ``top_hit_strobes``
     - 40
     - 3.64
     - 3.834
     - 0.272
     - 1.56
     - 1.612
     - 0.072
   * - ``top_drop_strobes``
     - 40
     - 3.64
     - 3.833
     - 0.272
     - 1.56
     - 1.612
     - 0.072
   * - ``top_pass_through``
     - 128
     - 3.56
     - 3.780
     - 0.226
     - 1.53
     - 1.605
     - 0.080
   * - ``top_snapshot_armed``
     - 1
     - 3.67
     - 3.896
     - 0.226
     - 1.57
     - 1.627
     - 0.056
   * - ``top_snapshot_column``
     - 4
     - 3.67
     - 3.900
     - 0.230
     - 1.57
     - 1.622
     - 0.058
   * - ``top_snapshot_group``
     - 4
     - 3.67
     - 3.897
     - 0.227
     - 1.57
     - 1.627
     - 0.057
   * - ``top_snapshot_kind``
     - 1
     - 3.67
     - 3.898
     - 0.228
     - 1.57
     - 1.627
     - 0.057
   * - ``top_snapshot_request``
     - 4
     - 3.67
     - 3.903
     - 0.242
     - 1.57
     - 1.627
     - 0.062
   * - ``top_snapshot_done``
     - 1
     - 3.67
     - 3.896
     - 0.226
     - 1.57
     - 1.627
     - 0.056
   * - ``top_ring_snapshot``
     - 24
     - 3.67
     - 3.899
     - 0.230
     - 1.57
     - 1.630
     - 0.061
   * - ``top_ring_destination``
     - 18
     - 3.67
     - 3.898
     - 0.229
     - 1.57
     - 1.628
     - 0.060
   * - ``top_reset_sync``
     - 2
     - 3.67
     - 3.901
     - 0.231
     - 1.57
     - 1.627
     - 0.057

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
     - ``clk_tdc_tap_0_3``
     - 11
     - 1
     - 504
     - 1.179
     - 0.501
     - 3.868
     - 1.643
   * - ``clk_tdc_gated_1``
     - ``clk_tdc_tap_1_3``
     - 11
     - 2
     - 504
     - 1.175
     - 0.503
     - 3.852
     - 1.633
   * - ``clk_tdc_gated_2``
     - ``clk_tdc_tap_2_3``
     - 12
     - 0
     - 504
     - 1.280
     - 0.542
     - 3.898
     - 1.646
   * - ``clk_tdc_gated_3``
     - ``clk_tdc_tap_3_3``
     - 12
     - 0
     - 504
     - 1.245
     - 0.532
     - 3.838
     - 1.632
   * - ``clk_tdc_local_0``
     - ``clk_tdc_tap_0_3``
     - 14
     - 0
     - 148
     - 1.455
     - 0.623
     - 3.777
     - 1.603
   * - ``clk_tdc_local_1``
     - ``clk_tdc_tap_1_3``
     - 16
     - 2
     - 20
     - 1.771
     - 0.747
     - 3.841
     - 1.612
   * - ``clk_tdc_local_2``
     - ``clk_tdc_tap_2_3``
     - 13
     - 3
     - 79
     - 1.516
     - 0.636
     - 3.901
     - 1.627
   * - ``clk_tdc_local_3``
     - ``clk_tdc_tap_3_3``
     - 17
     - 1
     - 20
     - 1.785
     - 0.763
     - 3.827
     - 1.617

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
     - 4.033
     - 0.401
     - 0.397
     - 1.671
     - 0.150
     - 0.149
   * - ``clk_ser``
     - functional
     - 3880
     - 2.699
     - 0.565
     - 0.207
     - 1.224
     - 0.290
     - 0.085
   * - ``clk_ring``
     - functional
     - 573
     - 2.946
     - 0.385
     - 0.017
     - 1.333
     - 0.174
     - 0.013
   * - ``clk_scan``
     - shift
     - 24160
     - 4.138
     - 0.488
     - 0.397
     - 1.804
     - 0.247
     - 0.149
