// Unit testbench of the lane arbiter and its lane buffers
module eoc_lane_arbiter_tb;

  localparam int PARTITIONS = 4;
  localparam int WAIT_BOUND = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   rd_valid;
  logic [147:0] rd_word;
  logic [15:0]  rd_level;
  logic [3:0]   rd_ready;
  logic [79:0]  lane_data;
  logic [1:0]   lane_valid;
  logic [1:0]   lane_ready;

  eoc_lane_arbiter dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_level   (rd_level),
    .rd_ready   (rd_ready),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready)
  );

  always #5 clk = ~clk;

  // Partition models
  // Mode 0 is idle, 1 streams a word every cycle, 2 adds a word with the given percent.
  int          mode [PARTITIONS];
  int          rate [PARTITIONS];
  logic [3:0]  level [PARTITIONS];
  bit          random_level;
  logic [36:0] source [PARTITIONS][$];
  logic [15:0] next_sequence [PARTITIONS];
  logic [36:0] outstanding [PARTITIONS][logic [15:0]];

  // Lane receivers
  int          ready_percent [2];
  bit          ready_forced_low [2];
  bit          hold_check [2];
  logic [39:0] held_data [2];
  int          last_sequence [2][PARTITIONS];

  // Figures
  int  errors = 0;
  longint cycle = 0;
  longint delivered = 0;
  int  wait_edges [PARTITIONS];
  int  max_wait = 0;
  bit  measure_wait = 1'b0;
  bit  lanes_all_ready = 1'b1;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [36:0] make_word(input int p);
    logic [36:0] word;
    word = {next_sequence[p], 21'($urandom)};
    next_sequence[p] = next_sequence[p] + 16'd1;
    return word;
  endfunction

  function automatic bit sequence_after(input logic [15:0] later, input logic [15:0] earlier);
    logic [15:0] difference;
    difference = later - earlier;
    return difference != 0 && difference < 16'h8000;
  endfunction

  // One clock edge of the models
  always @(posedge clk) begin
    logic [3:0] taken;
    logic [1:0] ready_now;
    cycle++;
    ready_now = lane_ready;

    if (!rst_n) begin
      if (rd_ready !== '0) begin
        fail("rd_ready high in reset");
      end
      if (lane_valid !== '0) begin
        fail("lane_valid high in reset");
      end
    end

    // Lane outputs
    for (int l = 0; l < 2; l++) begin
      logic [39:0] word;
      logic [1:0]  p;
      logic [15:0] sequence_number;
      word = lane_data[40*l +: 40];
      if (hold_check[l] && rst_n) begin
        if (lane_valid[l] !== 1'b1 || word !== held_data[l]) begin
          fail($sformatf("lane %0d changed while not ready", l));
        end
      end
      hold_check[l] = 1'b0;
      if (rst_n && lane_valid[l] === 1'b1) begin
        if (ready_now[l]) begin
          p = word[38:37];
          sequence_number = word[36:21];
          if (^word !== 1'b0) begin
            fail($sformatf("lane %0d parity wrong: %h", l, word));
          end
          if (!outstanding[p].exists(sequence_number)) begin
            fail($sformatf("lane %0d word %h never sent or sent twice", l, word));
          end else begin
            if (outstanding[p][sequence_number] !== word[36:0]) begin
              fail($sformatf("lane %0d word %h corrupted", l, word));
            end
            outstanding[p].delete(sequence_number);
          end
          if (last_sequence[l][p] >= 0 &&
              !sequence_after(sequence_number, 16'(last_sequence[l][p]))) begin
            fail($sformatf("lane %0d partition %0d out of order", l, p));
          end
          last_sequence[l][p] = int'(sequence_number);
          delivered++;
        end else begin
          hold_check[l] = 1'b1;
          held_data[l] = word;
        end
      end
    end

    // Partition transfers
    taken = rd_valid & rd_ready;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rd_valid[p]) begin
        wait_edges[p]++;
      end
      if (taken[p]) begin
        logic [36:0] word;
        word = source[p].pop_front();
        outstanding[p][word[36:21]] = word;
        if (measure_wait && lanes_all_ready && wait_edges[p] > max_wait) begin
          max_wait = wait_edges[p];
        end
        wait_edges[p] = 0;
      end
    end

    // New words
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        source[p].delete();
      end else if (mode[p] == 1) begin
        while (source[p].size() < 2) begin
          source[p].push_back(make_word(p));
        end
      end else if (mode[p] == 2 && source[p].size() < 4 && $urandom_range(99) < rate[p]) begin
        source[p].push_back(make_word(p));
      end
    end

    // Drive the next cycle
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [3:0] next_level;
      next_level = random_level ? 4'($urandom) : level[p];
      rd_valid[p] <= source[p].size() != 0;
      rd_word[37*p +: 37] <= source[p].size() != 0 ? source[p][0] : 37'($urandom);
      rd_level[4*p +: 4] <= next_level;
    end
    for (int l = 0; l < 2; l++) begin
      lane_ready[l] <= !ready_forced_low[l] && $urandom_range(99) < ready_percent[l];
    end
  end

  task automatic set_modes(input int m0, input int m1, input int m2, input int m3);
    mode[0] = m0;
    mode[1] = m1;
    mode[2] = m2;
    mode[3] = m3;
  endtask

  task automatic set_levels(input int l0, input int l1, input int l2, input int l3);
    level[0] = 4'(l0);
    level[1] = 4'(l1);
    level[2] = 4'(l2);
    level[3] = 4'(l3);
    random_level = 1'b0;
  endtask

  task automatic set_ready(input int percent0, input int percent1);
    ready_percent[0] = percent0;
    ready_percent[1] = percent1;
    lanes_all_ready = percent0 >= 100 && percent1 >= 100;
  endtask

  // Rate over a window of clk_ser cycles
  task automatic measure_rate(input string name, input int cycles, input int minimum);
    longint start;
    start = delivered;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d lane words in %0d cycles", name, delivered - start, cycles);
    if (delivered - start < minimum) begin
      fail($sformatf("%s: rate below %0d words", name, minimum));
    end
  endtask

  task automatic drain;
    set_modes(0, 0, 0, 0);
    set_ready(100, 100);
    repeat (40) @(posedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (outstanding[p].num() != 0 || source[p].size() != 0) begin
        fail($sformatf("partition %0d: %0d words lost", p, outstanding[p].num() + source[p].size()));
      end
    end
  endtask

  // Full-rate streaming from a set of partitions
  task automatic stream(input int m0, input int m1, input int m2, input int m3, input string name);
    set_modes(m0, m1, m2, m3);
    set_ready(100, 100);
    repeat (50) @(posedge clk);
    measure_wait = 1'b1;
    measure_rate(name, 1000, 2000);
    measure_wait = 1'b0;
    drain();
  endtask

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      next_sequence[p] = 16'(p * 4096);
      wait_edges[p] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        last_sequence[l][p] = -1;
      end
      ready_forced_low[l] = 1'b0;
      hold_check[l] = 1'b0;
    end
    set_modes(0, 0, 0, 0);
    set_levels(0, 0, 0, 0);
    set_ready(100, 100);
    rd_valid = '0;
    rd_word = '0;
    rd_level = '0;
    lane_ready = '0;

    // Reset
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Two to four partitions at full rate
    stream(0, 1, 1, 0, "partitions 1 and 2");
    stream(1, 0, 0, 1, "partitions 0 and 3");
    set_levels(3, 9, 0, 15);
    stream(1, 1, 1, 0, "partitions 0, 1 and 2");
    set_levels(0, 0, 0, 0);
    stream(1, 1, 1, 1, "four partitions, equal levels");
    set_levels(15, 15, 0, 0);
    stream(1, 1, 1, 1, "four partitions, 0 and 1 fullest");
    set_levels(0, 15, 15, 0);
    stream(1, 1, 1, 1, "four partitions, 1 and 2 fullest");
    set_levels(15, 0, 0, 0);
    stream(1, 1, 1, 0, "three partitions, 0 fullest");

    // Bursty traffic with both lanes ready
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        mode[p] = 1 + $urandom_range(1);
        rate[p] = 30 + $urandom_range(70);
      end
      random_level = 1'b1;
      set_ready(100, 100);
      measure_wait = 1'b1;
      repeat (1000) @(posedge clk);
      measure_wait = 1'b0;
      drain();
    end
    $display("longest wait with both lanes ready: %0d edges", max_wait);
    if (max_wait > WAIT_BOUND) begin
      fail($sformatf("a partition waited %0d edges, bound %0d", max_wait, WAIT_BOUND));
    end

    // One lane stopped for a stretch
    set_levels(0, 0, 0, 0);
    random_level = 1'b1;
    set_modes(1, 1, 1, 1);
    set_ready(100, 100);
    repeat (100) @(posedge clk);
    ready_forced_low[1] = 1'b1;
    set_ready(70, 100);
    measure_rate("lane 1 stopped", 300, 180);
    ready_forced_low[1] = 1'b0;
    ready_forced_low[0] = 1'b1;
    repeat (300) @(posedge clk);
    ready_forced_low[0] = 1'b0;
    drain();

    // Random traffic and random lane_ready
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        mode[p] = $urandom_range(2);
        rate[p] = $urandom_range(100);
      end
      random_level = 1'b1;
      set_ready($urandom_range(100), $urandom_range(100));
      repeat (1000) @(posedge clk);
      drain();
    end

    // Reset in mid-traffic clears the lanes
    set_modes(1, 1, 1, 1);
    set_ready(50, 50);
    repeat (100) @(posedge clk);
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    for (int p = 0; p < PARTITIONS; p++) begin
      outstanding[p].delete();
    end
    for (int l = 0; l < 2; l++) begin
      hold_check[l] = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        last_sequence[l][p] = -1;
      end
    end
    #2 rst_n = 1'b1;
    repeat (200) @(posedge clk);
    drain();

    $display("%0d lane words checked", delivered);
    if (errors == 0 && delivered > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
