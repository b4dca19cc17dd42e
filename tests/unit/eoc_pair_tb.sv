// Column pair: FIFO across clk_tdc and clk_ser, one-sided resets, marks, stale hits at the FIFO write
module eoc_pair_tb;

  localparam real TDC_HALF = 3.225;
  localparam real SER_HALF = 5.0;
  localparam int  STALE_AGE = 1016;

  logic        clk = 1'b0;
  logic        ser_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ser_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rst_all_n;

  logic        ser_running;
  logic        tdc_running;
  logic [11:0] count_a;
  logic [11:0] gray_a;
  logic [11:0] gray_b;
  logic        ignore_req;
  logic        drop_all;
  logic        mark_load;
  logic        mark_toggle;
  logic        mark_sync;
  logic        mark_seen;
  logic        mark_event;

  logic [1:0]  col_req = 2'b00;
  logic [1:0]  col_ack;
  logic [63:0] lead_phase = '0;
  logic [63:0] trail_phase = '0;
  logic [23:0] lead_gray_a = '0;
  logic [23:0] lead_gray_b = '0;
  logic [23:0] trail_gray_a = '0;
  logic [23:0] trail_gray_b = '0;
  logic [11:0] pixel = '0;

  logic        mask_request = 1'b0;
  logic        mask_column = 1'b0;
  logic [1:0]  mask_word = 2'd0;
  logic [15:0] mask_data = 16'd0;
  logic        mask_done;
  logic        enable_next;
  logic [1:0]  ev_hit;
  logic [1:0]  ev_drop;

  logic        read = 1'b0;
  logic [8:0]  occupancy;
  logic        old_words;
  logic [31:0] read_data;

  // Scoreboard
  logic [30:0] acked [2][$];
  logic [30:0] accepted [2][$];
  int          accepted_marks [2][$];
  int          acked_offset [2][$];
  int          accepted_offset [2][$];
  int          stale_pending [2];
  bit          mark_pending;
  int          acked_edge [2][$];
  int          accepted_edge [2][$];
  int          edge_count;
  int          latency_min = 100;
  int          latency_max;
  bit          latency_phase = 1'b0;
  logic [31:0] model [$];
  int          write_count;
  int          mark_queue [$];
  int          delivered [$];
  int          read_count;
  logic        check_pending;

  logic        last_written;
  int          both_waiting;
  int          words_checked;
  int          old_checked;
  int          hits;
  int          drops;
  int          stale_by_age;
  int          stale_by_marks;
  int          written_near_bound;
  int          timely_written;
  int          max_occupancy;
  int          errors;
  int          gap_max = 2;
  int          read_percent = 80;
  bit          traffic = 1'b1;
  bit          masked_phase = 1'b0;
  int          late_percent = 0;

  always #(TDC_HALF) clk = !clk;

  always @(posedge clk) begin
    edge_count++;
  end

  initial begin
    #1.7;
    forever #(SER_HALF) ser_clk = !ser_clk;
  end

  assign rst_all_n = rst_n || ser_rst_n || ring_rst_n;

  // Surroundings of the pair, as the partition has them
  eoc_sync u_ser_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ser_rst_n),
    .q     (ser_running)
  );

  eoc_sync u_tdc_reset_sync (
    .clk   (ser_clk),
    .rst_n (ser_rst_n),
    .d     (rst_n),
    .q     (tdc_running)
  );

  eoc_timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .ser_running (ser_running),
    .count       (count_a),
    .gray_a      (gray_a),
    .gray_b      (gray_b),
    .ignore_req  (ignore_req),
    .drop_all    (drop_all),
    .mark_load   (mark_load),
    .mark_toggle (mark_toggle)
  );

  eoc_sync3 u_mark_sync (
    .clk   (ser_clk),
    .rst_n (ser_rst_n),
    .d     (mark_toggle),
    .q     (mark_sync)
  );

  assign mark_event = tdc_running && mark_sync != mark_seen;

  always_ff @(posedge ser_clk or negedge ser_rst_n) begin
    if (!ser_rst_n) begin
      mark_seen <= 1'b0;
    end else begin
      mark_seen <= tdc_running && mark_sync;
    end
  end

  eoc_pair dut (
    .clk           (clk),
    .partition_clk (clk),
    .rst_n         (rst_n),
    .rst_all_n     (rst_all_n),
    .scan_en       (1'b0),
    .ser_running   (ser_running),
    .ignore_req    (ignore_req),
    .drop_all      (drop_all),
    .split_low     (6'd17),
    .split_high    (6'd32),
    .col_req       (col_req),
    .col_ack       (col_ack),
    .lead_phase    (lead_phase),
    .trail_phase   (trail_phase),
    .lead_gray_a   (lead_gray_a),
    .lead_gray_b   (lead_gray_b),
    .trail_gray_a  (trail_gray_a),
    .trail_gray_b  (trail_gray_b),
    .pixel         (pixel),
    .mask_request  (mask_request),
    .mask_column   (mask_column),
    .mask_word     (mask_word),
    .mask_data     (mask_data),
    .mask_done     (mask_done),
    .enable_next   (enable_next),
    .mark_load     (mark_load),
    .count_a       (count_a),
    .ev_hit        (ev_hit),
    .ev_drop       (ev_drop),
    .ser_clk       (ser_clk),
    .ser_rst_n     (ser_rst_n),
    .tdc_running   (tdc_running),
    .mark_event    (mark_event),
    .read          (read),
    .occupancy     (occupancy),
    .old_words     (old_words),
    .read_data     (read_data)
  );

  function automatic logic [31:0] phase_code(input logic [4:0] phase);
    logic [31:0] code;
    code = '0;
    for (int i = 0; i < 16; i++) begin
      code[5'(phase - 5'(i))] = 1'b1;
    end
    return code;
  endfunction

  function automatic logic [11:0] to_gray(input logic [11:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  function automatic logic [11:0] to_binary(input logic [11:0] gray);
    logic [11:0] binary;
    for (int i = 0; i < 12; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Periphery
  // Counts are given as A = n and B = n - 1, so that every tap decodes to n
  // with the default split taps. The leading count lies a few periods back,
  // or while late_percent is set, close to the request limit of 1000 periods
  // and past it, so that some hits reach the FIFO on either side of the bound.
  task automatic send_hit(input int k, input bit masked);
    logic [16:0] lead;
    logic [16:0] trail;
    logic [16:0] delta;
    logic [7:0]  tot;
    logic [5:0]  pixel_number;
    int          toggle_edge;
    int          offset;

    if ($urandom_range(1, 100) > late_percent) begin
      offset = $urandom_range(0, 40);
    end else if ($urandom_range(0, 1) == 1) begin
      offset = $urandom_range(985, 998);
    end else begin
      offset = $urandom_range(1000, 1020);
    end
    lead = {to_binary(gray_a) - 12'(offset), 5'($urandom)};
    delta = 17'($urandom_range(0, 9000));
    trail = lead + delta;
    tot = delta[16:5] > 12'd255 ? 8'd255 : delta[12:5];
    if (masked) begin
      pixel_number = 6'($urandom_range(0, 15));
    end else if (masked_phase && k == 0) begin
      pixel_number = 6'($urandom_range(16, 63));
    end else begin
      pixel_number = 6'($urandom);
    end

    pixel[6*k +: 6] = pixel_number;
    lead_phase[32*k +: 32] = phase_code(lead[4:0]);
    trail_phase[32*k +: 32] = phase_code(trail[4:0]);
    lead_gray_a[12*k +: 12] = to_gray(lead[16:5]);
    lead_gray_b[12*k +: 12] = to_gray(lead[16:5] - 12'd1);
    trail_gray_a[12*k +: 12] = to_gray(trail[16:5]);
    trail_gray_b[12*k +: 12] = to_gray(trail[16:5] - 12'd1);
    #1.0;
    col_req[k] = !col_req[k];
    toggle_edge = edge_count;
    wait (col_ack[k] == col_req[k]);
    if (!masked) begin
      acked[k].push_back({pixel_number, tot, lead});
      acked_edge[k].push_back(toggle_edge);
      acked_offset[k].push_back(offset);
    end
  endtask

  for (genvar k = 0; k < 2; k++) begin : g_periphery
    initial begin
      @(posedge rst_n);
      forever begin
        if (!traffic || (latency_phase && k == 1)) begin
          @(posedge clk);
        end else begin
          send_hit(k, masked_phase && k == 0 && $urandom_range(0, 1) == 1);
          #($urandom_range(0, 4000) / 1000.0);
          repeat ($urandom_range(0, gap_max)) @(posedge clk);
        end
      end
    end

    // Acknowledge only for a request, never in reset
    always @(col_ack[k]) begin
      if (!rst_n && rst_all_n) begin
        fail($sformatf("col_ack[%0d] toggled in reset", k));
      end
    end
  end

  // Events in order of acknowledge, and the marks that buffered hits see
  // The mark of the last cycle reaches the hits that were buffered in it,
  // before this cycle's new hits join them.
  always @(negedge clk) begin
    if (mark_pending) begin
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < accepted_marks[k].size(); i++) begin
          accepted_marks[k][i]++;
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      bit front_drop;
      front_drop = ev_drop[k];
      if (ev_drop[k] && stale_pending[k] > 0) begin
        stale_pending[k]--;
        front_drop = 1'b0;
      end
      if (ev_hit[k] && front_drop) begin
        fail("ev_hit and a front-end drop together");
      end
      if (ev_hit[k] || front_drop) begin
        if (acked[k].size() == 0) begin
          fail($sformatf("event on column %0d without a hit", k));
        end else if (ev_hit[k]) begin
          accepted[k].push_back(acked[k].pop_front());
          accepted_edge[k].push_back(acked_edge[k].pop_front());
          accepted_offset[k].push_back(acked_offset[k].pop_front());
          accepted_marks[k].push_back(0);
          hits++;
        end else begin
          void'(acked[k].pop_front());
          void'(acked_edge[k].pop_front());
          void'(acked_offset[k].pop_front());
          drops++;
        end
      end
    end
    mark_pending = rst_n && to_binary(gray_a) % 1024 == 0;
  end

  // A clk_tdc reset loses the hits in the front ends
  always @(negedge rst_n) begin
    for (int k = 0; k < 2; k++) begin
      acked[k].delete();
      accepted[k].delete();
      acked_edge[k].delete();
      accepted_edge[k].delete();
      accepted_marks[k].delete();
      acked_offset[k].delete();
      accepted_offset[k].delete();
      stale_pending[k] = 0;
    end
    write_count = 0;
    mark_queue.delete();
    last_written = 1'b0;
  end

  // FIFO writes in per-column order, alternating when both columns wait.
  // A hit asked for in time that finds the FIFO free is written. Stale hits
  // leave the buffer without a write: an age of STALE_AGE or more against
  // count A in the cycle of the write, or two marks seen.
  always @(posedge dut.gated_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (dut.hit_pop[k] && !dut.write && accepted[k].size() > 0 && accepted_offset[k][0] <= 998
          && edge_count - accepted_edge[k][0] <= 8) begin
        fail($sformatf("column %0d dropped a hit asked for %0d periods after its leading edge",
                       k, accepted_offset[k][0]));
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (dut.hit_pop[k] && !dut.write && accepted[k].size() == 0) begin
        fail($sformatf("column %0d dropped a hit at the FIFO without an accepted hit", k));
      end
      if (dut.hit_pop[k] && accepted[k].size() > 0) begin
        int  age;
        bit  by_age;
        bit  by_marks;
        bit  written;
        age = int'(12'(to_binary(gray_a) - accepted[k][0][16:5]));
        by_age = age >= STALE_AGE;
        by_marks = accepted_marks[k][0] >= 2;
        written = dut.write && dut.u_fifo_ram.write_data[31] == 1'(k);
        if (written && (by_age || by_marks)) begin
          fail($sformatf("column %0d wrote a stale hit: age %0d, %0d marks", k, age, accepted_marks[k][0]));
        end else if (!written && !by_age && !by_marks) begin
          fail($sformatf("column %0d dropped a hit of age %0d with %0d marks", k, age, accepted_marks[k][0]));
        end
        if (written && accepted_offset[k][0] <= 998) begin
          timely_written++;
        end
        if (written && age >= STALE_AGE - 12) begin
          written_near_bound++;
        end
        if (!written) begin
          last_written = 1'(k);
          stale_by_age += int'(by_age);
          stale_by_marks += int'(by_marks && !by_age);
          stale_pending[k]++;
          void'(accepted[k].pop_front());
          void'(accepted_edge[k].pop_front());
          void'(accepted_offset[k].pop_front());
          void'(accepted_marks[k].pop_front());
        end
      end
    end
    if (dut.write) begin
      logic [31:0] word;
      word = dut.u_fifo_ram.write_data;
      if (dut.hit_valid == 2'b11) begin
        both_waiting++;
        if (word[31] == last_written) begin
          fail("pair arbiter did not alternate");
        end
      end
      last_written = word[31];
      if (accepted[word[31]].size() == 0) begin
        fail("FIFO write without an accepted hit");
      end else begin
        int latency;
        latency = edge_count - accepted_edge[word[31]].pop_front();
        if (latency_phase) begin
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
        end
      end
      if (accepted[word[31]].size() == 0) begin
      end else begin
        if (accepted[word[31]][0] != word[30:0]) begin
          fail($sformatf("column %0d wrote %h, expected %h", word[31], word[30:0], accepted[word[31]][0]));
        end
        void'(accepted[word[31]].pop_front());
        void'(accepted_offset[word[31]].pop_front());
        void'(accepted_marks[word[31]].pop_front());
      end
      model.push_back(word);
      write_count++;
    end
  end

  // Marks and clk_ser flushes as the write side sees them
  // In a clk_tdc reset the read side still takes the old words until it
  // sees the reset, so the model is then emptied on the read side.
  always @(posedge clk) begin
    if (!ser_running && rst_n) begin
      model.delete();
      write_count = 0;
      mark_queue.delete();
    end else if (mark_load) begin
      mark_queue.push_back(write_count);
    end
  end

  // Read side
  always @(posedge ser_clk) begin
    #1.0;
    if (!ser_rst_n || !tdc_running) begin
      if (!rst_n) begin
        model.delete();
      end
      read_count = 0;
      delivered.delete();
      check_pending = 1'b0;
      read = 1'b0;
    end else begin
      if (check_pending) begin
        if (model.size() == 0) begin
          fail("read beyond the written words");
        end else begin
          if (read_data !== model[0]) begin
            fail($sformatf("read %h, expected %h", read_data, model[0]));
          end
          void'(model.pop_front());
          words_checked++;
        end
      end
      check_pending = 1'b0;
      if (int'(occupancy) > max_occupancy) begin
        max_occupancy = int'(occupancy);
      end
      if (int'(occupancy) > model.size()) begin
        fail($sformatf("occupancy %0d above the %0d words written", occupancy, model.size()));
      end
      read = occupancy != 9'd0 && $urandom_range(1, 100) <= read_percent;
      if (read) begin
        bit expected_old;
        expected_old = delivered.size() >= 3 && read_count < delivered[delivered.size() - 3];
        if (old_words !== expected_old) begin
          fail($sformatf("old_words %b for word %0d, expected %b", old_words, read_count, expected_old));
        end
        if (expected_old) begin
          old_checked++;
        end
        read_count++;
        check_pending = 1'b1;
      end
      if (mark_event) begin
        if (mark_queue.size() == 0) begin
          fail("mark event without a mark");
        end else begin
          delivered.push_back(mark_queue.pop_front());
        end
      end
    end
  end

  // Reset tasks: assert between edges, release just after an edge of the
  // own clock as the top's reset synchronizer does
  task automatic reset_tdc(input realtime length);
    @(negedge clk);
    rst_n = 1'b0;
    #(length);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic reset_ser(input realtime length);
    @(negedge ser_clk);
    ser_rst_n = 1'b0;
    #(length);
    @(posedge ser_clk);
    #0.5;
    ser_rst_n = 1'b1;
  endtask

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (acked[0].size() == 0 && acked[1].size() == 0 && accepted[0].size() == 0 &&
          accepted[1].size() == 0 && model.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  initial begin
    int hits_before;

    #5.0;
    rst_n = 1'b0;
    ser_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #300.0;
    ring_rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;
      end
      begin
        @(posedge ser_clk);
        #0.5;
        ser_rst_n = 1'b1;
      end
    join

    // Post-reset window: every hit dropped
    repeat (1000) @(posedge clk);
    if (hits != 0 || drops == 0) begin
      fail($sformatf("post-reset window gave %0d hits and %0d drops", hits, drops));
    end
    repeat (40) @(posedge clk);

    // Request to FIFO write of lone hits: seven edges from the toggle
    // Column 1 stops first, and a hit of its own still in flight can hold
    // column 0 back by one cycle, so the count starts 20 cycles later
    latency_phase = 1'b1;
    gap_max = 12;
    repeat (20) @(posedge clk);
    latency_min = 100;
    latency_max = 0;
    repeat (980) @(posedge clk);
    traffic = 1'b0;
    wait_drained();
    latency_phase = 1'b0;
    traffic = 1'b1;
    $display("request to FIFO write: %0d to %0d edges", latency_min, latency_max);
    if (latency_max > 7 || latency_max == 0) begin
      fail($sformatf("request to FIFO write took up to %0d edges", latency_max));
    end

    // Traffic at full column rate, some hits asked for close to 1000 periods
    // after their leading edge or later, which the FIFO takes either side of
    // the bound
    read_percent = 100;
    gap_max = 0;
    late_percent = 30;
    repeat (3000) @(posedge clk);
    late_percent = 0;

    // Stall the reads until the FIFO is full and its words pass three marks.
    // The buffered hits wait over 4096 periods, so only their marks show them
    // stale.
    read_percent = 0;
    gap_max = 3;
    repeat (4400) @(posedge clk);
    if (occupancy != 9'd256) begin
      fail($sformatf("FIFO not full after the stall: %0d", occupancy));
    end
    read_percent = 60;
    repeat (3000) @(posedge clk);

    // Slow reads: words stay about 2600 periods, so they fall between marks
    read_percent = 15;
    gap_max = 1;
    late_percent = 20;
    repeat (9000) @(posedge clk);
    late_percent = 0;
    read_percent = 100;
    repeat (1000) @(posedge clk);

    // Mask write to an idle pair, then hits to masked and unmasked pixels
    traffic = 1'b0;
    wait_drained();
    repeat (10) @(posedge clk);
    #0.5;
    mask_column = 1'b0;
    mask_word = 2'd0;
    mask_data = 16'hffff;
    mask_request = !mask_request;
    repeat (4) @(posedge clk);
    if (mask_done != mask_request) begin
      fail("mask write to an idle pair not acknowledged within four cycles");
    end
    masked_phase = 1'b1;
    traffic = 1'b1;
    hits_before = hits;
    repeat (400) @(posedge clk);
    traffic = 1'b0;
    wait_drained();
    masked_phase = 1'b0;
    @(posedge clk);
    #0.5;
    mask_data = 16'h0000;
    mask_request = !mask_request;
    repeat (4) @(posedge clk);
    if (hits == hits_before) begin
      fail("no unmasked hits during the mask test");
    end
    traffic = 1'b1;

    // clk_ser reset alone with the FIFO full and hits waiting
    read_percent = 0;
    repeat (1200) @(posedge clk);
    if (occupancy != 9'd256) begin
      fail("FIFO not full before the clk_ser reset");
    end
    reset_ser(210.0);
    read_percent = 70;
    repeat (2000) @(posedge clk);

    // clk_tdc reset alone in mid-traffic, with a request held
    read_percent = 20;
    repeat (500) @(posedge clk);
    wait (col_req[0] != col_ack[0]);
    reset_tdc(210.0);
    read_percent = 90;
    repeat (3000) @(posedge clk);

    // Both resets together, then a short run
    fork
      reset_tdc(250.0);
      reset_ser(250.0);
    join
    repeat (1500) @(posedge clk);

    // A clk_ser reset of 4300 periods with hits waiting in the buffers: the
    // marks count on through the reset
    read_percent = 100;
    reset_ser(4300 * 2 * TDC_HALF);
    repeat (2000) @(posedge clk);

    traffic = 1'b0;
    read_percent = 100;
    wait_drained();

    $display("words %0d hits %0d drops %0d old %0d both waiting %0d max occupancy %0d", words_checked,
             hits, drops, old_checked, both_waiting, max_occupancy);
    $display("stale at the write: %0d by age, %0d by marks alone; %0d written within 12 of the bound, %0d asked for in time",
             stale_by_age, stale_by_marks, written_near_bound, timely_written);
    if (words_checked < 2000 || old_checked == 0 || both_waiting == 0 || max_occupancy != 256
        || stale_by_age == 0 || stale_by_marks == 0 || written_near_bound == 0 || timely_written == 0) begin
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
