// Scan shift through every chain of a placed netlist
`timescale 1ns / 1ps

module scan_shift_bench #(
  parameter int CHAINS = 8
) (
  output logic              clk_tdc,
  output logic              clk_ser,
  output logic              clk_ring,
  output logic              clk_scan,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime SCAN_PERIOD = 40.0;

  int length[CHAINS];
  int longest;
  int pattern_bits;
  int failures;
  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];

  // Functional clocks keep running, so a clock mux that does not switch shows up as corrupt data
  initial begin
    clk_tdc = 1'b0;
    forever
      #3.225 clk_tdc = ~clk_tdc;
  end

  initial begin
    clk_ser = 1'b0;
    #1.7;
    forever
      #5.0 clk_ser = ~clk_ser;
  end

  initial begin
    clk_ring = 1'b0;
    #11.3;
    forever
      #25.0 clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    forever
      #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
  end

  function automatic int matching_lag(int chain, int first_lag, int last_lag);
    for (int lag = first_lag; lag <= last_lag; lag++) begin
      bit match = (seen.size() - lag >= 64);
      for (int j = lag; j < seen.size() && match; j++)
        if (seen[j][chain] !== sent[j - lag][chain])
          match = 0;
      if (match)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    scan_in = '0;
    failures = 0;
    longest = 0;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 256;

    // Chain lengths from the flow's report
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string option = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(option, length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Shift: new bit and sample of the output between rising edges
    #5.0;
    for (int j = 0; j < longest + pattern_bits; j++) begin
      logic [CHAINS-1:0] bits;
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = $urandom_range(1, 0);
      sent.push_back(bits);
      scan_in = bits;
      @(negedge clk_scan);
      #5.0;
    end

    // After j rising edges the last flop of a chain of length L holds the bit sent before edge j - L + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int compared = 0;
      for (int j = length[chain]; j < seen.size(); j++) begin
        compared++;
        if (seen[j][chain] !== sent[j - length[chain]][chain])
          errors++;
      end
      if (errors == 0 && compared >= pattern_bits) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], compared);
      end else begin
        automatic int lag = matching_lag(chain, 1, longest + pattern_bits / 2);
        failures++;
        if (lag > 0)
          $error("chain %0d: %0d of %0d bits wrong for %0d flops, the output follows the input by %0d edges",
                 chain, errors, compared, length[chain], lag);
        else
          $error("chain %0d: %0d of %0d bits wrong for %0d flops, and no shift length matches",
                 chain, errors, compared, length[chain]);
      end
    end

    $display("%0d chains, %0d failed, %0d edges of clk_scan", CHAINS, failures, seen.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

module scan_shift_partition_tb;

  logic          clk_tdc;
  logic          clk_ser;
  logic          clk_ring;
  logic          clk_scan;
  logic [7:0]    scan_in;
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

  eoc_partition dut (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (1'b1),
    .rst_ser_n        (1'b1),
    .rst_ring_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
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
    .rd_ready         (1'b0),
    .rd_level         (rd_level),
    .rd_word          (rd_word),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .bm_in            (128'd0),
    .bm_out           (bm_out)
  );

  scan_shift_bench #(.CHAINS(8)) bench (
    .clk_tdc  (clk_tdc),
    .clk_ser  (clk_ser),
    .clk_ring (clk_ring),
    .clk_scan (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic          clk_tdc;
  logic          clk_ser;
  logic          clk_ring;
  logic          clk_scan;
  logic [35:0]   scan_in;
  wire  [35:0]   scan_out;
  wire  [1:0]    lane_valid;
  wire  [79:0]   lane_data;
  wire           ring_out_valid;
  wire  [7:0]    ring_out_data;
  wire  [127:0]  bm_out;
  wire  [39:0]   col_ack;
  wire  [47:0]   gray_a;
  wire  [47:0]   gray_b;

  eoc_top dut (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (1'b1),
    .rst_ser_n        (1'b1),
    .rst_ring_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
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
    .lane_ready       (2'b00),
    .lane_data        (lane_data),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .bm_in            (128'd0),
    .bm_out           (bm_out)
  );

  scan_shift_bench #(.CHAINS(36)) bench (
    .clk_tdc  (clk_tdc),
    .clk_ser  (clk_ser),
    .clk_ring (clk_ring),
    .clk_scan (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
