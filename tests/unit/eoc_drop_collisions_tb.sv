// Drops of one column that meet in one cycle: a stale pop at the FIFO write
// with a hit at E5 on a full buffer, and with the read side's catch-up
module eoc_drop_collisions_tb;

  localparam int COLUMNS = 4;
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
  logic [127:0]          bm_out;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic [7:0]            scan_out;

  int                    sent [COLUMNS];
  int                    delivered [COLUMNS];
  int                    hit_events [COLUMNS];
  int                    drop_events [COLUMNS];
  int                    stale_pops [COLUMNS];
  int                    discards [COLUMNS];
  int                    buffer_collisions [COLUMNS];
  int                    catch_up_collisions [COLUMNS];
  real                   discard_times [COLUMNS][$];
  real                   longest_report;
  int                    errors;
  int                    ready_percent = 0;
  int                    late_percent = 0;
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
    .bm_in            (128'd0),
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

  function automatic logic [11:0] binary_to_gray(input logic [11:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [31:0] phase_code(input logic [4:0] phase);
    logic [31:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      code[5'(phase - 5'(i))] = 1'b1;
    end
    return code;
  endfunction

  // Periphery of one column
  // Both edges sit at tap 20, where the default split taps take count A. A
  // late hit is given a leading count 1100 to 1900 periods back, as if its
  // request had come far past the interface's limit, so the arbiter finds it
  // stale as soon as it chooses it. That lets stale pops come every few
  // cycles instead of once per 1016-period stall.
  task automatic send_hit(input int c);
    logic [11:0] lead_a;
    logic [11:0] lead_b;
    logic [11:0] trail_a;
    logic [11:0] trail_b;
    logic [11:0] back;

    @(posedge clk_tdc);
    #(20.0 * TDC_PERIOD / 32.0);
    lead_a = gray_a_seen;
    lead_b = gray_b_seen;
    repeat ($urandom_range(0, 2)) @(posedge clk_tdc);
    #(20.0 * TDC_PERIOD / 32.0);
    trail_a = gray_a_seen;
    trail_b = gray_b_seen;

    if ($urandom_range(1, 100) <= late_percent) begin
      back = 12'($urandom_range(1100, 1900));
      lead_a = binary_to_gray(gray_to_binary(lead_a) - back);
      lead_b = binary_to_gray(gray_to_binary(lead_b) - back);
      trail_a = binary_to_gray(gray_to_binary(trail_a) - back);
      trail_b = binary_to_gray(gray_to_binary(trail_b) - back);
    end

    col_pixel[6*c +: 6] = 6'($urandom);
    col_lead_phase[32*c +: 32] = phase_code(5'd20);
    col_trail_phase[32*c +: 32] = phase_code(5'd20);
    col_lead_gray_a[12*c +: 12] = lead_a;
    col_lead_gray_b[12*c +: 12] = lead_b;
    col_trail_gray_a[12*c +: 12] = trail_a;
    col_trail_gray_b[12*c +: 12] = trail_b;
    #1.0;
    sent[c]++;
    col_req[c] = !col_req[c];
    wait (col_ack[c] == col_req[c]);
  endtask

  // Column 0 stays idle, so column 1 has pair 0 to itself, and columns 2
  // and 3 share pair 1.
  for (genvar c = 1; c < COLUMNS; c++) begin : g_periphery
    initial begin
      wait (running);
      forever begin
        if (traffic) begin
          in_flight++;
          send_hit(c);
          in_flight--;
        end else begin
          @(posedge clk_tdc);
        end
      end
    end
  end

  // Readout behind a registered ready
  always @(posedge clk_ser) begin
    if (rd_valid && rd_ready) begin
      if ($isunknown(rd_word) || int'(rd_word[36:33]) >= COLUMNS) begin
        fail($sformatf("bad word %h", rd_word));
      end else begin
        delivered[int'(rd_word[36:33])]++;
      end
    end
    rd_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Event strobes
  always @(negedge clk_tdc) begin
    if (rst_tdc_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        hit_events[c] += int'(ev_hit[c]);
        drop_events[c] += int'(ev_drop[c]);
      end
    end
  end

  // Read-side discards, timed from the clk_ser edge that registers them
  always @(negedge clk_ser) begin
    if (rst_ser_n && dut.u_read_side.r2_stale) begin
      discards[int'(dut.u_read_side.r2_column)]++;
      discard_times[int'(dut.u_read_side.r2_column)].push_back($realtime - SER_HALF);
    end
  end

  // Report of each discard on ev_drop
  // The catch-up strobe of this cycle sets ev_drop on the coming edge, and
  // the strobes follow the discards of their column in order.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_report
    always @(negedge clk_tdc) begin
      real cycles;
      if (rst_tdc_n && dut.stale_strobe[c]) begin
        if (discard_times[c].size() == 0) begin
          fail($sformatf("column %0d: catch-up strobe without a discard", c));
        end else begin
          cycles = ($realtime + TDC_PERIOD / 2.0 - discard_times[c].pop_front()) / TDC_PERIOD;
          if (cycles > longest_report) begin
            longest_report = cycles;
          end
          if (cycles > 16.0) begin
            fail($sformatf("column %0d: discard reported on ev_drop after %.2f clk_tdc cycles", c, cycles));
          end
        end
      end
    end
  end

  // Collisions inside the partition
  // Sampled half a cycle ahead of the edge that acts on them. A buffer
  // collision is a hit at E5 that finds the buffer full while the arbiter
  // pops a stale head of the same column. A catch-up collision is a cycle in
  // which the read side's count is ahead and the column reports the stale
  // pop of the edge before.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_probe
    bit stale_pop_before = 1'b0;

    always @(negedge clk_tdc) begin
      bit stale_pop;
      stale_pop = dut.g_pair[c/2].u_pair.hit_pop[c%2] && dut.g_pair[c/2].u_pair.stale;
      if (rst_tdc_n && running) begin
        stale_pops[c] += int'(stale_pop);
        if (stale_pop && dut.g_pair[c/2].u_pair.g_column[c%2].u_column.e4_valid
            && !dut.g_pair[c/2].u_pair.g_column[c%2].u_column.e4_drop
            && !dut.g_pair[c/2].u_pair.g_column[c%2].u_column.masked
            && dut.g_pair[c/2].u_pair.g_column[c%2].u_column.buffer_full) begin
          buffer_collisions[c]++;
        end
        if (stale_pop_before && dut.front_drop[c]
            && dut.g_stale[c].u_stale_drops.emitted != dut.g_stale[c].u_stale_drops.received) begin
          catch_up_collisions[c]++;
        end
      end
      stale_pop_before = stale_pop;
    end
  end

  // Ring write to hop 0, repeated while it comes back busy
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
        repeat (4) @(posedge clk_ring);
      end
    end
    #400.0;
  endtask

  task automatic stop_traffic();
    traffic = 1'b0;
    wait (in_flight == 0);
  endtask

  function automatic int total(input int counts [COLUMNS]);
    int sum;
    sum = 0;
    foreach (counts[c]) begin
      sum += counts[c];
    end
    return sum;
  endfunction

  initial begin
    int natural_pops;
    int buffer_before;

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
    wait (!dut.drop_all);
    repeat (20) @(posedge clk_tdc);
    running = 1'b1;

    // Review case: hits age behind full FIFOs, then the lanes run again
    traffic = 1'b1;
    ready_percent = 0;
    repeat (2600) @(posedge clk_tdc);
    ready_percent = 100;
    repeat (400) @(posedge clk_tdc);
    stop_traffic();
    repeat (600) @(posedge clk_tdc);
    natural_pops = total(stale_pops);

    // Stale pops against hits at E5 on full buffers
    buffer_before = total(buffer_collisions);
    traffic = 1'b1;
    late_percent = 50;
    ready_percent = 4;
    repeat (20000) @(posedge clk_tdc);

    // Stale pops against the read side's catch-up
    ring_write(16'h2002, 16'd40);
    ready_percent = 30;
    repeat (20000) @(posedge clk_tdc);
    stop_traffic();
    ready_percent = 100;
    repeat (4000) @(posedge clk_tdc);

    // Every hit is one word or one drop, and every ev_hit ends in one word,
    // one stale pop or one read-side discard
    for (int c = 0; c < COLUMNS; c++) begin
      $display("column %0d: sent %0d words %0d hits %0d drops %0d stale pops %0d discards %0d collisions %0d at the buffer, %0d with the catch-up",
               c, sent[c], delivered[c], hit_events[c], drop_events[c], stale_pops[c], discards[c],
               buffer_collisions[c], catch_up_collisions[c]);
      if (drop_events[c] != sent[c] - delivered[c]) begin
        fail($sformatf("column %0d: %0d drop events for %0d hits and %0d words", c, drop_events[c], sent[c],
                       delivered[c]));
      end
      if (discard_times[c].size() != 0) begin
        fail($sformatf("column %0d: %0d discards never reported", c, discard_times[c].size()));
      end
      if (hit_events[c] != delivered[c] + stale_pops[c] + discards[c]) begin
        fail($sformatf("column %0d: %0d hit events for %0d words, %0d stale pops and %0d discards", c,
                       hit_events[c], delivered[c], stale_pops[c], discards[c]));
      end
    end
    $display("longest report of a discard on ev_drop %.2f clk_tdc cycles", longest_report);
    $display("stale pops after the stall %0d, buffer collisions %0d (%0d before the late hits), catch-up collisions %0d",
             natural_pops, total(buffer_collisions), buffer_before, total(catch_up_collisions));
    if (natural_pops < 8 || total(buffer_collisions) < 15 || total(catch_up_collisions) < 100) begin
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
    #2ms;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
