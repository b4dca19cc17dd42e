// Read side: arbiter bounds, stale rule, walk table slots, full-rate stream
module eoc_read_side_tb;

  localparam int COLUMNS = 10;
  localparam int PAIRS = COLUMNS / 2;
  localparam real TDC_HALF = 3.225;
  localparam real SER_HALF = 5.0;

  logic                    tdc_clk = 1'b0;
  logic                    clk = 1'b0;
  logic                    rst_tdc_n = 1'b1;
  logic                    rst_n = 1'b1;
  logic                    ser_running;
  logic                    tdc_running;
  logic [11:0]             gray_a;
  logic [11:0]             gray_b;
  logic                    ignore_req;
  logic                    drop_all;
  logic                    mark_load;
  logic                    mark_toggle;
  logic                    mark_event;

  logic [9*PAIRS-1:0]      occupancy = '0;
  logic [PAIRS-1:0]        old_words = '0;
  logic [PAIRS-1:0]        read;
  logic [32*PAIRS-1:0]     read_data = '0;
  logic [5*COLUMNS-1:0]    stale_gray;
  logic                    rd_valid;
  logic                    rd_ready = 1'b0;
  logic [36:0]             rd_word;
  logic [3:0]              rd_level;
  logic                    ser_write_valid = 1'b0;
  logic [15:0]             ser_write_address = '0;
  logic [15:0]             ser_write_data = '0;
  logic                    ser_write_done;
  logic                    ser_clearing;

  typedef struct {
    logic [31:0] word;
    bit          old;
  } entry_t;

  typedef struct {
    logic [31:0] word;
    bit          old;
    int          pair;
    logic [1:0]  quarter;
    int          edge_number;
    logic [11:0] count;
  } issued_t;

  typedef struct {
    int          edge_number;
    logic [7:0]  address;
    logic [15:0] data;
  } walk_write_t;

  entry_t      fifo [PAIRS][$];
  issued_t     issued [$];
  issued_t     expected [$];
  walk_write_t walk_history [$];

  int          edge_count;
  int          passed [PAIRS];
  int          waited [PAIRS];
  int          discarded [COLUMNS];
  int          discarded_before [COLUMNS];
  int          settle;
  bit          port_busy;
  int          limit = 2048;
  int          limit_written;
  int          limit_settle;
  logic [3:0]  level_expected;
  bit          level_known;
  int          errors;
  int          words_out;
  int          words_stale;
  int          stale_by_age;
  int          stale_by_mark;
  int          max_waited;
  int          max_walk_wait;
  int          walk_writes;
  int          mark_loads;
  int          mark_events;

  int          produce_percent = 0;
  int          produce_pair = -1;
  int          ready_percent = 100;
  int          age_low = 12;
  int          age_high = 0;
  int          old_percent = 0;
  bit          walk_traffic = 1'b0;

  always #(TDC_HALF) tdc_clk = !tdc_clk;

  initial begin
    #2.3;
    forever #(SER_HALF) clk = !clk;
  end

  // clk_tdc side: count A and marks from the timebase
  eoc_sync u_ser_reset_sync (
    .clk   (tdc_clk),
    .rst_n (rst_tdc_n),
    .d     (rst_n),
    .q     (ser_running)
  );

  eoc_sync u_tdc_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_tdc_n),
    .q     (tdc_running)
  );

  eoc_timebase u_timebase (
    .clk         (tdc_clk),
    .rst_n       (rst_tdc_n),
    .test_mode   (1'b0),
    .ser_running (ser_running),
    .gray_a      (gray_a),
    .gray_b      (gray_b),
    .ignore_req  (ignore_req),
    .drop_all    (drop_all),
    .mark_load   (mark_load),
    .mark_toggle (mark_toggle)
  );

  eoc_read_side #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tdc_running       (tdc_running),
    .count_gray        (gray_a),
    .mark_toggle       (mark_toggle),
    .mark_event        (mark_event),
    .occupancy         (occupancy),
    .old_words         (old_words),
    .read              (read),
    .read_data         (read_data),
    .stale_gray        (stale_gray),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_word           (rd_word),
    .rd_level          (rd_level),
    .ser_write_valid   (ser_write_valid),
    .ser_write_address (ser_write_address),
    .ser_write_data    (ser_write_data),
    .ser_write_done    (ser_write_done),
    .ser_clearing      (ser_clearing)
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

  function automatic logic [15:0] walk_entry(input logic [7:0] address, input int edge_number);
    logic [15:0] value;
    value = 16'd0;
    foreach (walk_history[i]) begin
      if (walk_history[i].address == address && walk_history[i].edge_number <= edge_number) begin
        value = walk_history[i].data;
      end
    end
    return value;
  endfunction

  function automatic logic [36:0] expected_word(input issued_t item);
    logic [16:0] corrected;
    corrected = item.word[16:0] - {1'b0, walk_entry(item.word[24:17], item.edge_number)};
    return {4'(2 * item.pair) | {3'd0, item.word[31]}, item.word[30:25], item.quarter, item.word[24:17],
            corrected};
  endfunction

  // Count A as it stands now, or as it stood when clk_tdc entered reset
  logic [11:0] count_held;

  always @(posedge tdc_clk) begin
    if (rst_tdc_n) begin
      count_held <= gray_to_binary(gray_a);
    end
  end

  function automatic logic [11:0] count_now();
    return rst_tdc_n ? gray_to_binary(gray_a) : count_held;
  endfunction

  always @(posedge tdc_clk) begin
    if (mark_load && ser_running) begin
      mark_loads++;
    end
  end

  // FIFO models, arbiter reference and pipeline checks, all on the clk_ser edge
  always @(posedge clk) begin
    int chosen;
    int reads;
    int fullest;
    int first_starving;
    bit any_nonempty;

    edge_count++;
    if (limit_settle > 0) begin
      limit_settle--;
    end

    // Stale reports: one Gray step per discard, two edges after its R1
    settle = tdc_running ? settle + 1 : 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (settle > 3 && stale_gray[5*c +: 5] != 5'((discarded_before[c] % 32) ^ ((discarded_before[c] % 32) >> 1))) begin
        fail($sformatf("stale count of column %0d is %b after %0d discards", c, stale_gray[5*c +: 5],
                       discarded_before[c]));
      end
      discarded_before[c] = discarded[c];
    end

    // Reads issued on this edge
    reads = 0;
    chosen = -1;
    any_nonempty = 1'b0;
    for (int f = 0; f < PAIRS; f++) begin
      if (occupancy[9*f +: 9] != 9'd0) begin
        any_nonempty = 1'b1;
      end
      if (read[f]) begin
        reads++;
        chosen = f;
      end
    end
    if (reads > 1) begin
      fail("more than one FIFO read in a cycle");
    end
    if (reads != 0 && (ser_clearing || !tdc_running)) begin
      fail("read while the walk table is cleared or clk_tdc is in reset");
    end
    if (chosen >= 0) begin
      issued_t item;
      fullest = -1;
      first_starving = -1;
      for (int f = 0; f < PAIRS; f++) begin
        if (occupancy[9*f +: 9] != 9'd0) begin
          if (fullest < 0 || occupancy[9*f +: 9] > occupancy[9*fullest +: 9]) begin
            fullest = f;
          end
          if (first_starving < 0 && passed[f] >= 8) begin
            first_starving = f;
          end
        end
      end
      if (occupancy[9*chosen +: 9] == 9'd0) begin
        fail($sformatf("read of empty FIFO %0d", chosen));
      end else if (first_starving >= 0 && chosen != first_starving) begin
        fail($sformatf("read FIFO %0d, FIFO %0d was passed over eight times", chosen, first_starving));
      end else if (first_starving < 0 && chosen != fullest) begin
        fail($sformatf("read FIFO %0d, the fullest is %0d", chosen, fullest));
      end
      for (int f = 0; f < PAIRS; f++) begin
        if (f == chosen) begin
          passed[f] = 0;
          waited[f] = 0;
        end else if (occupancy[9*f +: 9] != 9'd0) begin
          passed[f] = passed[f] < 8 ? passed[f] + 1 : 8;
          waited[f]++;
          if (waited[f] > max_waited) begin
            max_waited = waited[f];
          end
          if (waited[f] > 12) begin
            fail($sformatf("FIFO %0d not read within 13 reads", f));
          end
        end
      end

      item.pair = chosen;
      item.word = fifo[chosen][0].word;
      item.old = fifo[chosen][0].old;
      item.edge_number = edge_count;
      item.count = count_now();
      item.quarter = occupancy[9*chosen + 8] ? 2'd3 : occupancy[9*chosen + 6 +: 2];
      void'(fifo[chosen].pop_front());
      issued.push_back(item);
      read_data[32*chosen +: 32] <= item.word;
    end

    // R1 decision of the word issued on the previous edge
    if (dut.r1_valid) begin
      issued_t item;
      int age;
      item = issued.pop_front();
      age = int'(12'(item.count - item.word[16:5]));
      if (item.old && !dut.stale) begin
        fail("word ahead of the third mark delivered");
      end
      // A new limit holds from the second edge after its write
      if (limit_settle == 0 && !item.old && age < limit - 8 && dut.stale) begin
        fail($sformatf("word of age %0d discarded with limit %0d", age, limit));
      end
      if (limit_settle == 0 && !item.old && age >= limit + 8 && !dut.stale) begin
        fail($sformatf("word of age %0d kept with limit %0d", age, limit));
      end
      if (dut.stale) begin
        words_stale++;
        discarded[2 * item.pair + int'(item.word[31])]++;
        if (item.old) begin
          stale_by_mark++;
        end else begin
          stale_by_age++;
        end
      end else begin
        expected.push_back(item);
      end
    end

    // Output words
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        fail("word out that was never read");
      end else begin
        logic [36:0] reference;
        reference = expected_word(expected[0]);
        if (rd_word !== reference) begin
          fail($sformatf("rd_word %h, expected %h", rd_word, reference));
        end
        void'(expected.pop_front());
        words_out++;
      end
    end

    // rd_level follows the fullest FIFO one cycle later
    if (level_known && rd_level !== level_expected) begin
      fail($sformatf("rd_level %0d, expected %0d", rd_level, level_expected));
    end
    level_expected = 4'd0;
    for (int f = 0; f < PAIRS; f++) begin
      int value;
      value = int'(occupancy[9*f +: 9]) >> 4;
      if (value > 15) begin
        value = 15;
      end
      if (4'(value) > level_expected) begin
        level_expected = 4'(value);
      end
    end
    level_known = rst_n;

    if (mark_event) begin
      mark_events++;
    end

    // New words, then the FIFO registers as the pair presents them
    // A clk_tdc reset flushes the FIFOs and the stale counts.
    if (!tdc_running) begin
      for (int f = 0; f < PAIRS; f++) begin
        fifo[f].delete();
      end
      for (int c = 0; c < COLUMNS; c++) begin
        discarded[c] = 0;
      end
    end else if ($urandom_range(1, 100) <= produce_percent) begin
      int f;
      entry_t item;
      int age;
      f = produce_pair < 0 ? $urandom_range(0, PAIRS - 1) : produce_pair;
      if (fifo[f].size() < 256) begin
        age = $urandom_range(age_low, age_high);
        item.old = $urandom_range(1, 100) <= old_percent;
        if (item.old) begin
          age = $urandom_range(2048, 8000);
        end
        item.word[31] = 1'($urandom);
        item.word[30:25] = 6'($urandom);
        item.word[24:17] = 8'($urandom);
        item.word[16:5] = count_now() - 12'(age);
        item.word[4:0] = 5'($urandom);
        fifo[f].push_back(item);
      end
    end
    for (int f = 0; f < PAIRS; f++) begin
      occupancy[9*f +: 9] <= 9'(fifo[f].size());
      old_words[f] <= fifo[f].size() != 0 && fifo[f][0].old;
    end
    rd_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Ring writes into clk_ser
  task automatic ser_write(input logic [15:0] address, input logic [15:0] data, output int cycles);
    wait (!port_busy);
    port_busy = 1'b1;
    @(posedge clk);
    #1.0;
    ser_write_address = address;
    ser_write_data = data;
    ser_write_valid = 1'b1;
    cycles = 0;
    while (!ser_write_done) begin
      @(posedge clk);
      #1.0;
      cycles++;
      if (!rst_n) begin
        ser_write_valid = 1'b0;
        port_busy = 1'b0;
        return;
      end
      if (cycles > 100) begin
        fail("ser write not done");
        break;
      end
    end
    if (address == 16'h2002) begin
      limit = limit_written;
      limit_settle = 2;
    end
    if (address[15:8] == 8'h10) begin
      walk_history.push_back('{edge_count, address[7:0], data});
      walk_writes++;
      if (cycles > max_walk_wait) begin
        max_walk_wait = cycles;
      end
    end
    @(posedge clk);
    #1.0;
    ser_write_valid = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic set_age_limit(input logic [15:0] data, input int stored);
    int cycles;
    limit_written = stored;
    ser_write(16'h2002, data, cycles);
  endtask

  initial begin
    forever begin
      int cycles;
      @(posedge clk);
      if (walk_traffic && !ser_clearing && !port_busy && $urandom_range(1, 40) == 1) begin
        ser_write(16'h1000 | 16'($urandom_range(0, 255)), 16'($urandom), cycles);
        if (cycles > 20) begin
          fail($sformatf("walk write waited %0d cycles", cycles));
        end
      end
    end
  end

  task automatic check_clearing();
    int cycles;
    cycles = 0;
    @(posedge clk);
    while (ser_clearing) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles != 256) begin
      fail($sformatf("walk table cleared in %0d cycles", cycles));
    end
  endtask

  task automatic drain();
    produce_percent = 0;
    ready_percent = 100;
    wait (issued.size() == 0 && expected.size() == 0 && fifo[0].size() == 0 && fifo[1].size() == 0 &&
          fifo[2].size() == 0 && fifo[3].size() == 0 && fifo[4].size() == 0 && !rd_valid);
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int cycles;
    int first;
    int out_before;

    #4.0;
    rst_tdc_n = 1'b0;
    rst_n = 1'b0;
    #300.0;
    @(posedge tdc_clk);
    #0.5;
    rst_tdc_n = 1'b1;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;

    // Walk table cleared before any read, with words already waiting
    produce_percent = 100;
    ready_percent = 0;
    age_low = 12;
    age_high = 100;
    check_clearing();

    // Full rate: about 1050 words wait, each younger than the limit when read
    repeat (800) @(posedge clk);
    produce_percent = 0;
    ready_percent = 100;
    wait (rd_valid && rd_ready);
    #1.0;
    out_before = words_out;
    first = edge_count;
    repeat (900) @(posedge clk);
    #1.0;
    if (words_out - out_before != 900) begin
      fail($sformatf("%0d words in 900 cycles at full rate", words_out - out_before));
    end
    $display("full rate: %0d words in %0d cycles, %0d stale", words_out - out_before, edge_count - first,
             words_stale);
    drain();

    // Walk writes on an idle read side
    ser_write(16'h1005, 16'h0123, cycles);
    if (cycles > 3) begin
      fail($sformatf("idle walk write took %0d cycles", cycles));
    end

    // One FIFO full: its first reads carry occupancy 256
    produce_pair = 3;
    produce_percent = 100;
    ready_percent = 0;
    repeat (300) @(posedge clk);
    if (occupancy[9*3 +: 9] != 9'd256) begin
      fail("FIFO 3 not full");
    end
    produce_pair = -1;
    drain();

    // Walk writes during full-rate traffic steal a slot
    produce_percent = 100;
    ready_percent = 0;
    repeat (300) @(posedge clk);
    ready_percent = 100;
    walk_traffic = 1'b1;
    repeat (3000) @(posedge clk);

    // Random traffic around a low age limit, with words past three marks
    set_age_limit(16'd300, 300);
    produce_percent = 40;
    ready_percent = 70;
    age_low = 12;
    age_high = 700;
    old_percent = 5;
    repeat (6000) @(posedge clk);

    // Saturated limit, then words on either side of 2048
    set_age_limit(16'h0fff, 2048);
    age_low = 1700;
    age_high = 2400;
    repeat (4000) @(posedge clk);
    set_age_limit(16'd0, 0);
    age_low = 12;
    age_high = 20;
    repeat (500) @(posedge clk);
    set_age_limit(16'd2047, 2047);
    age_low = 12;
    age_high = 3000;
    repeat (3000) @(posedge clk);

    // clk_tdc reset in mid-traffic
    @(negedge tdc_clk);
    rst_tdc_n = 1'b0;
    #210.0;
    @(posedge tdc_clk);
    #0.5;
    rst_tdc_n = 1'b1;
    repeat (1500) @(posedge clk);

    // clk_ser reset in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    walk_traffic = 1'b0;
    issued.delete();
    expected.delete();
    walk_history.delete();
    for (int f = 0; f < PAIRS; f++) begin
      fifo[f].delete();
      passed[f] = 0;
      waited[f] = 0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      discarded[c] = 0;
      discarded_before[c] = 0;
    end
    limit = 2048;
    #210.0;
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    check_clearing();
    walk_traffic = 1'b1;
    repeat (3000) @(posedge clk);
    walk_traffic = 1'b0;
    drain();

    $display("out %0d stale %0d (age %0d, mark %0d) walk writes %0d, longest walk wait %0d, longest pass %0d",
             words_out, words_stale, stale_by_age, stale_by_mark, walk_writes, max_walk_wait, max_waited);
    $display("marks loaded %0d, seen %0d", mark_loads, mark_events);
    if (mark_events < 10 || mark_events < mark_loads - 3 || mark_events > mark_loads) begin
      fail("mark events do not follow the marks");
    end
    if (stale_by_age < 100 || stale_by_mark < 100 || max_walk_wait < 16 || max_waited < 8 || walk_writes < 50) begin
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
