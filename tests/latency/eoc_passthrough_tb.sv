// Pass-through latency from bm_in to bm_out, with a new word every clk_tdc cycle
`timescale 1ns / 1ps

module eoc_passthrough_tb;

  localparam int PARTITIONS = 4;
  localparam int COLUMNS = 10;
  localparam int GLOBAL_COLUMNS = PARTITIONS * COLUMNS;
  localparam int WORDS = 64;
  localparam int WAIT_LIMIT = 16;
  localparam realtime PERIOD = 6.45;

  logic clk_tdc;
  logic clk_ser;
  logic clk_ring;
  logic tdc_sample;
  logic rst_tdc_n;
  logic rst_ser_n;
  logic rst_ring_n;
  logic [35:0] scan_out;
  logic [GLOBAL_COLUMNS-1:0] col_ack;
  logic [12*PARTITIONS-1:0] gray_a;
  logic [12*PARTITIONS-1:0] gray_b;
  logic [79:0] lane_data;
  logic [1:0] lane_valid;
  logic [127:0] bm_in;
  logic [127:0] bm_out;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  eoc_top dut (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (1'b0),
    .rst_tdc_n        (rst_tdc_n),
    .rst_ser_n        (rst_ser_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out),
    .col_req          ('0),
    .col_ack          (col_ack),
    .col_lead_phase   ('0),
    .col_trail_phase  ('0),
    .col_lead_gray_a  ('0),
    .col_lead_gray_b  ('0),
    .col_trail_gray_a ('0),
    .col_trail_gray_b ('0),
    .col_pixel        ('0),
    .gray_a           (gray_a),
    .gray_b           (gray_b),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_ready       (2'b11),
    .bm_in            (bm_in),
    .bm_out           (bm_out),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // tdc_sample pulses 0.1 ns ahead of every rising edge
  initial begin
    clk_tdc = 1'b0;
    tdc_sample = 1'b0;
    #0.37;
    forever begin
      #(PERIOD / 2.0 - 0.1);
      tdc_sample = 1'b1;
      #0.1;
      clk_tdc = 1'b1;
      tdc_sample = 1'b0;
      #(PERIOD / 2.0);
      clk_tdc = 1'b0;
    end
  end

  initial begin
    clk_ser = 1'b0;
    #2.9;
    forever
      #5.0 clk_ser = ~clk_ser;
  end

  initial begin
    clk_ring = 1'b0;
    #11.0;
    forever
      #25.0 clk_ring = ~clk_ring;
  end

  // Word k goes onto bm_in just after edge sent_edge[k], so the first register takes it at the next
  // edge. Once it shows on bm_out, the edges counted since then are its latency in cycles.
  logic [127:0] words [WORDS];
  int sent_edge [WORDS];
  int seen_edge [WORDS];
  int edge_count;
  int sent;

  always @(posedge clk_tdc)
    edge_count <= edge_count + 1;

  always @(posedge tdc_sample) begin
    if (rst_tdc_n === 1'b1 && sent > 0) begin
      if ($isunknown(bm_out))
        $error("bm_out unknown before edge %0d", edge_count);
      for (int k = 0; k < sent; k++)
        if (seen_edge[k] < 0 && bm_out === words[k])
          seen_edge[k] = edge_count;
    end
  end

  initial begin
    int limit;
    int worst;
    int best;
    int missing;

    if (!$value$plusargs("limit=%d", limit))
      limit = 6;
    edge_count = 0;
    sent = 0;
    bm_in = '0;
    for (int k = 0; k < WORDS; k++) begin
      words[k] = {$urandom, $urandom, $urandom, $urandom};
      seen_edge[k] = -1;
    end

    // Resets from 1 to 0, all three together
    rst_tdc_n = 1'b1;
    rst_ser_n = 1'b1;
    rst_ring_n = 1'b1;
    #1.0;
    rst_tdc_n = 1'b0;
    rst_ser_n = 1'b0;
    rst_ring_n = 1'b0;
    #300.0;
    rst_tdc_n = 1'b1;
    rst_ser_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (20)
      @(posedge clk_tdc);

    for (int k = 0; k < WORDS; k++) begin
      #0.5;
      bm_in = words[k];
      sent_edge[k] = edge_count;
      sent = k + 1;
      @(posedge clk_tdc);
    end
    #0.5;
    bm_in = '0;
    repeat (WAIT_LIMIT)
      @(posedge clk_tdc);

    worst = 0;
    best = WAIT_LIMIT;
    missing = 0;
    for (int k = 0; k < WORDS; k++) begin
      if (seen_edge[k] < 0) begin
        missing++;
      end else begin
        if (seen_edge[k] - sent_edge[k] > worst)
          worst = seen_edge[k] - sent_edge[k];
        if (seen_edge[k] - sent_edge[k] < best)
          best = seen_edge[k] - sent_edge[k];
      end
    end

    $display("passthrough: %0d of %0d words through, %0d to %0d clk_tdc cycles from bm_in to bm_out, limit %0d",
             WORDS - missing, WORDS, best, worst, limit);
    if (missing > 0 || worst > limit || best != worst) begin
      $error("pass-through latency %0d to %0d cycles, %0d words lost, limit %0d", best, worst, missing, limit);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
