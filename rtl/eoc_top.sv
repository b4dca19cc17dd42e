// Elazig-EOC top spine: four partitions, lanes, counters and the ring end.
// The top selects the test clock, releases each domain's reset through its
// own synchronizer and hands the clocks and resets to the partitions and to
// its own logic. Pass-through and ring run west to east through the top
// register, the four partitions and, for the ring, the top node.
module eoc_top (
  input  logic          clk_tdc,
  input  logic          clk_ser,
  input  logic          clk_ring,
  input  logic          clk_scan,
  input  logic          rst_tdc_n,
  input  logic          rst_ser_n,
  input  logic          rst_ring_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  input  logic [39:0]   col_req,
  output logic [39:0]   col_ack,
  input  logic [1279:0] col_lead_phase,
  input  logic [1279:0] col_trail_phase,
  input  logic [479:0]  col_lead_gray_a,
  input  logic [479:0]  col_lead_gray_b,
  input  logic [479:0]  col_trail_gray_a,
  input  logic [479:0]  col_trail_gray_b,
  input  logic [239:0]  col_pixel,
  output logic [47:0]   gray_a,
  output logic [47:0]   gray_b,

  output logic [79:0]   lane_data,
  output logic [1:0]    lane_valid,
  input  logic [1:0]    lane_ready,

  input  logic [127:0]  bm_in,
  output logic [127:0]  bm_out,

  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  localparam int PARTITIONS = 4;
  localparam int COLUMNS = 10;
  localparam int C = COLUMNS;

  logic tdc_clk;
  logic ser_clk;
  logic ring_clk;
  logic tdc_rst_n;
  logic ser_rst_n;
  logic ring_rst_n;

  logic [127:0]          bm_chain [PARTITIONS+1];
  logic                  ring_valid_chain [PARTITIONS+1];
  logic [7:0]            ring_data_chain [PARTITIONS+1];
  logic [PARTITIONS-1:0] rd_valid;
  logic [PARTITIONS-1:0] rd_ready;
  logic [147:0]          rd_word;
  logic [15:0]           rd_level;
  logic [PARTITIONS*C-1:0] ev_hit;
  logic [PARTITIONS*C-1:0] ev_drop;

  logic        snap_valid;
  logic [6:0]  snap_index;
  logic        snap_done;
  logic [23:0] snap_value;

  // Test clock muxes
  eoc_clock_mux u_tdc_clock_mux (
    .functional_clk (clk_tdc),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (tdc_clk)
  );

  eoc_clock_mux u_ser_clock_mux (
    .functional_clk (clk_ser),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (ser_clk)
  );

  eoc_clock_mux u_ring_clock_mux (
    .functional_clk (clk_ring),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (ring_clk)
  );

  // Reset synchronizers
  eoc_reset_sync u_tdc_reset_sync (
    .clk       (tdc_clk),
    .rst_in_n  (rst_tdc_n),
    .test_mode (test_mode),
    .rst_out_n (tdc_rst_n)
  );

  eoc_reset_sync u_ser_reset_sync (
    .clk       (ser_clk),
    .rst_in_n  (rst_ser_n),
    .test_mode (test_mode),
    .rst_out_n (ser_rst_n)
  );

  eoc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Pass-through, west end
  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      bm_chain[0] <= '0;
    end else begin
      bm_chain[0] <= bm_in;
    end
  end

  assign bm_out = bm_chain[PARTITIONS];

  // Partitions
  assign ring_valid_chain[0] = ring_in_valid;
  assign ring_data_chain[0] = ring_in_data;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    // The hardened partition takes no parameter; its default COLUMNS matches ours
    eoc_partition u_partition (
      .clk_tdc          (tdc_clk),
      .clk_ser          (ser_clk),
      .clk_ring         (ring_clk),
      .clk_scan         (clk_scan),
      .rst_tdc_n        (tdc_rst_n),
      .rst_ser_n        (ser_rst_n),
      .rst_ring_n       (ring_rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .scan_in          (scan_in[8*p +: 8]),
      .scan_out         (scan_out[8*p +: 8]),
      .col_req          (col_req[C*p +: C]),
      .col_ack          (col_ack[C*p +: C]),
      .col_lead_phase   (col_lead_phase[32*C*p +: 32*C]),
      .col_trail_phase  (col_trail_phase[32*C*p +: 32*C]),
      .col_lead_gray_a  (col_lead_gray_a[12*C*p +: 12*C]),
      .col_lead_gray_b  (col_lead_gray_b[12*C*p +: 12*C]),
      .col_trail_gray_a (col_trail_gray_a[12*C*p +: 12*C]),
      .col_trail_gray_b (col_trail_gray_b[12*C*p +: 12*C]),
      .col_pixel        (col_pixel[6*C*p +: 6*C]),
      .gray_a           (gray_a[12*p +: 12]),
      .gray_b           (gray_b[12*p +: 12]),
      .rd_valid         (rd_valid[p]),
      .rd_ready         (rd_ready[p]),
      .rd_word          (rd_word[37*p +: 37]),
      .rd_level         (rd_level[4*p +: 4]),
      .ev_hit           (ev_hit[C*p +: C]),
      .ev_drop          (ev_drop[C*p +: C]),
      .bm_in            (bm_chain[p]),
      .bm_out           (bm_chain[p+1]),
      .ring_in_valid    (ring_valid_chain[p]),
      .ring_in_data     (ring_data_chain[p]),
      .ring_out_valid   (ring_valid_chain[p+1]),
      .ring_out_data    (ring_data_chain[p+1])
    );
  end

  // Top scan chains are stitched by the flow.
  assign scan_out[35:32] = '0;

  // Ring node, east end
  eoc_ring_top #(
    .COLUMNS (COLUMNS)
  ) u_ring (
    .clk_ring       (ring_clk),
    .rst_ring_n     (ring_rst_n),
    .clk_tdc        (tdc_clk),
    .rst_tdc_n      (tdc_rst_n),
    .ring_in_valid  (ring_valid_chain[PARTITIONS]),
    .ring_in_data   (ring_data_chain[PARTITIONS]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .snap_valid     (snap_valid),
    .snap_index     (snap_index),
    .snap_done      (snap_done),
    .snap_value     (snap_value)
  );

  // Readout lanes
  eoc_lane_arbiter u_lanes (
    .clk        (ser_clk),
    .rst_n      (ser_rst_n),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_level   (rd_level),
    .rd_ready   (rd_ready),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready)
  );

  // Hit and drop counters
  eoc_counters #(
    .COLUMNS    (COLUMNS),
    .PARTITIONS (PARTITIONS)
  ) u_counters (
    .clk        (tdc_clk),
    .rst_n      (tdc_rst_n),
    .scan_en    (scan_en),
    .ev_hit     (ev_hit),
    .ev_drop    (ev_drop),
    .snap_valid (snap_valid),
    .snap_index (snap_index),
    .snap_done  (snap_done),
    .snap_value (snap_value)
  );

endmodule
