// Reset of a placed netlist from all-X state
`timescale 1ns / 1ps

module reset_x_bench (
  output logic clk_tdc,
  output logic clk_ser,
  output logic clk_ring,
  output logic clk_scan,
  output logic rst_tdc_n,
  output logic rst_ser_n,
  output logic rst_ring_n,
  output logic sample,
  output logic released
);

  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RESET_LENGTH = 200.0;

  int run_after;

  initial begin
    clk_tdc = 1'b0;
    #0.9;
    forever
      #3.225 clk_tdc = ~clk_tdc;
  end

  initial begin
    clk_ser = 1'b0;
    #2.3;
    forever
      #5.0 clk_ser = ~clk_ser;
  end

  initial begin
    clk_ring = 1'b0;
    #13.7;
    forever
      #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    #7.1;
    forever
      #20.0 clk_scan = ~clk_scan;
  end

  // Output checks at a steady 10 ns pace, away from the clock edges
  initial begin
    sample = 1'b0;
    #4.4;
    forever begin
      #10.0 sample = 1'b1;
      #0.1 sample = 1'b0;
    end
  end

  // The pins stay high until every reset synchronizer holds 1, so that the falling pin is an edge in each domain
  initial begin
    released = 1'b0;
    rst_tdc_n = 1'b1;
    rst_ser_n = 1'b1;
    rst_ring_n = 1'b1;
    if (!$value$plusargs("run_after=%d", run_after))
      run_after = 2000;
    #(4 * RING_PERIOD);
    rst_tdc_n = 1'b0;
    #1.3 rst_ser_n = 1'b0;
    #2.9 rst_ring_n = 1'b0;
    #(RESET_LENGTH + 50.0);
    rst_ring_n = 1'b1;
    #7.7 rst_tdc_n = 1'b1;
    #3.1 rst_ser_n = 1'b1;
    released = 1'b1;
    #(run_after);
  end

endmodule

// Control outputs: the first sample time at which each one was X or Z
module reset_x_watch #(
  parameter int WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             sample,
  input logic             checking,
  input logic [WIDTH-1:0] value
);

  realtime first_bad = -1.0;
  int bad_samples = 0;

  always @(posedge sample)
    if (checking && $isunknown(value)) begin
      if (bad_samples == 0)
        first_bad = $realtime;
      bad_samples++;
    end

  function automatic int report();
    if (bad_samples == 0)
      return 0;
    $error("%s is X or Z in %0d samples from %0.1f ns, now %b", NAME, bad_samples, first_bad, value);
    return 1;
  endfunction

endmodule

module reset_x_partition_tb;

  logic          clk_tdc;
  logic          clk_ser;
  logic          clk_ring;
  logic          clk_scan;
  logic          rst_tdc_n;
  logic          rst_ser_n;
  logic          rst_ring_n;
  logic          sample;
  logic          released;
  logic          checking = 1'b0;
  wire  [7:0]    scan_out;
  wire           rd_valid;
  wire  [3:0]    rd_level;
  wire  [36:0]   rd_word;
  wire           ring_out_valid;
  wire  [7:0]    ring_out_data;
  wire  [127:0]  bm_out;
  wire  [9:0]    col_ack;
  wire  [9:0]    ev_hit;
  wire  [9:0]    ev_drop;
  wire  [11:0]   gray_a;
  wire  [11:0]   gray_b;

  reset_x_bench bench (.*);

  eoc_partition dut (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (rst_tdc_n),
    .rst_ser_n        (rst_ser_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .col_req          (10'd0),
    .col_ack          (col_ack),
    .col_lead_phase   (320'd0),
    .col_trail_phase  (320'd0),
    .col_lead_gray_a  (120'd0),
    .col_lead_gray_b  (120'd0),
    .col_trail_gray_a (120'd0),
    .col_trail_gray_b (120'd0),
    .col_pixel        (60'd0),
    .gray_a           (gray_a),
    .gray_b           (gray_b),
    .ev_hit           (ev_hit),
    .ev_drop          (ev_drop),
    .rd_valid         (rd_valid),
    .rd_ready         (1'b1),
    .rd_level         (rd_level),
    .rd_word          (rd_word),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .bm_in            (128'd0),
    .bm_out           (bm_out)
  );

  // Checked from the end of the reset pulse to the end of the run
  reset_x_watch #(10, "col_ack") watch_col_ack (sample, checking, col_ack);
  reset_x_watch #(12, "gray_a") watch_gray_a (sample, checking, gray_a);
  reset_x_watch #(12, "gray_b") watch_gray_b (sample, checking, gray_b);
  reset_x_watch #(1, "rd_valid") watch_rd_valid (sample, checking, rd_valid);
  reset_x_watch #(4, "rd_level") watch_rd_level (sample, checking, rd_level);
  reset_x_watch #(10, "ev_hit") watch_ev_hit (sample, checking, ev_hit);
  reset_x_watch #(10, "ev_drop") watch_ev_drop (sample, checking, ev_drop);
  reset_x_watch #(1, "ring_out_valid") watch_ring_out_valid (sample, checking, ring_out_valid);
  reset_x_watch #(128, "bm_out") watch_bm_out (sample, checking, bm_out);
  reset_x_watch #(8, "scan_out") watch_scan_out (sample, checking, scan_out);

  reset_x_flops flops ();

  initial begin
    int failures;
    int unknown;
    int unknown_before;
    realtime watch_time;
    #(190.0);
    unknown_before = flops.count_unknown(0);
    @(negedge rst_ring_n);
    #(200.0);
    checking = 1'b1;
    watch_time = $realtime;
    @(posedge released);
    #(bench.run_after);
    failures = watch_col_ack.report() + watch_gray_a.report() + watch_gray_b.report()
             + watch_rd_valid.report() + watch_rd_level.report() + watch_ev_hit.report()
             + watch_ev_drop.report() + watch_ring_out_valid.report() + watch_bm_out.report()
             + watch_scan_out.report();
    unknown = flops.count_unknown(1);
    $display("%0d of %0d flops X before reset, %0d still X after reset", unknown_before, flops.total, unknown);
    $display("outputs checked from %0.1f ns to %0.1f ns, gray_a %h, rd_level %h", watch_time, $realtime, gray_a, rd_level);
    $display("control outputs X or Z: %0d", failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

module reset_x_top_tb;

  logic          clk_tdc;
  logic          clk_ser;
  logic          clk_ring;
  logic          clk_scan;
  logic          rst_tdc_n;
  logic          rst_ser_n;
  logic          rst_ring_n;
  logic          sample;
  logic          released;
  logic          checking = 1'b0;
  wire  [35:0]   scan_out;
  wire  [1:0]    lane_valid;
  wire  [79:0]   lane_data;
  wire           ring_out_valid;
  wire  [7:0]    ring_out_data;
  wire  [127:0]  bm_out;
  wire  [39:0]   col_ack;
  wire  [47:0]   gray_a;
  wire  [47:0]   gray_b;

  reset_x_bench bench (.*);

  eoc_top dut (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (rst_tdc_n),
    .rst_ser_n        (rst_ser_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out),
    .col_req          (40'd0),
    .col_ack          (col_ack),
    .col_lead_phase   (1280'd0),
    .col_trail_phase  (1280'd0),
    .col_lead_gray_a  (480'd0),
    .col_lead_gray_b  (480'd0),
    .col_trail_gray_a (480'd0),
    .col_trail_gray_b (480'd0),
    .col_pixel        (240'd0),
    .gray_a           (gray_a),
    .gray_b           (gray_b),
    .lane_valid       (lane_valid),
    .lane_ready       (2'b11),
    .lane_data        (lane_data),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .bm_in            (128'd0),
    .bm_out           (bm_out)
  );

  reset_x_watch #(40, "col_ack") watch_col_ack (sample, checking, col_ack);
  reset_x_watch #(48, "gray_a") watch_gray_a (sample, checking, gray_a);
  reset_x_watch #(48, "gray_b") watch_gray_b (sample, checking, gray_b);
  reset_x_watch #(2, "lane_valid") watch_lane_valid (sample, checking, lane_valid);
  reset_x_watch #(1, "ring_out_valid") watch_ring_out_valid (sample, checking, ring_out_valid);
  reset_x_watch #(128, "bm_out") watch_bm_out (sample, checking, bm_out);
  reset_x_watch #(36, "scan_out") watch_scan_out (sample, checking, scan_out);

  reset_x_flops flops ();

  initial begin
    int failures;
    int unknown;
    int unknown_before;
    realtime watch_time;
    #(190.0);
    unknown_before = flops.count_unknown(0);
    @(negedge rst_ring_n);
    #(200.0);
    checking = 1'b1;
    watch_time = $realtime;
    @(posedge released);
    #(bench.run_after);
    failures = watch_col_ack.report() + watch_gray_a.report() + watch_gray_b.report()
             + watch_lane_valid.report() + watch_ring_out_valid.report() + watch_bm_out.report()
             + watch_scan_out.report();
    unknown = flops.count_unknown(1);
    $display("%0d of %0d flops X before reset, %0d still X after reset", unknown_before, flops.total, unknown);
    $display("outputs checked from %0.1f ns to %0.1f ns, gray_a %h, lane_valid %b", watch_time, $realtime, gray_a, lane_valid);
    $display("control outputs X or Z: %0d", failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
