// Partition smoke test: hits from every column through to rd_word, ring
// writes of masks, split taps, walk entries and the age limit, event counts,
// Gray counts and the pass-through
module eoc_partition_tb;

  localparam int COLUMNS = 10;
  localparam real TDC_PERIOD = 6.45;
  localparam real SER_HALF = 5.0;
  localparam real RING_HALF = 25.0;
  localparam real ARRIVAL = 2.0;

  logic                  clk_tdc = 1'b0;
  logic                  clk_ser = 1'b0;
  logic                  clk_ring = 1'b0;
  logic                  clk_scan = 1'b0;
  logic                  rst_tdc_n = 1'b1;
  logic                  rst_ser_n = 1'b1;
  logic                  rst_ring_n = 1'b1;

  logic [COLUMNS-1:0]    col_req = '0;
  logic [COLUMNS-1:0]    col_ack;
  logic [32*COLUMNS-1:0] col_lead_phase = '0;
  logic [32*COLUMNS-1:0] col_trail_phase = '0;
  logic [12*COLUMNS-1:0] col_lead_gray_a = '0;
  logic [12*COLUMNS-1:0] col_lead_gray_b = '0;
  logic [12*COLUMNS-1:0] col_trail_gray_a = '0;
  logic [12*COLUMNS-1:0] col_trail_gray_b = '0;
  logic [6*COLUMNS-1:0]  col_pixel = '0;
  logic [11:0]           gray_a;
  logic [11:0]           gray_b;
  logic [11:0]           gray_a_seen;
  logic [11:0]           gray_b_seen;

  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [36:0]           rd_word;
  logic [3:0]            rd_level;
  logic [COLUMNS-1:0]    ev_hit;
  logic [COLUMNS-1:0]    ev_drop;
  logic [127:0]          bm_in = '0;
  logic [127:0]          bm_out;
  logic [127:0]          bm_previous;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic [7:0]            scan_out;

  logic [36:0]           expected [$];
  logic [63:0]           mask [COLUMNS];
  logic [15:0]           walk [256];
  int                    split_low = 17;
  int                    split_high = 32;
  int                    sent [COLUMNS];
  int                    masked_hits [COLUMNS];
  int                    delivered [COLUMNS];
  int                    skipped [COLUMNS];
  int                    hit_events [COLUMNS];
  int                    drop_events [COLUMNS];
  int                    ring_retries;
  int                    early_counts;
  int                    errors;
  int                    ready_percent = 100;
  int                    gap_max = 8;
  int                    tot_max = 40;
  bit                    traffic = 1'b0;
  bit                    running = 1'b0;
  int                    in_flight;

  always #(TDC_PERIOD / 2.0) clk_tdc = !clk_tdc;
  always #(RING_HALF) clk_ring = !clk_ring;
  always #20.0 clk_scan = !clk_scan;

  initial begin
    #3.1;
    forever #(SER_HALF) clk_ser = !clk_ser;
  end

  // Counts as the periphery's latches see them
  always @(gray_a) begin
    gray_a_seen <= #(ARRIVAL) gray_a;
  end

  always @(gray_b) begin
    gray_b_seen <= #(ARRIVAL) gray_b;
  end

  eoc_partition #(
    .COLUMNS (COLUMNS)
  ) dut (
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
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_word          (rd_word),
    .rd_level         (rd_level),
    .ev_hit           (ev_hit),
    .ev_drop          (ev_drop),
    .bm_in            (bm_in),
    .bm_out           (bm_out),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  function automatic logic [11:0] gray_to_binary(input logic [11:0] gray);
    logic [11:0] binary;
    for (int i = 0; i < 12; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [31:0] phase_code(input logic [4:0] phase);
    logic [31:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      code[5'(phase - 5'(i))] = 1'b1;
    end
    return code;
  endfunction

  // Count choice by the split taps
  function automatic logic [16:0] edge_time(input logic [4:0] phase, input logic [11:0] latched_a,
                                            input logic [11:0] latched_b);
    logic [11:0] count;
    if (int'(phase) < split_low) begin
      count = gray_to_binary(latched_b) + 12'd1;
    end else if (int'(phase) < split_high) begin
      count = gray_to_binary(latched_a);
    end else begin
      count = gray_to_binary(latched_b);
    end
    return {count, phase};
  endfunction

  // Periphery of one column: latch both edges, then request
  task automatic send_hit(input int c);
    logic [4:0]  lead_phase;
    logic [4:0]  trail_phase;
    logic [11:0] lead_a;
    logic [11:0] lead_b;
    logic [11:0] trail_a;
    logic [11:0] trail_b;
    logic [11:0] count;
    logic [16:0] lead;
    logic [16:0] trail;
    logic [16:0] width;
    logic [7:0]  tot;
    logic [5:0]  pixel;

    @(posedge clk_tdc);
    #0.01;
    count = gray_to_binary(gray_a);
    lead_phase = 5'($urandom);
    #(lead_phase * TDC_PERIOD / 32.0);
    lead_a = gray_a_seen;
    lead_b = gray_b_seen;
    repeat ($urandom_range(0, tot_max)) @(posedge clk_tdc);
    trail_phase = 5'($urandom);
    #(trail_phase * TDC_PERIOD / 32.0);
    trail_a = gray_a_seen;
    trail_b = gray_b_seen;

    lead = edge_time(lead_phase, lead_a, lead_b);
    trail = edge_time(trail_phase, trail_a, trail_b);
    if (lead[16:5] != count) begin
      early_counts++;
    end
    width = trail - lead;
    tot = width[16:13] != 4'd0 ? 8'd255 : width[12:5];
    pixel = 6'($urandom);

    col_pixel[6*c +: 6] = pixel;
    col_lead_phase[32*c +: 32] = phase_code(lead_phase);
    col_trail_phase[32*c +: 32] = phase_code(trail_phase);
    col_lead_gray_a[12*c +: 12] = lead_a;
    col_lead_gray_b[12*c +: 12] = lead_b;
    col_trail_gray_a[12*c +: 12] = trail_a;
    col_trail_gray_b[12*c +: 12] = trail_b;
    #1.0;
    if (mask[c][pixel]) begin
      masked_hits[c]++;
    end else begin
      expected.push_back({4'(c), pixel, 2'd0, tot, lead - {1'b0, walk[tot]}});
      sent[c]++;
    end
    col_req[c] = !col_req[c];
    wait (col_ack[c] == col_req[c]);
  endtask

  for (genvar c = 0; c < COLUMNS; c++) begin : g_periphery
    initial begin
      wait (running);
      forever begin
        if (traffic) begin
          in_flight++;
          send_hit(c);
          in_flight--;
          repeat ($urandom_range(0, gap_max)) @(posedge clk_tdc);
        end else begin
          @(posedge clk_tdc);
        end
      end
    end
  end

  // Readout behind a registered ready
  // A word must be the oldest waiting hit of its column, or a later one when
  // the hits before it were dropped.
  always @(posedge clk_ser) begin
    if (rd_valid && rd_ready) begin
      int c;
      int index;
      bit found;
      c = int'(rd_word[36:33]);
      index = 0;
      found = 1'b0;
      if (c >= COLUMNS || $isunknown(rd_word)) begin
        fail($sformatf("bad word %h", rd_word));
      end else begin
        while (index < expected.size() && !found) begin
          if (expected[index][36:33] != rd_word[36:33]) begin
            index++;
          end else begin
            if ({rd_word[36:27], rd_word[24:0]} == {expected[index][36:27], expected[index][24:0]}) begin
              found = 1'b1;
              delivered[c]++;
            end else begin
              skipped[c]++;
            end
            expected.delete(index);
          end
        end
        if (!found) begin
          fail($sformatf("word %h of column %0d was never sent", rd_word, c));
        end
      end
    end
    if (rd_level > 4'd15 || $isunknown(rd_level)) begin
      fail("rd_level unknown");
    end
    rd_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Events, Gray counts and pass-through on clk_tdc
  always @(negedge clk_tdc) begin
    if (rst_tdc_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        hit_events[c] += int'(ev_hit[c]);
        drop_events[c] += int'(ev_drop[c]);
      end
    end
    if (scan_out !== 8'd0) begin
      fail("scan_out not tied low");
    end
  end

  always @(negedge clk_tdc) begin
    #0.1;
    if (rst_tdc_n && gray_b !== gray_a) begin
      fail("gray_b does not follow gray_a on the falling edge");
    end
  end

  always @(posedge clk_tdc) begin
    logic [11:0] previous_gray;
    previous_gray = gray_a;
    bm_previous = bm_in;
    #0.1;
    if (rst_tdc_n && running) begin
      if (gray_to_binary(gray_a) != gray_to_binary(previous_gray) + 12'd1) begin
        fail("count A does not count");
      end
      if (bm_out !== bm_previous) begin
        fail("bm_out is not bm_in of the previous cycle");
      end
    end
    bm_in = {$urandom, $urandom, $urandom, $urandom};
  end

  // Ring master: one frame to hop 0, repeated while it comes back busy.
  // Done means accepted, so the task returns only after the 400 ns in which
  // the write takes effect.
  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    logic [7:0] frame [7];
    logic [7:0] status;
    int         attempts;
    frame = '{8'h00, 8'h01, address[15:8], address[7:0], data[15:8], data[7:0], 8'h00};
    attempts = 0;
    status = 8'h00;
    while (status != 8'h01) begin
      attempts++;
      if (attempts > 200) begin
        fail($sformatf("ring write %h never done", address));
        return;
      end
      fork
        begin
          for (int i = 0; i < 7; i++) begin
            @(posedge clk_ring);
            #1.0;
            ring_in_valid = 1'b1;
            ring_in_data = frame[i];
          end
          @(posedge clk_ring);
          #1.0;
          ring_in_valid = 1'b0;
        end
        begin
          int index;
          index = 0;
          while (index < 7) begin
            @(posedge clk_ring);
            if (ring_out_valid) begin
              if (index == 6) begin
                status = ring_out_data;
              end
              index++;
            end
          end
        end
      join
      if (status != 8'h01) begin
        ring_retries++;
        repeat (4) @(posedge clk_ring);
      end
    end
    #400.0;
  endtask

  task automatic wait_quiet();
    traffic = 1'b0;
    wait (in_flight == 0);
    repeat (200) @(posedge clk_ser);
  endtask

  initial begin
    int drops_before;
    int stale_drops;

    for (int c = 0; c < COLUMNS; c++) begin
      mask[c] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      walk[i] = '0;
    end

    #5.0;
    rst_tdc_n = 1'b0;
    rst_ser_n = 1'b0;
    rst_ring_n = 1'b0;
    #400.0;
    fork
      begin
        @(posedge clk_tdc);
        #0.2;
        rst_tdc_n = 1'b1;
      end
      begin
        @(posedge clk_ser);
        #0.2;
        rst_ser_n = 1'b1;
      end
      begin
        @(posedge clk_ring);
        #0.2;
        rst_ring_n = 1'b1;
      end
    join
    running = 1'b1;

    // Hits in the post-reset window are dropped
    traffic = 1'b1;
    repeat (900) @(posedge clk_tdc);
    wait_quiet();
    for (int c = 0; c < COLUMNS; c++) begin
      if (delivered[c] != 0 || drop_events[c] != sent[c]) begin
        fail($sformatf("column %0d: %0d words and %0d drops for %0d hits in the post-reset window",
                       c, delivered[c], drop_events[c], sent[c]));
      end
    end
    repeat (200) @(posedge clk_tdc);

    // Walk entries for the ToT values in use
    for (int i = 0; i <= tot_max + 1; i++) begin
      walk[i] = 16'($urandom);
      ring_write(16'h1000 + 16'(i), walk[i]);
    end

    // Masks on two columns
    mask[3][31:16] = 16'hffff;
    ring_write(16'h0000 + 16'(4 * 3 + 1), 16'hffff);
    mask[8][63:48] = 16'h00ff;
    ring_write(16'h0000 + 16'(4 * 8 + 3), 16'h00ff);
    repeat (20) @(posedge clk_tdc);

    // Traffic at the default split taps
    traffic = 1'b1;
    ready_percent = 80;
    repeat (6000) @(posedge clk_tdc);
    wait_quiet();
    if (early_counts != 0) begin
      fail($sformatf("%0d hits decoded off their count at the default split taps", early_counts));
    end

    // A low split tap takes count A before it has settled
    ring_write(16'h2000, 16'd5);
    split_low = 5;
    traffic = 1'b1;
    repeat (3000) @(posedge clk_tdc);
    wait_quiet();
    ring_write(16'h2000, 16'd40);
    split_low = 32;
    ring_write(16'h2001, 16'd17);
    split_high = 17;
    traffic = 1'b1;
    repeat (2000) @(posedge clk_tdc);
    wait_quiet();
    ring_write(16'h2000, 16'd17);
    split_low = 17;
    ring_write(16'h2001, 16'd32);
    split_high = 32;

    // Age limit: words held back past it become stale drops
    drops_before = 0;
    foreach (drop_events[c]) begin
      drops_before += drop_events[c];
    end
    ring_write(16'h2002, 16'd40);
    traffic = 1'b1;
    ready_percent = 10;
    repeat (4000) @(posedge clk_tdc);
    ready_percent = 100;
    wait_quiet();
    stale_drops = -drops_before;
    foreach (drop_events[c]) begin
      stale_drops += drop_events[c];
    end
    ring_write(16'h2002, 16'hffff);
    traffic = 1'b1;
    ready_percent = 90;
    repeat (2000) @(posedge clk_tdc);
    wait_quiet();
    repeat (500) @(posedge clk_ser);

    // Every unmasked hit is a word or a drop, and masked hits are neither
    for (int c = 0; c < COLUMNS; c++) begin
      foreach (expected[i]) begin
        skipped[c] += int'(expected[i][36:33] == 4'(c));
      end
      $display("column %0d: sent %0d masked %0d words %0d hits %0d drops %0d", c, sent[c], masked_hits[c],
               delivered[c], hit_events[c], drop_events[c]);
      if (delivered[c] + skipped[c] != sent[c] || skipped[c] != drop_events[c]) begin
        fail($sformatf("column %0d: %0d words and %0d skipped against %0d drop events", c, delivered[c],
                       skipped[c], drop_events[c]));
      end
      if (hit_events[c] < delivered[c]) begin
        fail($sformatf("column %0d: fewer hit events than words", c));
      end
    end
    $display("early counts %0d, drops at the low age limit %0d, ring retries %0d", early_counts, stale_drops,
             ring_retries);
    if (masked_hits[3] == 0 || masked_hits[8] == 0 || early_counts == 0 || stale_drops < 100) begin
      fail("too little coverage");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
