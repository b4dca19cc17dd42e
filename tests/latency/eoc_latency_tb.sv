// Request-to-FIFO-write latency of every column, one request at a time, from
// the toggle at the col_req pin. The toggle reaches the first synchronizer
// stage path_ns later (the constraints' bound, setup included).
`timescale 1ns / 1ps

module eoc_latency_tb;

  localparam int PARTITIONS = 4;
  localparam int COLUMNS = 10;
  localparam int GLOBAL_COLUMNS = PARTITIONS * COLUMNS;
  localparam int PAIRS = COLUMNS / 2;
  localparam int OFFSETS = 16;
  localparam realtime PERIOD = 6.45;

  logic clk_tdc;
  logic clk_ser;
  logic clk_ring;
  logic tdc_sample;
  logic rst_tdc_n;
  logic rst_ser_n;
  logic rst_ring_n;
  logic [35:0] scan_out;
  logic [GLOBAL_COLUMNS-1:0] col_req;
  logic [GLOBAL_COLUMNS-1:0] col_ack;
  logic [32*GLOBAL_COLUMNS-1:0] col_lead_phase;
  logic [32*GLOBAL_COLUMNS-1:0] col_trail_phase;
  logic [12*GLOBAL_COLUMNS-1:0] col_lead_gray_a;
  logic [12*GLOBAL_COLUMNS-1:0] col_lead_gray_b;
  logic [12*GLOBAL_COLUMNS-1:0] col_trail_gray_a;
  logic [12*GLOBAL_COLUMNS-1:0] col_trail_gray_b;
  logic [6*GLOBAL_COLUMNS-1:0] col_pixel;
  logic [12*PARTITIONS-1:0] gray_a;
  logic [12*PARTITIONS-1:0] gray_b;
  logic [79:0] lane_data;
  logic [1:0] lane_valid;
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
    .col_req          (col_req),
    .col_ack          (col_ack),
    .col_lead_phase   (col_lead_phase),
    .col_trail_phase  (col_trail_phase),
    .col_lead_gray_a  (col_lead_gray_a),
    .col_lead_gray_b  (col_lead_gray_b),
    .col_trail_gray_a (col_trail_gray_a),
    .col_trail_gray_b (col_trail_gray_b),
    .col_pixel        (col_pixel),
    .gray_a           (gray_a),
    .gray_b           (gray_b),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .lane_ready       (2'b11),
    .bm_in            (128'd0),
    .bm_out           (bm_out),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // The FIFO SRAM writes, one bit per pair
  logic [PARTITIONS*PAIRS-1:0] fifo_write;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    for (genvar n = 0; n < PAIRS; n++) begin : g_pair
      assign fifo_write[PAIRS*p + n] = dut.g_partition[p].u_partition.g_pair[n].u_pair.u_fifo_ram.write_enable;
    end
  end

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

  // Edges that have sampled the current request, and the edge that wrote the FIFO
  int edges;
  int write_edge;
  realtime write_time;
  int waiting_pair;
  bit measuring;

  always @(posedge tdc_sample) begin
    if (measuring) begin
      edges++;
      for (int i = 0; i < PARTITIONS * PAIRS; i++)
        if (fifo_write[i] === 1'b1) begin
          if (i != waiting_pair || write_edge > 0)
            $error("pair %0d wrote its FIFO at edge %0d, waiting for pair %0d", i, edges, waiting_pair);
          else begin
            write_edge = edges;
            write_time = $realtime + 0.1;
          end
        end
    end
  end

  initial begin
    real limit;
    real path;
    int worst;
    realtime worst_cycles;
    int worst_column;
    int worst_offset;
    realtime toggle;
    int count;

    if (!$value$plusargs("limit=%f", limit))
      limit = 7.0;
    if (!$value$plusargs("path_ns=%f", path)) begin
      $error("no +path_ns: the path from the col_req pin to the first synchronizer stage");
      $finish;
    end
    if (path < 0.0 || path > PERIOD - 0.1) begin
      $error("+path_ns=%0.3f lies outside 0 to %0.2f ns", path, PERIOD - 0.1);
      $finish;
    end
    col_req = '0;
    col_pixel = '0;
    col_lead_phase = {GLOBAL_COLUMNS{32'h0000ffff}};
    col_trail_phase = {GLOBAL_COLUMNS{32'h00ffff00}};
    measuring = 0;
    edges = 0;
    write_edge = 0;
    waiting_pair = -1;
    worst = 0;
    worst_cycles = 0;
    worst_column = -1;
    worst_offset = -1;
    count = 0;

    // Resets from 1 to 0, all three together, then past the post-reset window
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
    repeat (1100)
      @(posedge clk_tdc);
    if (col_ack !== '0)
      $error("col_ack %h after the power-up reset", col_ack);

    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      for (int k = 0; k < OFFSETS; k++) begin
        int p;
        p = g / COLUMNS;

        // Data from the counts as they stand, stable 1 ns before the toggle
        @(posedge clk_tdc);
        col_lead_gray_a[12*g +: 12] = gray_a[12*p +: 12];
        col_lead_gray_b[12*g +: 12] = gray_b[12*p +: 12];
        col_trail_gray_a[12*g +: 12] = gray_a[12*p +: 12];
        col_trail_gray_b[12*g +: 12] = gray_b[12*p +: 12];
        col_pixel[6*g +: 6] = 6'(k);
        // The toggle reaches the first stage 0.05 to 6.40 ns after an edge
        @(posedge clk_tdc);
        #(PERIOD + 0.05 + real'(k) * (PERIOD - 0.1) / real'(OFFSETS - 1) - path);
        edges = 0;
        write_edge = 0;
        waiting_pair = PAIRS * p + (g % COLUMNS) / 2;
        measuring = 1;
        toggle = $realtime;
        #(path);
        col_req[g] = ~col_req[g];

        repeat (12)
          @(posedge clk_tdc);
        measuring = 0;
        if (col_ack[g] !== col_req[g])
          $error("column %0d: no acknowledge", g);
        if (write_edge == 0) begin
          $error("column %0d: request at offset %0d never reached its FIFO", g, k);
        end else begin
          count++;
          if (write_edge > worst)
            worst = write_edge;
          if ((write_time - toggle) / PERIOD > worst_cycles) begin
            worst_cycles = (write_time - toggle) / PERIOD;
            worst_column = g;
            worst_offset = k;
          end
        end
      end

    $display("latency: %0d requests, path %0.3f ns from the pin to the first stage, worst %0d clk_tdc edges and %0.3f cycles from the col_req toggle at the pin to the FIFO write (column %0d, offset %0d)",
             count, path, worst, worst_cycles, worst_column, worst_offset);
    if (count != GLOBAL_COLUMNS * OFFSETS || worst == 0) begin
      $error("%0d of %0d requests measured", count, GLOBAL_COLUMNS * OFFSETS);
      $display("BENCH FAIL");
    end else if (worst_cycles > limit) begin
      $display("latency: request to FIFO write %0.3f cycles, over the limit of %0.2f", worst_cycles, limit);
      $display("BENCH OVER LIMIT");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
