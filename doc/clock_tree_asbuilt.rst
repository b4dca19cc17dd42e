.. Written by scripts/clock_tables.py (make clock-tables) from the flat timing runs. Do not edit.

.. list-table:: Clock targets of clk_tdc
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - insertion delay
     - 5.1 ns
     - 3.746 ns
     - 1.586 ns
   * - skew over the block
     - 0.8 ns
     - 0.360 ns
     - 0.183 ns
   * - skew within a partition
     - 0.5 ns
     - 0.337 ns
     - 0.155 ns
   * - worst sink off its region's plan
     - 0.3 ns
     - 0.216 ns (``pair_stages``)
     - 0.081 ns (``pair_gates``)
   * - registers behind regional gates
     - 80 %
     - 85.5 % of 20007
     - 85.5 % of 20007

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
     - 3.569
     - 0.216
     - 1.52
     - 1.506
     - 0.056
   * - ``pair_acknowledge``
     - 40
     - 3.53
     - 3.570
     - 0.076
     - 1.52
     - 1.507
     - 0.044
   * - ``pair_masks``
     - 2560
     - 3.53
     - 3.585
     - 0.112
     - 1.52
     - 1.507
     - 0.066
   * - ``pair_hit_buffers``
     - 5520
     - 3.53
     - 3.577
     - 0.095
     - 1.52
     - 1.506
     - 0.058
   * - ``pair_fifo_write``
     - 360
     - 3.53
     - 3.608
     - 0.211
     - 1.52
     - 1.532
     - 0.051
   * - ``pair_last_column``
     - 20
     - 3.53
     - 3.589
     - 0.087
     - 1.52
     - 1.509
     - 0.033
   * - ``pair_mask_done``
     - 20
     - 3.53
     - 3.580
     - 0.140
     - 1.52
     - 1.522
     - 0.042
   * - ``pair_fifo_rams``
     - 20
     - 3.40
     - 3.426
     - 0.099
     - 1.46
     - 1.440
     - 0.058
   * - ``partition_gates``
     - 4
     - 2.02
     - 2.053
     - 0.046
     - 0.86
     - 0.867
     - 0.022
   * - ``pair_gates``
     - 20
     - 2.57
     - 2.594
     - 0.128
     - 1.10
     - 1.088
     - 0.081
   * - ``ungated_request_sync``
     - 80
     - 3.58
     - 3.532
     - 0.067
     - 1.54
     - 1.501
     - 0.058
   * - ``ungated_pending``
     - 40
     - 3.58
     - 3.525
     - 0.075
     - 1.54
     - 1.503
     - 0.059
   * - ``ungated_pair_enable``
     - 20
     - 3.58
     - 3.546
     - 0.049
     - 1.54
     - 1.516
     - 0.040
   * - ``ungated_mark_pointer``
     - 180
     - 3.58
     - 3.572
     - 0.035
     - 1.54
     - 1.518
     - 0.045
   * - ``ungated_read_sync``
     - 540
     - 3.58
     - 3.573
     - 0.042
     - 1.54
     - 1.519
     - 0.050
   * - ``ungated_stale_drops``
     - 800
     - 3.58
     - 3.572
     - 0.036
     - 1.54
     - 1.512
     - 0.049
   * - ``ungated_partition_enable``
     - 4
     - 3.58
     - 3.544
     - 0.046
     - 1.54
     - 1.514
     - 0.040
   * - ``ungated_pass_through``
     - 512
     - 3.58
     - 3.571
     - 0.035
     - 1.54
     - 1.514
     - 0.046
   * - ``ungated_hit_strobes``
     - 40
     - 3.58
     - 3.578
     - 0.033
     - 1.54
     - 1.515
     - 0.048
   * - ``ungated_drop_strobes``
     - 40
     - 3.58
     - 3.567
     - 0.032
     - 1.54
     - 1.512
     - 0.045
   * - ``ungated_ring_destination``
     - 136
     - 3.58
     - 3.574
     - 0.024
     - 1.54
     - 1.527
     - 0.045
   * - ``ungated_reset_sync``
     - 8
     - 3.58
     - 3.580
     - 0.014
     - 1.54
     - 1.517
     - 0.037
   * - ``ungated_ring_registers``
     - 80
     - 3.58
     - 3.546
     - 0.075
     - 1.54
     - 1.513
     - 0.056
   * - ``ungated_timebase``
     - 164
     - 3.58
     - 3.553
     - 0.067
     - 1.54
     - 1.517
     - 0.055
   * - ``ungated_balance_gate``
     - 4
     - 2.36
     - 2.386
     - 0.039
     - 1.01
     - 0.999
     - 0.025
   * - ``ungated_balance_pair_gate``
     - 4
     - 2.52
     - 2.547
     - 0.041
     - 1.08
     - 1.069
     - 0.025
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
     - 20027
     - 3.746
     - 0.360
     - 0.337
     - 1.586
     - 0.183
     - 0.155
   * - ``clk_ser``
     - functional
     - 3880
     - 2.661
     - 0.720
     - 0.176
     - 1.224
     - 0.336
     - 0.098
   * - ``clk_ring``
     - functional
     - 573
     - 2.894
     - 0.455
     - 0.024
     - 1.394
     - 0.249
     - 0.013
   * - ``clk_scan``
     - shift
     - 24480
     - 3.968
     - 0.583
     - 0.337
     - 1.880
     - 0.443
     - 0.155
