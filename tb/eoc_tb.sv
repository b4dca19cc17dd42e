// Self-checking top-level testbench of eoc_top
`timescale 1ns / 1ps

module eoc_tb;
  import eoc_tb_pkg::*;
  import eoc_scoreboard_pkg::*;

  localparam realtime SER_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int ERROR_LIMIT = 20;

  // Clocks and resets
  logic clk_tdc;
  logic clk_ser;
  logic clk_ring;
  logic clk_scan;
  logic tdc_sample;
  logic ser_sample;
  logic ring_sample;
  logic scan_sample;
  logic master_clk;
  logic master_sample;
  bit functional_clocks = 1'b1;
  logic rst_tdc_n;
  logic rst_ser_n;
  logic rst_ring_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // Column side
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

  // Lanes, pass-through and ring
  logic [79:0] lane_data;
  logic [1:0] lane_valid;
  logic [1:0] lane_ready;
  logic [127:0] bm_in;
  logic [127:0] bm_out;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  eoc_top dut (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (rst_tdc_n),
    .rst_ser_n        (rst_ser_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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
    .lane_ready       (lane_ready),
    .bm_in            (bm_in),
    .bm_out           (bm_out),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  eoc_periphery periphery (
    .clk_tdc          (clk_tdc),
    .rst_tdc_n        (rst_tdc_n),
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
    .gray_b           (gray_b)
  );

  eoc_lane_receiver lanes (
    .clk_ser    (clk_ser),
    .ser_sample (ser_sample),
    .rst_ser_n  (rst_ser_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready)
  );

  // The ring master follows clk_scan while test_mode selects it
  assign master_clk = test_mode ? clk_scan : clk_ring;
  assign master_sample = test_mode ? scan_sample : ring_sample;

  eoc_ring_master ring (
    .clk_ring       (master_clk),
    .ring_sample    (master_sample),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  eoc_scoreboard scoreboard;
  eoc_hit_source source;
  string test_name;
  realtime tdc_period;
  realtime watchdog_limit;
  bit started = 1'b0;
  bit output_checks;

  always @(negedge rst_tdc_n)
    if (scoreboard != null)
      scoreboard.tdc_reset_fell();

  always @(posedge rst_tdc_n)
    if (scoreboard != null)
      scoreboard.tdc_reset_rose();

  always @(negedge rst_ser_n)
    if (scoreboard != null)
      scoreboard.ser_reset_fell();

  always @(posedge rst_ser_n)
    if (scoreboard != null)
      scoreboard.ser_reset_rose();

  // Clocks, each with a strobe just before its rising edge
  // The functional clocks stop low while functional_clocks is 0
  initial begin
    clk_tdc = 1'b0;
    tdc_sample = 1'b0;
    wait (started);
    #0.37;
    forever begin
      #(tdc_period / 2.0 - 0.1);
      tdc_sample = functional_clocks;
      #0.1;
      clk_tdc = functional_clocks;
      tdc_sample = 1'b0;
      #(tdc_period / 2.0);
      clk_tdc = 1'b0;
    end
  end

  // clk_scan reaches only the clock muxes while test_mode is 0
  initial begin
    clk_scan = 1'b0;
    scan_sample = 1'b0;
    wait (started);
    #3.1;
    forever begin
      #(SCAN_PERIOD / 2.0 - 0.1);
      scan_sample = 1'b1;
      #0.1;
      clk_scan = 1'b1;
      scan_sample = 1'b0;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
    end
  end

  initial begin
    clk_ser = 1'b0;
    ser_sample = 1'b0;
    wait (started);
    #(real'($urandom % 9000) / 1000.0 + 0.5);
    forever begin
      #(SER_PERIOD / 2.0 - 0.1);
      ser_sample = functional_clocks;
      #0.1;
      clk_ser = functional_clocks;
      ser_sample = 1'b0;
      #(SER_PERIOD / 2.0);
      clk_ser = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    ring_sample = 1'b0;
    wait (started);
    #(real'($urandom % 45000) / 1000.0 + 1.0);
    forever begin
      #(RING_PERIOD / 2.0 - 0.1);
      ring_sample = functional_clocks;
      #0.1;
      clk_ring = functional_clocks;
      ring_sample = 1'b0;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
    end
  end

  // Partitions of lane 0's words, in order, while a test asks for them
  bit record_lane = 1'b0;
  int lane_partitions[$];

  // Hits to the scoreboard first, then the words of this cycle
  always @(posedge clk_ser) begin
    while (periphery.accepted.size() > 0)
      scoreboard.add_hit(periphery.accepted.pop_front());
    while (lanes.words.size() > 0) begin
      lane_word_t taken;
      taken = lanes.words.pop_front();
      if (record_lane && taken.lane == 0)
        lane_partitions.push_back(int'(taken.word[38:37]));
      scoreboard.check_word(taken);
    end
  end

  // Watchdog and error limit
  initial begin
    wait (started);
    #(watchdog_limit);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_limit));
    finish_bench();
  end

  always @(posedge clk_ring)
    if (started && error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end

  task automatic finish_bench();
    $display("RESULT %s: %0d words checked, %0d lost, %0d acknowledges timed, oldest word %0.0f periods",
             test_name, scoreboard.words_checked, scoreboard.words_lost, periphery.checked_acks,
             scoreboard.oldest_delivered_age);
    $display("FIGURE cycles %0d", periphery.edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Count and pass-through checks, just before each clk_tdc edge
  longint tdc_cycle;
  longint tdc_rise_cycle;
  realtime tdc_fall_time;
  logic [11:0] previous_count;
  bit count_seen;
  logic [127:0] bm_history[8];

  always @(negedge rst_tdc_n)
    tdc_fall_time = $realtime;

  always @(posedge rst_tdc_n)
    tdc_rise_cycle = tdc_cycle;

  always @(posedge clk_tdc) begin
    #1.0;
    bm_in = {$urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge tdc_sample) begin
    logic [11:0] count;
    tdc_cycle++;
    bm_history[tdc_cycle % 8] = bm_in;
    if (output_checks) begin
      count = gray_to_binary(gray_a[11:0]);
      if ($isunknown({gray_a, gray_b, col_ack, bm_out, ring_out_valid, lane_valid}))
        fail($sformatf("unknown outputs: gray_a %h gray_b %h col_ack %h lane_valid %b ring_out_valid %b", gray_a,
                       gray_b, col_ack, lane_valid, ring_out_valid));
      for (int p = 1; p < PARTITIONS; p++)
        if (gray_a[12*p +: 12] !== gray_a[11:0] || gray_b[12*p +: 12] !== gray_b[11:0])
          fail($sformatf("partition %0d counts %h/%h differ from partition 0 %h/%h", p, gray_a[12*p +: 12],
                         gray_b[12*p +: 12], gray_a[11:0], gray_b[11:0]));
      if (!rst_tdc_n) begin
        if ($realtime > tdc_fall_time + 0.2 && (gray_a !== '0 || gray_b !== '0 || bm_out !== '0))
          fail($sformatf("counts %h/%h or pass-through not cleared in reset", gray_a[11:0], gray_b[11:0]));
      end else begin
        if (count_seen && count != previous_count + 12'd1
            && !(count == previous_count && tdc_cycle <= tdc_rise_cycle + 4))
          fail($sformatf("count A went from %0d to %0d", previous_count, count));
        if (gray_b[11:0] !== gray_a[11:0])
          fail($sformatf("count B %h does not follow count A %h", gray_b[11:0], gray_a[11:0]));
        if (tdc_cycle > tdc_rise_cycle + 8 && bm_out !== bm_history[(tdc_cycle - 5) % 8])
          fail($sformatf("bm_out %h, expected %h", bm_out, bm_history[(tdc_cycle - 5) % 8]));
      end
      previous_count = count;
      count_seen = 1;
    end
  end

  // Traffic sources
  logic [GLOBAL_COLUMNS-1:0] hot_columns;
  logic [GLOBAL_COLUMNS-1:0] background_columns;
  realtime background_interval;

  always @(posedge clk_tdc)
    if (started)
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        if (hot_columns[g] && periphery.queue_count[g] < 2)
          periphery.push(g, source.random_hit());

  initial begin
    wait (started);
    forever begin
      if (background_interval > 0 && background_columns != '0) begin
        int g;
        g = $urandom % GLOBAL_COLUMNS;
        while (!background_columns[g])
          g = (g + 1) % GLOBAL_COLUMNS;
        if (periphery.queue_count[g] < 4)
          periphery.push(g, source.random_hit());
        #(background_interval * (0.5 + real'($urandom % 1000) / 1000.0));
      end else begin
        @(posedge clk_tdc);
      end
    end
  end

  task automatic stop_traffic();
    hot_columns = '0;
    background_columns = '0;
    background_interval = 0;
  endtask

  task automatic push_hits(input int g, input int count);
    repeat (count)
      periphery.push(g, source.random_hit());
  endtask

  task automatic wait_tdc(input int cycles);
    repeat (cycles)
      @(posedge clk_tdc);
  endtask

  task automatic wait_ser(input int cycles);
    repeat (cycles)
      @(posedge clk_ser);
  endtask

  // Resets
  task automatic reset_pin(input int which, input realtime length);
    case (which)
      0: rst_tdc_n = 1'b0;
      1: rst_ser_n = 1'b0;
      default: begin
        rst_ring_n = 1'b0;
        ring.abort();
      end
    endcase
    #(length);
    case (which)
      0: rst_tdc_n = 1'b1;
      1: rst_ser_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  // All three low clears col_ack, so the periphery starts again from zero
  task automatic reset_all(input realtime length);
    int order[3];
    periphery.all_reset = 1;
    rst_tdc_n = 1'b0;
    rst_ser_n = 1'b0;
    rst_ring_n = 1'b0;
    ring.abort();
    #(length);
    if (col_ack !== '0)
      fail($sformatf("col_ack %h not cleared by all three resets", col_ack));
    periphery.reset_columns();
    #(real'($urandom % 20000) / 1000.0);
    order[0] = $urandom % 3;
    order[1] = (order[0] + 1 + $urandom % 2) % 3;
    order[2] = 3 - order[0] - order[1];
    for (int i = 0; i < 3; i++) begin
      case (order[i])
        0: rst_tdc_n = 1'b1;
        1: rst_ser_n = 1'b1;
        default: rst_ring_n = 1'b1;
      endcase
      if (i == 0)
        periphery.all_reset = 0;
      #(real'($urandom % 30000) / 1000.0);
    end
  endtask

  // Quiet block: nothing left to present and no word for a while
  task automatic wait_quiet();
    realtime limit;
    realtime last_change;
    longint last_taken;
    limit = $realtime + 300000.0;
    while (periphery.pending_total() > 0 && $realtime < limit)
      @(posedge clk_ser);
    last_taken = lanes.taken_total;
    last_change = $realtime;
    while ($realtime - last_change < 4000.0 && $realtime < limit) begin
      @(posedge clk_ser);
      if (lanes.taken_total != last_taken) begin
        last_taken = lanes.taken_total;
        last_change = $realtime;
      end
      if (scoreboard.waiting_total() == 0 && $realtime - last_change > 1000.0)
        break;
    end
    if ($realtime >= limit)
      fail("the block never went quiet");
    wait_ser(4);
  endtask

  task automatic check_counters(input logic [GLOBAL_COLUMNS-1:0] columns, input bit wide);
    ring.read_counters(columns, wide);
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      if (columns[g])
        scoreboard.check_counters(g, ring.counter_hits[g], ring.counter_drops[g], wide);
  endtask

  // End of a phase: every word in, the rest lost, counters against our counts
  task automatic settle(input logic [GLOBAL_COLUMNS-1:0] columns, input bit wide);
    wait_quiet();
    scoreboard.drain();
    #500.0;
    check_counters(columns, wide);
  endtask

  function automatic logic [GLOBAL_COLUMNS-1:0] used_columns();
    logic [GLOBAL_COLUMNS-1:0] columns;
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      columns[g] = scoreboard.offered[g] + scoreboard.masked[g] > 0;
    return columns;
  endfunction

  // Shared steps of the tests
  function automatic int global_column(input int p, input int c);
    return p * COLUMNS + c;
  endfunction

  task automatic wait_window();
    while (periphery.edge_count < periphery.tdc_release_edge + 1060)
      @(posedge clk_tdc);
  endtask

  task automatic write_mask(input int g, input int word, input logic [15:0] data);
    scoreboard.mask_begin(g, word, data);
    ring.write(g / COLUMNS, ADDRESS_MASK + 16'(4 * (g % COLUMNS) + word), data);
    scoreboard.mask_done(g);
    #400.0;
    scoreboard.set_mask(g, word, data);
  endtask

  task automatic write_split(input int p, input bit high, input logic [15:0] data);
    ring.write(p, high ? ADDRESS_SPLIT_HIGH : ADDRESS_SPLIT_LOW, data);
    #400.0;
    scoreboard.set_split(p, high, data);
  endtask

  task automatic write_age_limit(input int p, input logic [15:0] data);
    ring.write(p, ADDRESS_AGE_LIMIT, data);
    #400.0;
    scoreboard.set_age_limit(p, data);
  endtask

  // The same walk entries in every partition, frames interleaved over the partitions
  task automatic load_walk(input int entries[$], input logic [15:0] values[$], input bit traffic);
    foreach (entries[i])
      for (int p = 0; p < PARTITIONS; p++) begin
        ring.batch_hops.push_back(p);
        ring.batch_addresses.push_back(ADDRESS_WALK + 16'(entries[i]));
        ring.batch_values.push_back(values[i]);
        if (traffic)
          scoreboard.walk_begin(p, entries[i], values[i]);
      end
    ring.write_batch();
    foreach (entries[i])
      for (int p = 0; p < PARTITIONS; p++)
        if (traffic)
          scoreboard.walk_done(p, entries[i]);
    if (!traffic) begin
      #400.0;
      foreach (entries[i])
        for (int p = 0; p < PARTITIONS; p++)
          scoreboard.walk_set(p, entries[i], values[i]);
    end
  endtask

  task automatic expect_status(input int hop, input logic [7:0] command, input logic [15:0] address,
                               input logic [15:0] data, input logic [7:0] status_expected, input string what);
    logic [7:0] status;
    logic [15:0] ignored;
    ring.exchange(hop, command, address, data, status, ignored);
    if (status !== status_expected)
      fail($sformatf("%s: status %h, expected %h", what, status, status_expected));
  endtask

  task automatic read_status(input int p, output logic [15:0] value);
    ring.read(p, ADDRESS_STATUS, value);
    if (value[15:5] !== '0)
      fail($sformatf("STATUS of partition %0d reads %h", p, value));
  endtask

  function automatic logic [GLOBAL_COLUMNS-1:0] pair_columns(input int p, input int pair);
    logic [GLOBAL_COLUMNS-1:0] columns;
    columns = '0;
    columns[global_column(p, 2 * pair)] = 1'b1;
    columns[global_column(p, 2 * pair + 1)] = 1'b1;
    return columns;
  endfunction

  // Lane stall ends: the output buffers may still hold old words
  task automatic release_lanes();
    scoreboard.stall_exempt_until = $realtime + 800.0;
    scoreboard.stall_exempt_words = 0;
    lanes.set_ready(0, 1, 100);
    lanes.set_ready(1, 1, 100);
  endtask

  task automatic check_exempt_words();
    if (scoreboard.stall_exempt_words > 4 * PARTITIONS + 4)
      fail($sformatf("%0d old words delivered after a stall, more than the output buffers hold",
                     scoreboard.stall_exempt_words));
  endtask

  // Hot spot on both sides of the boundary between partitions 1 and 2
  task automatic test_workload();
    int entries[$];
    logic [15:0] values[$];
    logic [GLOBAL_COLUMNS-1:0] hot;
    longint words_before;
    longint quarter_before[PAIRS][4];
    int figure;
    longint hot_words;
    longint hot_full;

    for (int i = 0; i < 8; i++) begin
      entries.push_back(i * 31 % 256);
      values.push_back(16'($urandom));
    end
    load_walk(entries, values, 0);
    wait_window();

    hot = '0;
    for (int c = 6; c < 10; c++)
      hot[global_column(1, c)] = 1'b1;
    for (int c = 0; c < 4; c++)
      hot[global_column(2, c)] = 1'b1;
    periphery.random_answer = 1;
    hot_columns = hot;
    background_columns = '0;
    foreach (background_columns[g])
      if (!hot[g] && (g % COLUMNS) % 4 == 1)
        background_columns[g] = 1'b1;
    background_interval = 60.0;

    // Fill, then count the words taken at the next 2000 edges
    #14000.0;
    @(posedge clk_ser);
    words_before = lanes.taken_total;
    quarter_before = scoreboard.quarter_count;
    wait_ser(2000);
    figure = int'((lanes.taken_total - words_before) / 2);
    $display("hot spot: %0d words in 2000 cycles", lanes.taken_total - words_before);
    $display("FIGURE hotspot_words_per_kcycle %0d", figure);
    if (figure < 2000)
      fail($sformatf("hot spot gave %0d words per 1000 cycles", figure));

    hot_words = 0;
    hot_full = 0;
    for (int g = 0; g < GLOBAL_COLUMNS; g += 2)
      if (hot[g])
        for (int q = 0; q < 4; q++) begin
          hot_words += scoreboard.quarter_count[g / 2][q] - quarter_before[g / 2][q];
          if (q == 3)
            hot_full += scoreboard.quarter_count[g / 2][q] - quarter_before[g / 2][q];
        end
    $display("hot pairs: %0d of %0d words read from a FIFO in its top quarter", hot_full, hot_words);
    if (hot_words == 0 || hot_full * 10 < hot_words * 9)
      fail("the hot FIFOs were not seen full");

    stop_traffic();
    settle(hot | (background_columns & pair_columns(0, 0)) | pair_columns(3, 4), 0);
  endtask

  // One column at one hit every four cycles with the slowest answer
  task automatic test_rate();
    int g;
    realtime first;
    realtime previous;
    realtime interval;
    int intervals;
    int wrong;

    wait_window();
    periphery.random_answer = 0;
    periphery.answer = 5.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      g = global_column(p, 3 + 2 * p);
      push_hits(g, 120);
      @(col_ack[g]);
      @(col_ack[g]);
      first = $realtime;
      previous = first;
      intervals = 0;
      wrong = 0;
      repeat (118) begin
        @(col_ack[g]);
        interval = $realtime - previous;
        previous = $realtime;
        intervals++;
        if (interval > 4.0 * tdc_period + 0.01 || interval < 4.0 * tdc_period - 0.01)
          wrong++;
      end
      $display("column %0d: %0d hits in %0.2f cycles each", g, intervals, (previous - first) / intervals / tdc_period);
      if (wrong > 0)
        fail($sformatf("column %0d: %0d of %0d hit intervals were not four cycles", g, wrong, intervals));
    end

    // Both columns of a pair together
    g = global_column(2, 6);
    push_hits(g, 80);
    push_hits(g + 1, 80);
    first = $realtime;
    while (periphery.queue_count[g] > 0 || periphery.queue_count[g + 1] > 0)
      @(posedge clk_tdc);
    $display("pair of columns %0d and %0d: 80 hits each in %0.1f cycles", g, g + 1, ($realtime - first) / tdc_period);
    if ($realtime - first > 80.0 * 4.0 * tdc_period + 10.0 * tdc_period)
      fail("a pair at full rate fell below one hit every four cycles per column");
    settle(used_columns(), 1);
  endtask

  // Every split tap with the counts at both ends of their window
  task automatic test_taps();
    int taps[9] = '{0, 11, 12, 15, 16, 17, 27, 28, 31};
    realtime arrivals[2] = '{0.5, 3.0};

    wait_window();
    periphery.random_answer = 1;
    foreach (arrivals[a]) begin
      periphery.arrival = arrivals[a];
      for (int p = 0; p < PARTITIONS; p++)
        for (int i = 0; i < 9; i++) begin
          stimulus_t stimulus;
          int g;
          g = global_column(p, (i + 3 * p + a) % COLUMNS);
          stimulus = source.make($urandom % 64, taps[i], taps[(i + 4) % 9], $urandom % 300);
          periphery.push(g, stimulus);
          stimulus = source.make($urandom % 64, taps[i], taps[(i + 7) % 9], $urandom % 12);
          stimulus.lead_bubble = (taps[i] + 24) % 32;
          stimulus.trail_bubble = (taps[(i + 7) % 9] + 9) % 32;
          periphery.push(g, stimulus);
        end
      wait_quiet();
    end

    // Other split taps: the block must follow the registers
    periphery.arrival = 1.8;
    write_split(0, 0, 16'd12);
    write_split(0, 1, 16'd28);
    write_split(1, 0, 16'd0);
    write_split(1, 1, 16'd32);
    write_split(2, 0, 16'h003f);
    write_split(2, 1, 16'h0030);
    write_split(3, 0, 16'd5);
    write_split(3, 1, 16'd20);
    for (int p = 0; p < PARTITIONS; p++)
      for (int tap = 0; tap < 32; tap++)
        periphery.push(global_column(p, tap % COLUMNS), source.make($urandom % 64, tap, 31 - tap, $urandom % 20));
    wait_quiet();
    for (int p = 0; p < PARTITIONS; p++) begin
      write_split(p, 0, 16'd17);
      write_split(p, 1, 16'd32);
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 9; i++)
        periphery.push(global_column(p, 9 - i), source.make($urandom % 64, taps[i], taps[8 - i], $urandom % 20));

    // Every column, each tap clean and each correctable zero inside a run, on either code. The leading
    // tap equals the trailing one, so a trailing edge decoded early lowers the ToT.
    for (int round = 0; round < 96; round++) begin
      int tap;
      int run_end;
      tap = round % 32;
      run_end = tap + 8 > 31 ? 31 : tap + 8;
      for (int g = 0; g < GLOBAL_COLUMNS; g++) begin
        stimulus_t stimulus;
        if (round >= 64 || tap >= 30) begin
          stimulus = source.make($urandom % 64, tap, tap, 1 + $urandom % 20);
        end else begin
          stimulus = source.make($urandom % 64, run_end, run_end, 1 + $urandom % 20);
          if (round < 32)
            stimulus.trail_bubble = tap;
          else
            stimulus.lead_bubble = tap;
        end
        periphery.push(g, stimulus);
      end
      #250.0;
    end
    settle(used_columns(), 0);
  endtask

  // Ring answers that change nothing
  task automatic check_ring_errors();
    logic [8*12-1:0] bytes;
    int tag;
    logic [7:0] status;
    logic [15:0] data;
    logic [15:0] value;

    expect_status(0, COMMAND_READ, ADDRESS_MASK, 16'h0000, STATUS_ERROR, "read of MASK");
    expect_status(1, COMMAND_READ, ADDRESS_WALK + 16'd3, 16'h0000, STATUS_ERROR, "read of WALK");
    expect_status(2, COMMAND_READ, ADDRESS_SPLIT_LOW, 16'h0000, STATUS_ERROR, "read of SPLIT_LOW");
    expect_status(3, COMMAND_READ, ADDRESS_AGE_LIMIT, 16'h0000, STATUS_ERROR, "read of AGE_LIMIT");
    expect_status(1, COMMAND_WRITE, ADDRESS_STATUS, 16'h0001, STATUS_ERROR, "write of STATUS");
    expect_status(2, COMMAND_SNAPSHOT, 16'h0000, 16'h0000, STATUS_ERROR, "snapshot to a partition");
    expect_status(3, 8'h07, ADDRESS_MASK, 16'hffff, STATUS_ERROR, "unknown command");
    expect_status(0, COMMAND_WRITE, 16'(4 * COLUMNS), 16'hffff, STATUS_ERROR, "mask of a column past the last");
    expect_status(1, COMMAND_WRITE, 16'h3000, 16'hffff, STATUS_ERROR, "unknown partition address");
    expect_status(TOP_HOP, COMMAND_WRITE, 16'h0000, 16'h0000, STATUS_ERROR, "write to the top");
    expect_status(TOP_HOP, COMMAND_READ, 16'h0102, 16'h0000, STATUS_ERROR, "unknown top address");
    expect_status(TOP_HOP, COMMAND_SNAPSHOT, 16'(GLOBAL_COLUMNS), 16'h0000, STATUS_ERROR, "snapshot past the columns");
    expect_status(TOP_HOP, COMMAND_SNAPSHOT, 16'h0080, 16'h0000, STATUS_ERROR, "snapshot of an unknown kind");
    expect_status(5, COMMAND_WRITE, ADDRESS_MASK, 16'hffff, STATUS_NONE, "hop past the top");
    expect_status(200, COMMAND_READ, ADDRESS_STATUS, 16'h0000, STATUS_NONE, "hop far past the top");
    for (int p = 0; p < PARTITIONS; p++) begin
      read_status(p, value);
      if (value !== 16'h0000)
        fail($sformatf("STATUS of idle partition %0d reads %h", p, value));
    end

    // Runs of other lengths, one holding a mask write of column 1 of partition 0
    bytes = '0;
    bytes[71:0] = {8'h5a, 8'h00, 8'h00, 8'hff, 8'hff, 8'h04, 8'h00, COMMAND_WRITE, 8'h00};
    ring.send_run(9, bytes, tag);
    ring.wait_result(tag, status, data);
    ring.send_run(6, bytes, tag);
    ring.wait_result(tag, status, data);
    ring.send_run(3, bytes, tag);
    ring.wait_result(tag, status, data);
  endtask

  function automatic logic [15:0] mask_pattern(input int g);
    return 16'h8001 | 16'(1 << (g % COLUMNS + 3 * (g / COLUMNS)) % 14 + 1);
  endfunction

  // Masks written to idle pairs, then hits on masked and unmasked pixels
  task automatic test_masks();
    int columns[4];
    int words[4];
    logic [15:0] patterns[4] = '{16'h0f0f, 16'h8001, 16'hffff, 16'h0100};

    check_ring_errors();
    wait_window();
    periphery.random_answer = 1;
    columns[0] = global_column(0, 2);
    columns[1] = global_column(1, 7);
    columns[2] = global_column(2, 4);
    columns[3] = global_column(3, 9);
    words = '{1, 0, 3, 2};
    for (int i = 0; i < 4; i++)
      write_mask(columns[i], words[i], patterns[i]);

    // Every pixel of the masked columns, and of the unmasked column 1 of partition 0
    for (int pixel = 0; pixel < 64; pixel++) begin
      for (int i = 0; i < 4; i++)
        periphery.push(columns[i], source.make(pixel, $urandom % 32, $urandom % 32, 1 + $urandom % 20));
      periphery.push(global_column(0, 1), source.make(pixel, $urandom % 32, $urandom % 32, 1 + $urandom % 20));
    end
    wait_quiet();

    // New masks on the same columns
    write_mask(columns[0], words[0], 16'h0000);
    write_mask(columns[2], words[2], 16'h00ff);
    write_mask(columns[1], 2, 16'haaaa);
    write_mask(columns[3], 3, 16'h8000);
    for (int pixel = 0; pixel < 64; pixel++)
      for (int i = 0; i < 4; i++)
        periphery.push(columns[i], source.make(pixel, $urandom % 32, $urandom % 32, $urandom % 20));
    settle(used_columns(), 0);
    for (int i = 0; i < 4; i++)
      if (scoreboard.masked[columns[i]] == 0)
        fail($sformatf("no hit of column %0d was masked", columns[i]));

    // Masks of several words and columns and both split taps of partition 1, sent back to back
    begin
      int targets[4];
      int masked_before[4];
      targets[0] = global_column(1, 0);
      targets[1] = global_column(1, 5);
      targets[2] = global_column(1, 9);
      targets[3] = global_column(1, 7);
      foreach (targets[i])
        masked_before[i] = scoreboard.masked[targets[i]];
      ring.batch_hops = '{1, 1, 1, 1, 1, 1, 1};
      ring.batch_addresses = '{ADDRESS_MASK + 16'(4 * 0 + 0), ADDRESS_MASK + 16'(4 * 0 + 3), ADDRESS_SPLIT_LOW,
                               ADDRESS_MASK + 16'(4 * 5 + 1), ADDRESS_SPLIT_HIGH, ADDRESS_MASK + 16'(4 * 9 + 2),
                               ADDRESS_MASK + 16'(4 * 7 + 2)};
      ring.batch_values = '{16'h00ff, 16'hf000, 16'd16, 16'h0ff0, 16'd31, 16'h3c3c, 16'h0000};
      ring.write_batch();
      #400.0;
      scoreboard.set_mask(targets[0], 0, 16'h00ff);
      scoreboard.set_mask(targets[0], 3, 16'hf000);
      scoreboard.set_split(1, 0, 16'd16);
      scoreboard.set_mask(targets[1], 1, 16'h0ff0);
      scoreboard.set_split(1, 1, 16'd31);
      scoreboard.set_mask(targets[2], 2, 16'h3c3c);
      scoreboard.set_mask(targets[3], 2, 16'h0000);
      for (int pixel = 0; pixel < 64; pixel++)
        foreach (targets[i])
          periphery.push(targets[i], source.make(pixel, $urandom % 32, $urandom % 32, $urandom % 20));
      settle(used_columns(), 0);
      for (int i = 0; i < 3; i++)
        if (scoreboard.masked[targets[i]] == masked_before[i])
          fail($sformatf("no hit of column %0d was masked after the writes back to back", targets[i]));
    end

    // One mask word on every column, then every pixel of every column
    for (int c = 0; c < COLUMNS; c++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ring.batch_hops.push_back(p);
        ring.batch_addresses.push_back(ADDRESS_MASK + 16'(4 * c + (c + p) % 4));
        ring.batch_values.push_back(mask_pattern(global_column(p, c)));
      end
      ring.write_batch();
    end
    #400.0;
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      scoreboard.set_mask(g, (g % COLUMNS + g / COLUMNS) % 4, mask_pattern(g));
    for (int pixel = 0; pixel < 64; pixel++) begin
      for (int g = 0; g < GLOBAL_COLUMNS; g++)
        periphery.push(g, source.make(pixel, $urandom % 32, $urandom % 32, $urandom % 20));
      #250.0;
    end
    settle(used_columns(), 0);
  endtask

  // Walk-table writes during traffic, and the refusals around resets
  task automatic test_walk();
    int entries[$];
    logic [15:0] values[$];
    logic [15:0] value;
    logic [7:0] status;
    logic [15:0] ignored;
    logic [GLOBAL_COLUMNS-1:0] checked;
    int busy_seen;
    bit clearing_seen;
    int tries;

    wait_window();
    periphery.random_answer = 1;
    source.tot_choices = '{3, 7, 12, 200, 255};
    hot_columns = pair_columns(0, 0) | pair_columns(2, 3);
    foreach (background_columns[g])
      background_columns[g] = g % 3 == 1;
    background_interval = 30.0;
    #3000.0;
    for (int round = 0; round < 12; round++) begin
      entries = '{source.tot_choices[round % 5]};
      values = '{16'($urandom)};
      load_walk(entries, values, 1);
      #(200.0 + real'($urandom % 400));
    end
    stop_traffic();
    checked = pair_columns(0, 0) | pair_columns(2, 3) | pair_columns(1, 0) | pair_columns(3, 2);
    settle(checked, 0);

    // Partition 1 alone at one word a cycle, so that every walk write must steal a read slot
    source.tot_choices = '{4, 9, 13};
    hot_columns = pair_columns(1, 1) | pair_columns(1, 3);
    #2000.0;
    for (int round = 0; round < 4; round++) begin
      int entry;
      logic [15:0] walk_value;
      entry = source.tot_choices[round % 3];
      walk_value = 16'($urandom);
      scoreboard.walk_begin(1, entry, walk_value);
      ring.write(1, ADDRESS_WALK + 16'(entry), walk_value);
      scoreboard.walk_done(1, entry);
      #2500.0;
    end
    stop_traffic();
    settle(pair_columns(1, 1) | pair_columns(1, 3), 0);

    // Writes to an idle partition finish at once, so the second one is taken too
    ring.write(1, ADDRESS_WALK + 16'd4, 16'h0b0b);
    ring.write(1, ADDRESS_WALK + 16'd9, 16'h0c0c);
    #400.0;
    scoreboard.walk_set(1, 4, 16'h0b0b);
    scoreboard.walk_set(1, 9, 16'h0c0c);
    source.tot_choices = '{4, 9};
    push_hits(global_column(1, 2), 10);
    push_hits(global_column(1, 6), 10);
    wait_quiet();

    // clk_ser in reset, then the walk table being cleared
    rst_ser_n = 1'b0;
    #100.0;
    expect_status(1, COMMAND_WRITE, ADDRESS_WALK + 16'd5, 16'h1234, STATUS_IN_RESET, "walk write in clk_ser reset");
    expect_status(2, COMMAND_WRITE, ADDRESS_AGE_LIMIT, 16'd100, STATUS_IN_RESET, "age limit in clk_ser reset");
    read_status(1, value);
    if (value[1] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS %h in a clk_ser reset", value));
    write_mask(global_column(1, 3), 0, 16'h0001);
    rst_ser_n = 1'b1;
    busy_seen = 0;
    clearing_seen = 0;
    tries = 0;
    forever begin
      ring.exchange(2, COMMAND_READ, ADDRESS_STATUS, 16'h0000, status, value);
      if (status == STATUS_DONE && value[4])
        clearing_seen = 1;
      ring.exchange(1, COMMAND_WRITE, ADDRESS_WALK + 16'd5, 16'h1234, status, ignored);
      tries++;
      if (status == STATUS_BUSY)
        busy_seen++;
      else if (status == STATUS_DONE)
        break;
      else if (status != STATUS_IN_RESET || tries > 20) begin
        fail($sformatf("walk write after a clk_ser reset: status %h after %0d tries", status, tries));
        break;
      end
    end
    if (busy_seen == 0 || !clearing_seen)
      fail($sformatf("walk clearing not reported: %0d busy answers, STATUS bit 4 seen %0d", busy_seen, clearing_seen));
    #400.0;
    scoreboard.walk_set(1, 5, 16'h1234);
    source.tot_choices = '{3, 5};
    push_hits(global_column(1, 2), 20);
    push_hits(global_column(1, 3), 20);
    push_hits(global_column(0, 4), 20);
    wait_quiet();

    // clk_tdc in reset
    rst_tdc_n = 1'b0;
    #50.0;
    expect_status(2, COMMAND_WRITE, ADDRESS_MASK, 16'h0001, STATUS_IN_RESET, "mask write in clk_tdc reset");
    expect_status(3, COMMAND_WRITE, ADDRESS_SPLIT_LOW, 16'd12, STATUS_IN_RESET, "split write in clk_tdc reset");
    expect_status(TOP_HOP, COMMAND_SNAPSHOT, 16'h0003, 16'h0000, STATUS_IN_RESET, "snapshot in clk_tdc reset");
    expect_status(0, COMMAND_WRITE, ADDRESS_WALK + 16'd6, 16'h0042, STATUS_DONE, "walk write in clk_tdc reset");
    read_status(0, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0)
      fail($sformatf("STATUS %h in a clk_tdc reset", value));
    rst_tdc_n = 1'b1;
    #400.0;
    scoreboard.walk_set(0, 6, 16'h0042);
    wait_tdc(10);
    ring.read(TOP_HOP, ADDRESS_SNAPSHOT_LOW, value);
    if (value !== 16'h0000)
      fail($sformatf("snapshot register %h after a clk_tdc reset", value));
    check_counters(checked, 1);
  endtask

  function automatic longint partition_words(input int p);
    longint total;
    total = 0;
    for (int pair = p * COLUMNS / 2; pair < (p + 1) * COLUMNS / 2; pair++)
      for (int q = 0; q < 4; q++)
        total += scoreboard.quarter_count[pair][q];
    return total;
  endfunction

  // One lane stalled, then the starvation bounds of both arbiters
  task automatic test_lanes();
    logic [GLOBAL_COLUMNS-1:0] hot;
    realtime baseline[GLOBAL_COLUMNS];
    int sparse[$];
    logic [GLOBAL_COLUMNS-1:0] checked;
    longint level_words[2];

    wait_window();
    periphery.random_answer = 1;
    scoreboard.stale_possible = 1;
    sparse = '{global_column(3, 1), global_column(3, 8), global_column(0, 8), global_column(0, 9)};

    // Latency with the block idle
    scoreboard.clear_latency();
    for (int i = 0; i < 6; i++) begin
      foreach (sparse[s])
        push_hits(sparse[s], 1);
      #700.0;
    end
    wait_quiet();
    foreach (sparse[s]) begin
      baseline[sparse[s]] = scoreboard.latency_high[sparse[s]];
      $display("column %0d: %0.1f ns from acknowledge to lane when idle", sparse[s], baseline[sparse[s]]);
    end

    // One lane stalled at a time: the other one carries every word
    foreach (background_columns[g])
      background_columns[g] = g % 4 == 2;
    background_interval = 25.0;
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 2, 70);
    #4000.0;
    lanes.set_ready(1, 0, 0);
    lanes.set_ready(0, 1, 100);
    #4000.0;
    lanes.set_ready(0, 2, 50);
    lanes.set_ready(1, 2, 50);
    #3000.0;
    release_lanes();
    stop_traffic();
    wait_quiet();

    // Lane 0 alone between partition 2, whose full FIFO gives the highest rd_level, and partition 0 with
    // fewer words. Partition 0 goes first only after waiting four cycles, so it takes about one word in five.
    hot_columns = pair_columns(2, 4);
    hot_columns[global_column(0, 0)] = 1'b1;
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 0, 0);
    #4000.0;
    lane_partitions.delete();
    record_lane = 1;
    lanes.set_ready(0, 1, 100);
    wait_ser(30);
    record_lane = 0;

    // Both partitions have waited all through the stall, so the first grant, the third word out of the
    // two-entry lane buffer, goes by rd_level alone
    if (lane_partitions.size() < 3)
      fail($sformatf("lane 0 gave %0d words in 30 cycles after its stall", lane_partitions.size()));
    else if (lane_partitions[2] != 2)
      fail($sformatf("lane 0's first grant after its stall went to partition %0d, not to partition 2 with a full FIFO",
                     lane_partitions[2]));
    level_words[0] = partition_words(0);
    level_words[1] = partition_words(2);
    wait_ser(200);
    level_words[0] = partition_words(0) - level_words[0];
    level_words[1] = partition_words(2) - level_words[1];
    $display("lane 0 alone: %0d words of partition 2 with a full FIFO, %0d of partition 0", level_words[1],
             level_words[0]);
    if (level_words[0] + level_words[1] < 150 || level_words[0] * 10 > (level_words[0] + level_words[1]) * 3)
      fail($sformatf("lane 0 gave %0d words to partition 2 at the highest rd_level and %0d to partition 0",
                     level_words[1], level_words[0]));
    release_lanes();
    stop_traffic();
    wait_quiet();
    check_exempt_words();

    // Three partitions saturated, partition 3 waits at most six cycles for a lane
    hot = '0;
    for (int p = 0; p < 3; p++)
      hot |= pair_columns(p, 1) | pair_columns(p, 2);
    hot_columns = hot;
    #8000.0;
    scoreboard.clear_latency();
    for (int i = 0; i < 12; i++) begin
      push_hits(sparse[0], 1);
      push_hits(sparse[1], 1);
      #400.0;
    end
    #2000.0;
    for (int s = 0; s < 2; s++) begin
      $display("column %0d: %0.1f ns from acknowledge to lane beside three full partitions", sparse[s],
               scoreboard.latency_high[sparse[s]]);
      if (scoreboard.latency_high[sparse[s]] > baseline[sparse[s]] + 10.0 * SER_PERIOD)
        fail($sformatf("column %0d waited %0.1f ns for a lane, %0.1f ns when idle", sparse[s],
                       scoreboard.latency_high[sparse[s]], baseline[sparse[s]]));
    end
    stop_traffic();
    wait_quiet();

    // Four pairs of partition 0 saturated, the fifth pair is read within 13 reads
    hot = '0;
    for (int pair = 0; pair < 4; pair++)
      hot |= pair_columns(0, pair);
    hot_columns = hot;
    #8000.0;
    scoreboard.clear_latency();
    for (int i = 0; i < 12; i++) begin
      push_hits(sparse[2 + i % 2], 1);
      #400.0;
    end
    #2000.0;
    for (int s = 2; s < 4; s++) begin
      $display("column %0d: %0.1f ns from acknowledge to lane beside four full pairs", sparse[s],
               scoreboard.latency_high[sparse[s]]);
      if (scoreboard.latency_high[sparse[s]] > baseline[sparse[s]] + 21.0 * SER_PERIOD)
        fail($sformatf("column %0d waited %0.1f ns beside full pairs, %0.1f ns when idle", sparse[s],
                       scoreboard.latency_high[sparse[s]], baseline[sparse[s]]));
    end
    stop_traffic();

    // Both columns of a pair at full rate behind a full FIFO: the pair arbiter alternates, so the two columns
    // get the same number of words into the FIFO, to within 6% of the pair's. The lanes stall until the
    // FIFOs are full and then take a word 70% of the time, which keeps them full with their words young.
    for (int pair = 0; pair < 5; pair++) begin
      longint words_before[GLOBAL_COLUMNS];
      hot = '0;
      for (int p = 0; p < PARTITIONS; p++)
        hot |= pair_columns(p, pair);
      foreach (hot[g])
        words_before[g] = scoreboard.delivered[g];
      hot_columns = hot;
      lanes.set_ready(0, 0, 0);
      lanes.set_ready(1, 0, 0);
      #(520.0 * tdc_period);
      release_lanes();
      lanes.set_ready(0, 2, 70);
      lanes.set_ready(1, 2, 70);
      #(1500.0 * tdc_period);
      stop_traffic();
      release_lanes();
      wait_quiet();
      check_exempt_words();
      for (int p = 0; p < PARTITIONS; p++) begin
        longint first;
        longint second;
        first = scoreboard.delivered[global_column(p, 2 * pair)] - words_before[global_column(p, 2 * pair)];
        second = scoreboard.delivered[global_column(p, 2 * pair + 1)] - words_before[global_column(p, 2 * pair + 1)];
        if (first + second < 100 || (first > second ? first - second : second - first) * 100 > (first + second) * 6)
          fail($sformatf("pair %0d of partition %0d behind a full FIFO gave %0d and %0d words", pair, p, first,
                         second));
      end
    end
    release_lanes();
    wait_quiet();
    check_exempt_words();

    checked = '0;
    foreach (sparse[s])
      checked[sparse[s]] = 1'b1;
    checked |= pair_columns(0, 1) | pair_columns(2, 2);
    settle(checked, 0);
  endtask

  // Words that waited too long: the age limit, then a stall past the count's range
  task automatic test_overload();
    logic [GLOBAL_COLUMNS-1:0] checked;
    logic [GLOBAL_COLUMNS-1:0] young;
    logic [GLOBAL_COLUMNS-1:0] held;
    logic [GLOBAL_COLUMNS-1:0] late;
    int offered_before[GLOBAL_COLUMNS];
    int delivered_before[GLOBAL_COLUMNS];
    int counted_before[GLOBAL_COLUMNS];
    int held_delivered;
    int lost_before;
    int lost_young;

    wait_window();
    periphery.random_answer = 1;
    scoreboard.stale_possible = 1;
    write_age_limit(0, 16'd300);
    write_age_limit(1, 16'd300);
    scoreboard.reset_age_bounds();

    // Age limit of 300 periods in partitions 0 and 1, the default in partition 2
    checked = '0;
    foreach (checked[g])
      checked[g] = g < 3 * COLUMNS && g % 5 == 0;
    background_columns = checked;
    background_interval = 40.0;
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 0, 0);
    for (int g = 0; g < 2 * COLUMNS; g++) begin
      checked[g] = 1'b1;
      push_hits(g, 4);
    end
    #(1500.0 * tdc_period);
    release_lanes();
    #3000.0;
    stop_traffic();
    wait_quiet();
    check_exempt_words();
    scoreboard.drain();
    lost_young = scoreboard.lost_counted[global_column(2, 0)] + scoreboard.lost_counted[global_column(2, 5)];
    lost_before = 0;
    for (int g = 0; g < 2 * COLUMNS; g++)
      lost_before += scoreboard.lost_counted[g];
    $display("age limit: %0d words of partitions 0 and 1 discarded, %0d of partition 2", lost_before, lost_young);
    if (lost_before == 0)
      fail("no word was discarded at an age limit of 300");
    if (lost_young != 0)
      fail("partition 2 lost words below its age limit");
    for (int g = 0; g < 2 * COLUMNS; g++)
      if (scoreboard.lost_counted[g] == 0)
        fail($sformatf("column %0d discarded no word at an age limit of 300", g));
    #500.0;
    check_counters(checked, 0);

    // A stall of 4400 periods: the count wraps, the marks must still discard
    write_age_limit(0, 16'd2048);
    write_age_limit(1, 16'h0fff);
    scoreboard.reset_age_bounds();
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 0, 0);
    push_hits(global_column(0, 1), 20);
    push_hits(global_column(3, 3), 20);
    #(1500.0 * tdc_period);
    push_hits(global_column(1, 5), 20);
    push_hits(global_column(2, 8), 320);
    #(2700.0 * tdc_period);
    push_hits(global_column(2, 7), 10);
    #(200.0 * tdc_period);
    release_lanes();
    wait_quiet();
    check_exempt_words();
    young = '0;
    young[global_column(2, 7)] = 1'b1;
    young[global_column(0, 1)] = 1'b1;
    young[global_column(3, 3)] = 1'b1;
    young[global_column(1, 5)] = 1'b1;
    young[global_column(2, 8)] = 1'b1;
    settle(young, 0);
    if (scoreboard.lost_counted[global_column(2, 7)] != 0)
      fail("young words lost after the long stall");
    if (scoreboard.lost_counted[global_column(0, 1)] + scoreboard.lost_counted[global_column(3, 3)] < 28)
      fail("words older than 4096 periods were not discarded");

    // Hits held in full hit buffers behind full FIFOs for about 4700 periods. The FIFO words go by the
    // marks; the buffered hits reach their FIFOs with a 12-bit age of a few hundred periods, and must be
    // dropped there rather than delivered. Only the words that the output buffers held at the start of the
    // stall come out, the scoreboard's age check aside.
    held = pair_columns(1, 1) | pair_columns(3, 3);
    foreach (held[g]) begin
      offered_before[g] = scoreboard.offered[g];
      delivered_before[g] = scoreboard.delivered[g];
      counted_before[g] = scoreboard.lost_counted[g];
    end
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 0, 0);
    foreach (held[g])
      if (held[g])
        push_hits(g, 136);
    #(4700.0 * tdc_period);
    release_lanes();
    wait_quiet();
    check_exempt_words();
    settle(held, 0);
    held_delivered = 0;
    foreach (held[g])
      if (held[g]) begin
        int offered;
        int delivered;
        int counted;
        offered = scoreboard.offered[g] - offered_before[g];
        delivered = scoreboard.delivered[g] - delivered_before[g];
        counted = scoreboard.lost_counted[g] - counted_before[g];
        $display("held column %0d: %0d offered, %0d delivered, %0d lost and counted", g, offered, delivered,
                 counted);
        if (counted + delivered != offered)
          fail($sformatf("column %0d: %0d held hits delivered and %0d counted as drops of %0d", g, delivered,
                         counted, offered));
        held_delivered += delivered;
      end
    if (held_delivered > 2 * 4 + 4)
      fail($sformatf("%0d held words delivered, more than two partitions' and the lanes' buffers hold",
                     held_delivered));

    // Pulses of 940 to 989 periods, asked for as soon as they end and so within the 1000 periods that the
    // column interface allows: the FIFOs are free, so every hit is written and delivered
    late = '1;
    foreach (late[g]) begin
      offered_before[g] = scoreboard.offered[g];
      delivered_before[g] = scoreboard.delivered[g];
    end
    foreach (late[g])
      for (int i = 0; i < 6; i++)
        periphery.push(g, source.make($urandom % 64, $urandom % 32, $urandom % 32, 940 + $urandom % 50));
    settle(late, 0);
    foreach (late[g])
      if (scoreboard.delivered[g] - delivered_before[g] != scoreboard.offered[g] - offered_before[g])
        fail($sformatf("column %0d delivered %0d of %0d hits asked for just inside 1000 periods", g,
                       scoreboard.delivered[g] - delivered_before[g], scoreboard.offered[g] - offered_before[g]));
  endtask

  // A frame has passed its target node once its last byte has gone through it
  task automatic wait_frame_past(input int tag, input int hop);
    wait (ring.in_flight.size() > 0 && ring.in_flight[ring.in_flight.size() - 1].tag == tag);
    while (ring.ring_edge < ring.in_flight[ring.in_flight.size() - 1].sent_edge + 7 + hop)
      @(posedge clk_ring);
  endtask

  // A hit on an idle column, waiting for its acknowledge
  task automatic hold_request(input int g);
    periphery.push(g, source.random_hit());
    wait (periphery.busy[g]);
  endtask

  task automatic release_after(input int which, input realtime phase);
    case (which)
      0: @(posedge clk_tdc);
      1: @(posedge clk_ser);
      default: @(posedge clk_ring);
    endcase
    #(phase);
  endtask

  // One reset alone in mid-traffic, released after exactly 200 ns or at a phase of another clock
  task automatic lone_reset(input int which, input int phase_clock, input realtime phase, input int held_column,
                            input int frame_hop, input logic [15:0] frame_address, input logic [15:0] frame_data,
                            output logic [7:0] frame_status);
    int tag;
    int write_tag;
    logic [7:0] status;
    logic [15:0] ignored;

    // A ring reset needs the frame taken for sure, so it waits for the done status; the handshake that the
    // frame started is still on its way back then
    ring.send(8'(frame_hop), COMMAND_WRITE, frame_address, frame_data, write_tag);
    if (which == 2)
      ring.wait_result(write_tag, frame_status, ignored);
    else
      wait_frame_past(write_tag, frame_hop);
    hold_request(held_column);

    // Away from the ring edge that returned the status, so that the reset meets no clock edge
    #7.3;
    case (which)
      0: rst_tdc_n = 1'b0;
      1: rst_ser_n = 1'b0;
      default: begin
        rst_ring_n = 1'b0;
        ring.abort();
      end
    endcase
    #(RESET_LENGTH);
    if (phase_clock >= 0)
      release_after(phase_clock, phase);
    case (which)
      0: rst_tdc_n = 1'b1;
      1: rst_ser_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase

    // An access in the first cycle out of reset
    case (which)
      0: begin
        @(posedge clk_tdc);
        @(posedge clk_tdc);
        #0.3;
        periphery.push(held_column + 2, source.random_hit());
      end
      1: begin
        if (lane_ready !== 2'b11)
          fail("lanes not ready around the clk_ser reset");
      end
      default: begin
        @(posedge clk_ring);
        ring.send(8'd3, COMMAND_READ, ADDRESS_STATUS, 16'h0000, tag);
        @(posedge clk_ring);
        ring.wait_result(tag, status, ignored);
        if (status != STATUS_DONE)
          fail($sformatf("first frame after a clk_ring reset: status %h", status));
      end
    endcase
    if (which != 2)
      ring.wait_result(write_tag, frame_status, ignored);
  endtask

  // clk_ring resets half a ring period after each edge around the end of a walk write to partition 0, so
  // that one of them falls between the second and fourth clk_ser edges that sample the write's request,
  // at any phase. The write puts back the zero that the entry holds since the clk_ser reset, and no hit
  // uses that entry, so whether the write lands or is lost, every later word of partition 0 must come out.
  task automatic ring_reset_sweep();
    int g;
    int delivered_before;
    realtime limit;

    for (int offset = 5; offset < 13; offset++) begin
      int tag;
      longint sent;
      ring.send(8'd0, COMMAND_WRITE, ADDRESS_WALK + 16'd100, 16'h0000, tag);
      wait (ring.in_flight.size() > 0 && ring.in_flight[ring.in_flight.size() - 1].tag == tag);
      sent = ring.in_flight[ring.in_flight.size() - 1].sent_edge;
      wait (ring.ring_edge >= sent + offset);
      @(negedge clk_ring);
      reset_pin(2, RESET_LENGTH);
    end

    g = global_column(0, 3);
    delivered_before = scoreboard.delivered[g];
    push_hits(g, 8);
    limit = $realtime + 3000.0;
    while (scoreboard.delivered[g] < delivered_before + 8 && $realtime < limit)
      @(posedge clk_ser);
    if (scoreboard.delivered[g] != delivered_before + 8)
      fail($sformatf("column %0d delivered %0d of 8 words after clk_ring resets across a walk write", g,
                     scoreboard.delivered[g] - delivered_before));
  endtask

  task automatic test_resets();
    int entries[$];
    logic [15:0] values[$];
    logic [7:0] status;
    logic [GLOBAL_COLUMNS-1:0] checked;

    wait_window();
    periphery.random_answer = 1;
    entries = '{0, 9};
    values = '{16'h0123, 16'h0456};
    load_walk(entries, values, 0);
    source.tot_choices = '{0, 9, 20};
    foreach (background_columns[g])
      background_columns[g] = g % 2 == 0;
    background_interval = 30.0;
    #3000.0;

    // clk_tdc alone, a mask write in flight: the reset clears it, so it must not land afterwards
    lone_reset(0, -1, 0.0, global_column(2, 3), 2, ADDRESS_MASK + 16'(4 * 5), 16'hffff, status);
    $display("clk_tdc reset: mask write in flight came back %h", status);
    wait_window();
    for (int pixel = 0; pixel < 16; pixel++)
      periphery.push(global_column(2, 5), source.make(pixel, $urandom % 32, $urandom % 32, 0));
    write_mask(global_column(1, 4), 0, 16'h00f0);
    #2000.0;

    // clk_ser alone, a walk write in flight: the table is cleared afterwards
    lone_reset(1, -1, 0.0, global_column(1, 1), 1, ADDRESS_WALK + 16'd9, 16'h0999, status);
    $display("clk_ser reset: walk write in flight came back %h", status);
    #4000.0;
    load_walk(entries, values, 1);

    // clk_ring alone, a mask write accepted before it: it must take effect and nothing else may
    lone_reset(2, -1, 0.0, global_column(3, 5), 3, ADDRESS_MASK + 16'(4 * 7 + 1), 16'h0003, status);
    if (status != STATUS_DONE)
      fail($sformatf("mask write before the clk_ring reset came back %h", status));
    #400.0;
    scoreboard.set_mask(global_column(3, 7), 1, 16'h0003);
    for (int pixel = 0; pixel < 64; pixel++)
      periphery.push(global_column(3, 7), source.make(pixel, $urandom % 32, $urandom % 32, 0));
    #2000.0;
    ring_reset_sweep();

    // Releases at other phases of the other clocks
    $display("resets: releases at other phases from %0.0f ns", $realtime);
    for (int k = 0; k < 8; k++) begin
      lone_reset(1, k % 2 == 0 ? 0 : 2, k % 2 == 0 ? real'(k) * tdc_period / 8.0 : real'(k) * RING_PERIOD / 8.0,
                 global_column(k % 4, 9), k % 4, ADDRESS_WALK + 16'd20, 16'(k), status);
      #3000.0;
    end
    for (int k = 0; k < 4; k++) begin
      lone_reset(2, k % 2, real'(k) * (k % 2 == 0 ? tdc_period : SER_PERIOD) / 4.0, global_column(k, 3), 3,
                 ADDRESS_MASK + 16'(4 * 1 + 3), 16'h0000, status);
      #500.0;
    end
    for (int k = 0; k < 2; k++) begin
      lone_reset(0, 1 + k, real'(k + 1) * (k == 0 ? SER_PERIOD : RING_PERIOD) / 3.0, global_column(k + 1, 1), k,
                 ADDRESS_MASK + 16'(4 * 1 + 3), 16'hffff, status);
      wait_window();
      write_mask(global_column(1, 4), 0, 16'h00f0);
      #1500.0;
    end

    // All three together in mid-traffic
    $display("resets: all three together at %0.0f ns", $realtime);
    reset_all(RESET_LENGTH);
    load_walk(entries, values, 1);
    wait_window();
    write_mask(global_column(1, 4), 0, 16'h00f0);
    #3000.0;
    stop_traffic();
    checked = '0;
    for (int p = 0; p < PARTITIONS; p++)
      checked |= pair_columns(p, p);
    settle(checked, 0);
  endtask

  task automatic read_snapshot(output logic [23:0] copy);
    logic [15:0] high;
    logic [15:0] low;
    ring.read(TOP_HOP, ADDRESS_SNAPSHOT_HIGH, high);
    ring.read(TOP_HOP, ADDRESS_SNAPSHOT_LOW, low);
    if (high[15:8] !== 8'h00)
      fail($sformatf("snapshot high word %h has upper bits set", high));
    copy = {high[7:0], low};
  endtask

  // Every counter, hits and drops, against our own counts
  task automatic test_counters();
    logic [GLOBAL_COLUMNS-1:0] all_columns;
    logic [GLOBAL_COLUMNS-1:0] few;
    logic [7:0] first_status;
    logic [7:0] second_status;
    logic [15:0] value;
    int first_tag;
    int second_tag;
    int full_pair;
    int held[4];
    int dropped_column;

    for (int p = 0; p < PARTITIONS; p++)
      held[p] = global_column(p, (3 + 3 * p) % COLUMNS);
    wait_window();
    periphery.random_answer = 1;
    write_mask(global_column(1, 2), 0, 16'hffff);
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      push_hits(g, 1 + (g * 7) % 13);
    for (int pixel = 0; pixel < 16; pixel++)
      periphery.push(global_column(1, 2), source.make(pixel, $urandom % 32, $urandom % 32, $urandom % 9));

    // Drops at a full FIFO
    // Column 34 gets pulses of 340 periods alone. The hits that its buffer holds until the lanes are released
    // then pass the write bound, so that stale drops are counted in every run.
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 0, 0);
    source.tot_choices = '{340};
    push_hits(global_column(3, 4), 300);
    source.tot_choices.delete();
    push_hits(global_column(3, 5), 300);
    while (periphery.pending_total() > 0)
      @(posedge clk_tdc);
    release_lanes();
    wait_quiet();
    scoreboard.drain();
    #500.0;
    all_columns = '1;
    check_counters(all_columns, 1);
    if (ring.counter_drops[global_column(3, 4)] == 0 || ring.counter_drops[global_column(3, 5)] == 0)
      fail("a full FIFO gave no drops");
    if (int'(ring.counter_hits[global_column(3, 4)] + ring.counter_drops[global_column(3, 4)])
        <= scoreboard.offered[global_column(3, 4)])
      fail($sformatf("column %0d counted no stale drop behind its full FIFO", global_column(3, 4)));

    // One FIFO of partition 2 filled alone. It is read from 256 words down, so its first 64 reads are in
    // the top quarter. Up to eight words read before it filled wait in the skid and lane buffers and come
    // out first.
    lanes.set_ready(0, 0, 0);
    lanes.set_ready(1, 0, 0);
    push_hits(global_column(2, 8), 270);
    while (periphery.pending_total() > 0)
      @(posedge clk_tdc);
    scoreboard.record_quarters = 1;
    release_lanes();
    wait_quiet();
    scoreboard.record_quarters = 0;
    full_pair = global_column(2, 8) / 2;
    if (scoreboard.quarter_log[full_pair].size() < 64)
      fail($sformatf("%0d words came from the full FIFO", scoreboard.quarter_log[full_pair].size()));
    else
      for (int i = 8; i < 64; i++)
        if (scoreboard.quarter_log[full_pair][i] != 2'd3)
          fail($sformatf("word %0d after a full FIFO's stall gives quarter %0d", i,
                         scoreboard.quarter_log[full_pair][i]));
    scoreboard.drain();
    #500.0;
    check_counters(pair_columns(2, 4), 1);
    if (ring.counter_drops[global_column(2, 8)] == 0)
      fail("the full FIFO of partition 2 gave no drops");

    // A second snapshot right behind the first
    ring.send(8'(TOP_HOP), COMMAND_SNAPSHOT, 16'd5, 16'h0000, first_tag);
    ring.send(8'(TOP_HOP), COMMAND_SNAPSHOT, 16'(64 + 34), 16'h0000, second_tag);
    ring.wait_result(first_tag, first_status, value);
    ring.wait_result(second_tag, second_status, value);
    if (first_status != STATUS_DONE || !(second_status inside {STATUS_DONE, STATUS_BUSY}))
      fail($sformatf("snapshots back to back came back %h and %h", first_status, second_status));
    ring.read(TOP_HOP, ADDRESS_SNAPSHOT_LOW, value);
    if (value !== (second_status == STATUS_DONE ? ring.counter_drops[34][15:0] : ring.counter_hits[5][15:0]))
      fail($sformatf("snapshot after two snapshot frames reads %h", value));

    // A snapshot keeps its copy while the counter moves on
    foreach (held[i]) begin
      logic [23:0] previous;
      logic [23:0] copy;
      previous = ring.counter_hits[held[i]];
      ring.snapshot(16'(held[i]));
      push_hits(held[i], 3 + i);
      wait_quiet();
      read_snapshot(copy);
      if (copy !== previous)
        fail($sformatf("snapshot of column %0d moved from %0d to %0d with its counter", held[i], previous, copy));
      ring.snapshot(16'(held[i]));
      read_snapshot(copy);
      if (copy !== previous + 24'(3 + i))
        fail($sformatf("hit counter of column %0d reads %0d after %0d more hits, %0d before", held[i], copy, 3 + i,
                       previous));
    end

    // A clk_tdc reset clears the counters and the snapshot
    rst_tdc_n = 1'b0;
    #50.0;
    expect_status(TOP_HOP, COMMAND_SNAPSHOT, 16'd0, 16'h0000, STATUS_IN_RESET, "snapshot in clk_tdc reset");
    #(RESET_LENGTH);
    rst_tdc_n = 1'b1;
    wait_tdc(20);
    ring.read(TOP_HOP, ADDRESS_SNAPSHOT_LOW, value);
    if (value !== 16'h0000)
      fail($sformatf("snapshot register %h after a clk_tdc reset", value));
    few = pair_columns(0, 2) | pair_columns(3, 2);
    check_counters(few, 1);

    // A clk_tdc reset asserted while a dropped hit's strobe is high, two edges after its acknowledge
    reset_pin(0, RESET_LENGTH);
    wait_tdc(10);
    dropped_column = global_column(3, 6);
    periphery.push(dropped_column, source.random_hit());
    @(col_ack[dropped_column]);
    wait_tdc(2);
    #1.0;
    reset_pin(0, RESET_LENGTH);
    #2000.0;
    check_counters(pair_columns(3, 3), 1);
  endtask

  // Directed cases from the reference model, presented as they are on the column pins
  function automatic bit data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 0;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1;
    end
    return 0;
  endfunction

  task automatic test_cases();
    int file;
    string line;
    int entries[$];
    logic [15:0] values[$];
    logic [15:0] walk_table[256];
    hit_t cases[$];
    int order[$];
    int checked;

    for (int e = 0; e < 256; e++)
      walk_table[e] = '0;
    file = $fopen("tests/cases/walk_entries.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/walk_entries.txt");
      return;
    end
    while ($fgets(line, file) > 0) begin
      int tot;
      int value;
      if (!data_line(line))
        continue;
      if ($sscanf(line, "%h %h", tot, value) != 2 || tot > 255) begin
        fail($sformatf("walk_entries.txt: cannot read '%s'", line));
        continue;
      end
      entries.push_back(tot);
      values.push_back(16'(value));
      walk_table[tot] = 16'(value);
    end
    $fclose(file);

    file = $fopen("tests/cases/directed_hits.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/directed_hits.txt");
      return;
    end
    while ($fgets(line, file) > 0) begin
      string fields[11];
      hit_t h;
      int p;
      int c;
      logic [16:0] lead;
      logic [16:0] trail;
      logic [7:0] tot;
      logic [39:0] ours;
      if (!data_line(line))
        continue;
      if ($sscanf(line, "%s %s %s %s %s %s %s %s %s %s %s", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5], fields[6], fields[7], fields[8], fields[9], fields[10]) != 11) begin
        fail($sformatf("directed_hits.txt: cannot read '%s'", line));
        continue;
      end
      p = fields[1].atohex();
      c = fields[2].atohex();
      if (p >= PARTITIONS || c >= COLUMNS) begin
        fail($sformatf("directed_hits.txt: partition %0d column %0d out of range", p, c));
        continue;
      end
      h.id = cases.size();
      h.column = global_column(p, c);
      h.pixel = 6'(fields[3].atohex());
      h.lead_phase = 32'(fields[4].atohex());
      h.lead_gray_a = 12'(fields[5].atohex());
      h.lead_gray_b = 12'(fields[6].atohex());
      h.trail_phase = 32'(fields[7].atohex());
      h.trail_gray_a = 12'(fields[8].atohex());
      h.trail_gray_b = 12'(fields[9].atohex());
      h.given_word = {fields[10].substr(0, 1).atohex(), fields[10].substr(2, 9).atohex()};
      h.word_given = 1;
      h.true_time_known = 0;

      lead = edge_time(h.lead_phase, h.lead_gray_a, h.lead_gray_b, DEFAULT_SPLIT_LOW, DEFAULT_SPLIT_HIGH);
      trail = edge_time(h.trail_phase, h.trail_gray_a, h.trail_gray_b, DEFAULT_SPLIT_LOW, DEFAULT_SPLIT_HIGH);
      tot = time_over_threshold(lead, trail);
      ours = lane_word(p, c, h.pixel, 2'd0, tot, lead - {1'b0, walk_table[tot]});
      if (ours !== h.given_word)
        fail($sformatf("case %s: our word %h, the file's %h", fields[0], ours, h.given_word));
      cases.push_back(h);
    end
    $fclose(file);
    if (cases.size() == 0)
      fail("directed_hits.txt holds no case");
    $display("cases: %0d hits and %0d walk entries read", cases.size(), entries.size());

    load_walk(entries, values, 0);
    wait_window();
    periphery.random_answer = 1;

    // Each case goes in once the count has passed its own, and within the 1000 periods that the column
    // interface allows from the leading edge to the request, so that its age stays small
    begin
      int start;
      int keys[$];
      start = int'(gray_to_binary(gray_a[11:0])) + 8;
      foreach (cases[i]) begin
        int key;
        key = (int'(edge_time(cases[i].lead_phase, cases[i].lead_gray_a, cases[i].lead_gray_b, DEFAULT_SPLIT_LOW,
                             DEFAULT_SPLIT_HIGH) >> 5) - start + 8192) % 4096;
        keys.push_back(key);
        order.push_back(i);
      end
      order.sort() with (keys[item]);
      foreach (order[k]) begin
        int count;
        count = (keys[order[k]] + start) % 4096;
        while ((int'(gray_to_binary(gray_a[11:0])) - count + 4096) % 4096 < 8
               || (int'(gray_to_binary(gray_a[11:0])) - count + 4096) % 4096 > 900)
          @(posedge clk_tdc);
        periphery.push(cases[order[k]].column, source.make_raw(cases[order[k]]));
      end
    end
    checked = 0;
    settle(used_columns(), 0);
    for (int g = 0; g < GLOBAL_COLUMNS; g++)
      checked += scoreboard.delivered[g];
    $display("cases: %0d words compared", checked);
    if (checked != cases.size())
      fail($sformatf("%0d of %0d cases came out", checked, cases.size()));
  endtask

  // Gap in ring cycles between a write frame and the first STATUS read behind it that finds the
  // clk_tdc handshake idle, found by growing the gap one cycle per try. Run it in test mode only,
  // where one clock drives every domain and the count is exact. -1 means that even the closest
  // read found the handshake idle.
  task automatic handshake_cycles(input int p, input logic [15:0] address, input logic [15:0] data,
                                  output int cycles);
    int write_tag;
    int read_tag;
    logic [7:0] write_status;
    logic [7:0] read_status;
    logic [15:0] value;

    cycles = -1;
    for (int gap = 0; gap < 40; gap++) begin
      ring.send(8'(p), COMMAND_WRITE, address, data, write_tag);
      ring.send_gap(gap);
      ring.send(8'(p), COMMAND_READ, ADDRESS_STATUS, 16'h0000, read_tag);
      ring.wait_result(write_tag, write_status, value);
      ring.wait_result(read_tag, read_status, value);
      if (write_status != STATUS_DONE || read_status != STATUS_DONE) begin
        fail($sformatf("partition %0d, write to %h with gap %0d: status %h, STATUS read %h", p, address, gap,
                       write_status, read_status));
        return;
      end
      if (!value[2]) begin
        if (gap > 0)
          cycles = gap;
        return;
      end

      // Let the handshake finish before the next try
      do
        ring.exchange(p, COMMAND_READ, ADDRESS_STATUS, 16'h0000, read_status, value);
      while (read_status == STATUS_DONE && value[2]);
    end
    fail($sformatf("partition %0d: write to %h still busy after 40 cycles", p, address));
  endtask

  // Test mode with scan_en at 0, where clk_scan clocks every domain and the functional clocks stand still
  task automatic test_scan();
    logic [11:0] count;
    logic [11:0] previous;
    logic [7:0] status;
    logic [15:0] value;
    int wrong;
    int tries;

    #1000.0;
    functional_clocks = 1'b0;
    #(2.0 * RING_PERIOD);
    @(negedge clk_scan);
    test_mode = 1'b1;

    // Count A steps on every clk_scan edge
    repeat (2)
      @(posedge clk_scan);
    @(posedge scan_sample);
    previous = gray_to_binary(gray_a[11:0]);
    wrong = 0;
    repeat (32) begin
      @(posedge scan_sample);
      count = gray_to_binary(gray_a[11:0]);
      if (count != previous + 12'd1 || gray_b[11:0] !== gray_a[11:0])
        wrong++;
      for (int p = 1; p < PARTITIONS; p++)
        if (gray_a[12*p +: 12] !== gray_a[11:0] || gray_b[12*p +: 12] !== gray_b[11:0])
          wrong++;
      previous = count;
    end
    if (wrong > 0)
      fail($sformatf("%0d wrong counts over 32 clk_scan edges in test mode", wrong));

    // A frame through every node; a lost frame stops the test
    for (int p = 0; p < PARTITIONS; p++) begin
      ring.exchange(p, COMMAND_READ, ADDRESS_STATUS, 16'h0000, status, value);
      if (status != STATUS_DONE) begin
        fail($sformatf("STATUS read of partition %0d in test mode came back %h", p, status));
        return;
      end
      if (value[3:0] !== 4'h0)
        fail($sformatf("STATUS of partition %0d reads %h in test mode", p, value));
    end

    // A snapshot through the top's handshake into clk_tdc; no hit has been counted since reset
    ring.exchange(TOP_HOP, COMMAND_SNAPSHOT, 16'h0040 + 16'(global_column(2, 5)), 16'h0000, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("snapshot in test mode came back %h", status));
    tries = 0;
    do begin
      ring.exchange(TOP_HOP, COMMAND_READ, ADDRESS_SNAPSHOT_LOW, 16'h0000, status, value);
      tries++;
    end while (status == STATUS_BUSY && tries < 8);
    if (status != STATUS_DONE || value !== 16'h0000)
      fail($sformatf("snapshot read in test mode: status %h, data %h after %0d tries", status, value, tries));

    // Mask write against split-tap write
    // A split-tap write is done on the first clk_tdc edge that sees it. A mask write waits for the
    // pair's enable register to open the gate and for the acknowledge flop behind that gate, and
    // only the next edge may report it done, so its handshake must last at least two cycles longer.
    // Both writes keep the reset values.
    for (int p = 0; p < PARTITIONS; p++) begin
      int split_cycles;
      int mask_cycles;
      handshake_cycles(p, ADDRESS_SPLIT_LOW, 16'd17, split_cycles);
      handshake_cycles(p, ADDRESS_MASK + 16'(4 * (2 * p + 1)), 16'h0000, mask_cycles);
      $display("partition %0d: clk_tdc handshake of a split-tap write %0d cycles, of a mask write %0d", p,
               split_cycles, mask_cycles);
      if (split_cycles < 0 || mask_cycles < 0)
        fail($sformatf("partition %0d: the STATUS read came too late to time the handshake", p));
      else if (mask_cycles < split_cycles + 2)
        fail($sformatf("partition %0d: mask write done %0d cycles after a split-tap write, expected 2 or more", p,
                       mask_cycles - split_cycles));
    end
  endtask

  // Run
  initial begin
    error_count = 0;
    output_checks = 0;
    tdc_cycle = 0;
    tdc_rise_cycle = 0;
    tdc_fall_time = 0;
    previous_count = '0;
    count_seen = 0;
    foreach (bm_history[i])
      bm_history[i] = '0;
    hot_columns = '0;
    background_columns = '0;
    background_interval = 0;
    rst_tdc_n = 1'b1;
    rst_ser_n = 1'b1;
    rst_ring_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bm_in = '0;
    periphery.clear();
    lanes.clear();
    ring.clear();
    scoreboard = new();
    source = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", tdc_period))
      tdc_period = 6.45;
    periphery.period = tdc_period;
    scoreboard.period = tdc_period;
    watchdog_limit = 2.0e6;
    // The design's assertions hold from the power-up reset on; until then
    // every register may start from any value
    $assertoff;
    started = 1;

    // Power-up: all three resets together from whatever state. The pins stay
    // high for four ring periods first, so that every reset synchronizer has
    // loaded 1 and the falling pin reaches each domain as an edge; from a
    // random start a synchronizer that already holds 0 would never clear its
    // domain in simulation.
    #(4 * RING_PERIOD);
    reset_all(RESET_LENGTH + 50.0);
    $asserton;
    ring.checking = 1;
    lanes.checking = 1;
    output_checks = 1;
    periphery.running = 1;
    lanes.set_ready(0, 1, 100);
    lanes.set_ready(1, 1, 100);

    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "taps": test_taps();
      "masks": test_masks();
      "walk": test_walk();
      "lanes": test_lanes();
      "overload": test_overload();
      "resets": test_resets();
      "counters": test_counters();
      "cases": test_cases();
      "scan": test_scan();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
