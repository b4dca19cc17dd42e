// eoc_top with its clocks, resets and mode as ports, and the clock, enable,
// reset and registers of every bank gate brought out, taken from the nets
// around each gate. The partitions are cut out, so their outputs are free.
module power_top_tap #(
  parameter int LANES = 2,
  parameter int GROUPS = 4,
  parameter int COLUMNS = 10
) (
  input  logic                      clk_tdc,
  input  logic                      clk_ser,
  input  logic                      clk_ring,
  input  logic                      clk_scan,
  input  logic                      rst_tdc_n,
  input  logic                      rst_ser_n,
  input  logic                      rst_ring_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  output logic                      lane_clock,
  output logic                      lane_reset_n,
  output logic [LANES-1:0]          head_enable,
  output logic [40*LANES-1:0]       head_bank,
  output logic [LANES-1:0]          tail_enable,
  output logic [40*LANES-1:0]       tail_bank,

  output logic                      snapshot_clock,
  output logic                      snapshot_reset_n,
  output logic                      snapshot_enable,
  output logic [30:0]               snapshot_bank,

  output logic [GROUPS-1:0]         group_clock,
  output logic                      group_reset_n,
  output logic [GROUPS*COLUMNS-1:0] hit_enable,
  output logic [24*GROUPS*COLUMNS-1:0] hit_bank,
  output logic [GROUPS*COLUMNS-1:0] drop_enable,
  output logic [24*GROUPS*COLUMNS-1:0] drop_bank,
  output logic [GROUPS-1:0]         copy_enable,
  output logic [24*GROUPS-1:0]      copy_bank
);

  eoc_top u_top (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Lane buffers
  assign lane_clock = u_top.u_lanes.clk;
  assign lane_reset_n = u_top.u_lanes.rst_n;
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign head_enable[l] = u_top.u_lanes.g_lane[l].u_buffer.head_open;
    assign head_bank[40*l +: 40] = u_top.u_lanes.g_lane[l].u_buffer.head_data;
    assign tail_enable[l] = u_top.u_lanes.g_lane[l].u_buffer.tail_open;
    assign tail_bank[40*l +: 40] = u_top.u_lanes.g_lane[l].u_buffer.tail_data;
  end

  // Ring snapshot
  assign snapshot_clock = u_top.u_ring.clk_tdc;
  assign snapshot_reset_n = u_top.u_ring.rst_tdc_n;
  assign snapshot_enable = u_top.u_ring.snapshot_open;
  assign snapshot_bank = {u_top.u_ring.snapshot, u_top.u_ring.u_destination.payload};

  // Counters
  assign group_reset_n = u_top.u_counters.rst_n;
  for (genvar p = 0; p < GROUPS; p++) begin : g_group
    assign group_clock[p] = u_top.u_counters.g_group[p].u_group.gated_clk;
    assign copy_enable[p] = u_top.u_counters.g_group[p].u_group.snap_request;
    assign copy_bank[24*p +: 24] = u_top.u_counters.g_group[p].u_group.snap_copy;
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign hit_enable[COLUMNS*p + c] = u_top.u_counters.g_group[p].u_group.hit_strobe[c];
      assign hit_bank[24*(COLUMNS*p + c) +: 24] = u_top.u_counters.g_group[p].u_group.hit_count[c];
      assign drop_enable[COLUMNS*p + c] = u_top.u_counters.g_group[p].u_group.drop_strobe[c];
      assign drop_bank[24*(COLUMNS*p + c) +: 24] = u_top.u_counters.g_group[p].u_group.drop_count[c];
    end
  end

endmodule
