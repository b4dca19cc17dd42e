{
  "top": "eoc_top",
  "files": [
    "rtl/eoc_sync.sv",
    "rtl/eoc_sync3.sv",
    "rtl/eoc_clock_gate.sv",
    "rtl/eoc_clock_mux.sv",
    "rtl/eoc_fifo_ram.sv",
    "rtl/eoc_walk_ram.sv",
    "rtl/eoc_gray_to_binary.sv",
    "rtl/eoc_phase_decode.sv",
    "rtl/eoc_edge_time.sv",
    "rtl/eoc_hit_buffer.sv",
    "rtl/eoc_column.sv",
    "rtl/eoc_pair.sv",
    "rtl/eoc_timebase.sv",
    "rtl/eoc_tdc_registers.sv",
    "rtl/eoc_stale_drops.sv",
    "rtl/eoc_read_side.sv",
    "rtl/eoc_ring_node.sv",
    "rtl/eoc_handshake_source.sv",
    "rtl/eoc_handshake_destination.sv",
    "rtl/eoc_ring_partition.sv",
    "rtl/eoc_partition.sv",
    "rtl/eoc_reset_sync.sv",
    "rtl/eoc_ring_top.sv",
    "rtl/eoc_lane_buffer.sv",
    "rtl/eoc_lane_arbiter.sv",
    "rtl/eoc_counter_group.sv",
    "rtl/eoc_counters.sv",
    "rtl/eoc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tdc",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_ser",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_tdc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ser_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eoc_tb",
    "files": [
      "tb/eoc_tb_pkg.sv",
      "tb/eoc_scoreboard_pkg.sv",
      "tb/eoc_periphery.sv",
      "tb/eoc_lane_receiver.sv",
      "tb/eoc_ring_master.sv",
      "tb/eoc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed_hits.txt",
      "tests/cases/walk_entries.txt"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=rate",
      "+test=taps",
      "+test=masks",
      "+test=overload",
      "+test=walk",
      "+test=lanes",
      "+test=counters",
      "+test=cases",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eoc_model.py",
  "macros": [
    "eoc_partition",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eoc_top/setup.tcl",
    "sdc": [
      "constraints/eoc_top.func.sdc",
      "constraints/eoc_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hotspot_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
