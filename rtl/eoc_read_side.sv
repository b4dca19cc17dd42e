// Partition read side on clk_ser: occupancy arbiter, age check, walk
// correction and the skid buffer in front of rd_word.
// R0 picks the fullest FIFO (or one passed over by eight reads) and reads its
// SRAM, R1 discards stale words and reads the walk table at the word's ToT,
// and R2 writes the word and its walk entry into the skid buffer. The walk
// entry is subtracted on the way into the rd_word register. A read is issued
// only when the four places (skid and rd_word) can take it with every word
// in flight, so the stream never stops while rd_ready stays high.
module eoc_read_side #(
  parameter int COLUMNS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tdc_running,
  input  logic [11:0]              count_gray,
  input  logic                     mark_toggle,
  output logic                     mark_event,

  input  logic [9*COLUMNS/2-1:0]   occupancy,
  input  logic [COLUMNS/2-1:0]     old_words,
  output logic [COLUMNS/2-1:0]     read,
  input  logic [32*COLUMNS/2-1:0]  read_data,
  output logic [5*COLUMNS-1:0]     stale_gray,

  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [36:0]              rd_word,
  output logic [3:0]               rd_level,

  input  logic                     ser_write_valid,
  input  logic [15:0]              ser_write_address,
  input  logic [15:0]              ser_write_data,
  output logic                     ser_write_done,
  output logic                     ser_clearing
);

  localparam int PAIRS = COLUMNS / 2;
  localparam int SKID_DEPTH = 3;
  localparam int PLACES = SKID_DEPTH + 1;
  localparam int STEAL_WAIT = 16;
  localparam logic [11:0] AGE_LIMIT_MAX = 12'd2048;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    FINISH
  } state_t;

  function automatic logic [11:0] gray_to_binary12(input logic [11:0] gray);
    logic [11:0] binary;
    for (int i = 0; i < 12; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [4:0] gray_increment(input logic [4:0] gray);
    logic [4:0] binary;
    for (int i = 0; i < 5; i++) begin
      binary[i] = ^(gray >> i);
    end
    binary = binary + 5'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [11:0]      count_sync;
  logic [11:0]      count_binary;
  logic [12:0]      difference;
  logic [11:0]      now;
  logic [11:0]      threshold;
  logic             low_valid;
  logic             high_all;
  logic             mark_sync;
  logic             mark_seen;

  logic [8:0]       fifo_occupancy [PAIRS];
  logic [PAIRS-1:0] nonempty;
  logic [PAIRS-1:0] fullest;
  logic [PAIRS-1:0] starving;
  logic [PAIRS-1:0] first_starving;
  logic [PAIRS-1:0] choice;
  logic [3:0]       passed [PAIRS];
  logic [8:0]       chosen_occupancy;
  logic [8:0]       fullest_occupancy;
  logic             credit;
  logic             steal;
  logic             issue;

  logic             r1_valid;
  logic [PAIRS-1:0] r1_select;
  logic [2:0]       r1_pair;
  logic [1:0]       r1_quarter;
  logic             r1_old;
  logic [31:0]      word;
  logic [11:0]      count;
  logic [11:0]      age_limit;
  logic             stale;

  logic             r2_valid;
  logic             r2_stale;
  logic [3:0]       r2_column;
  logic [5:0]       r2_pixel;
  logic [1:0]       r2_quarter;
  logic [7:0]       r2_tot;
  logic [16:0]      r2_time;
  logic [52:0]      skid [SKID_DEPTH];
  logic [1:0]       skid_write;
  logic [1:0]       skid_read;
  logic [1:0]       skid_count;
  logic [52:0]      head;
  logic [16:0]      corrected;
  logic             load;
  logic             pop;
  logic [2:0]       held;

  logic [4:0]       stale_count [COLUMNS];

  state_t           state;
  logic [4:0]       wait_count;
  logic             walk_write_now;
  logic             clearing;
  logic [7:0]       clear_address;
  logic             walk_enable;
  logic             walk_write;
  logic [7:0]       walk_address;
  logic [15:0]      walk_write_data;
  logic [15:0]      walk_read_data;

  // Running count and marks from clk_tdc
  // The count is held through a clk_tdc reset, so words already in flight
  // are judged against the count that they were written under.
  // A word of count n is stale when (now - n) mod 4096 >= AGE_LIMIT. To keep
  // the subtraction out of R1, which starts late behind the SRAM, we form
  // now - AGE_LIMIT here a cycle ahead. For n <= now the word is stale when
  // that is not negative and n is at most its low twelve bits; for n > now
  // it is stale when the difference is at least -1, or else when n is at
  // most its low twelve bits, which are then now + 4096 - AGE_LIMIT.
  eoc_sync3 #(
    .WIDTH (12)
  ) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray),
    .q     (count_sync)
  );

  eoc_sync3 #(
    .WIDTH (1)
  ) u_mark_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mark_toggle),
    .q     (mark_sync)
  );

  assign mark_event = tdc_running && mark_sync != mark_seen;

  assign count_binary = gray_to_binary12(count_sync);
  assign difference = {1'b0, count_binary} - {1'b0, age_limit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now       <= 12'd0;
      threshold <= 12'd0;
      low_valid <= 1'b0;
      high_all  <= 1'b0;
      mark_seen <= 1'b0;
    end else if (!tdc_running) begin
      mark_seen <= 1'b0;
    end else begin
      now       <= count_binary;
      threshold <= difference[11:0];
      low_valid <= !difference[12];
      high_all  <= !difference[12] || difference == 13'h1fff;
      mark_seen <= mark_sync;
    end
  end

  // R0: occupancy arbiter
  for (genvar f = 0; f < PAIRS; f++) begin : g_fifo
    assign fifo_occupancy[f] = occupancy[9*f +: 9];
    assign nonempty[f] = fifo_occupancy[f] != 9'd0;
    assign starving[f] = nonempty[f] && passed[f][3];
  end

  // Fullest non-empty FIFO, lowest index on a tie
  always_comb begin
    for (int f = 0; f < PAIRS; f++) begin
      fullest[f] = nonempty[f];
      for (int g = 0; g < PAIRS; g++) begin
        if (g < f) begin
          fullest[f] = fullest[f] && fifo_occupancy[f] > fifo_occupancy[g];
        end else if (g > f) begin
          fullest[f] = fullest[f] && fifo_occupancy[f] >= fifo_occupancy[g];
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < PAIRS; f++) begin
      first_starving[f] = starving[f];
      for (int g = 0; g < f; g++) begin
        first_starving[f] = first_starving[f] && !starving[g];
      end
    end
  end

  assign choice = |starving ? first_starving : fullest;

  always_comb begin
    chosen_occupancy = 9'd0;
    fullest_occupancy = 9'd0;
    for (int f = 0; f < PAIRS; f++) begin
      chosen_occupancy = chosen_occupancy | (choice[f] ? fifo_occupancy[f] : 9'd0);
      fullest_occupancy = fullest_occupancy | (fullest[f] ? fifo_occupancy[f] : 9'd0);
    end
  end

  // Credit counts the words in the skid buffer, in rd_word and in both
  // pipeline stages, less the one that leaves on this edge. rd_ready comes
  // from a top register, so it is early enough for the issue path.
  assign held = {1'b0, skid_count} + {2'd0, rd_valid} + {2'd0, r1_valid} + {2'd0, r2_valid};
  assign credit = held < 3'(PLACES) || (pop && held == 3'(PLACES));
  assign issue = tdc_running && !clearing && !steal && credit && |nonempty;
  assign read = issue ? choice : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < PAIRS; f++) begin
        passed[f] <= 4'd0;
      end
    end else if (!tdc_running) begin
      for (int f = 0; f < PAIRS; f++) begin
        passed[f] <= 4'd0;
      end
    end else if (issue) begin
      for (int f = 0; f < PAIRS; f++) begin
        if (choice[f]) begin
          passed[f] <= 4'd0;
        end else if (nonempty[f] && !passed[f][3]) begin
          passed[f] <= passed[f] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid   <= 1'b0;
      r1_select  <= '0;
      r1_quarter <= 2'd0;
      r1_old     <= 1'b0;
    end else begin
      r1_valid   <= issue;
      r1_select  <= choice;
      r1_quarter <= chosen_occupancy[8] ? 2'd3 : chosen_occupancy[7:6];
      r1_old     <= |(choice & old_words);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_level <= 4'd0;
    end else begin
      rd_level <= fullest_occupancy[8] ? 4'd15 : fullest_occupancy[7:4];
    end
  end

  // R1: age check and walk table read
  always_comb begin
    word = 32'd0;
    r1_pair = 3'd0;
    for (int f = 0; f < PAIRS; f++) begin
      word = word | (r1_select[f] ? read_data[32*f +: 32] : 32'd0);
      r1_pair = r1_pair | (r1_select[f] ? 3'(f) : 3'd0);
    end
  end

  assign count = word[16:5];

  always_comb begin
    if (count <= now) begin
      stale = r1_old || (low_valid && count <= threshold);
    end else begin
      stale = r1_old || high_all || count <= threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid   <= 1'b0;
      r2_stale   <= 1'b0;
      r2_column  <= 4'd0;
      r2_pixel   <= 6'd0;
      r2_quarter <= 2'd0;
      r2_tot     <= 8'd0;
      r2_time    <= 17'd0;
    end else begin
      r2_valid   <= r1_valid && !stale;
      r2_stale   <= r1_valid && stale;
      r2_column  <= {r1_pair, word[31]};
      r2_pixel   <= word[30:25];
      r2_quarter <= r1_quarter;
      r2_tot     <= word[24:17];
      r2_time    <= word[16:0];
    end
  end

  // Walk table
  // Clearing after reset, a ring write in a slot with no word in R1, or the
  // read of the word in R1.
  assign walk_write_now = state == WALK && !r1_valid && !clearing;
  assign walk_write = clearing || walk_write_now;
  assign walk_enable = walk_write || r1_valid;
  assign walk_write_data = clearing ? 16'd0 : ser_write_data;

  always_comb begin
    if (clearing) begin
      walk_address = clear_address;
    end else if (walk_write_now) begin
      walk_address = ser_write_address[7:0];
    end else begin
      walk_address = word[24:17];
    end
  end

  eoc_walk_ram u_walk_ram (
    .clk        (clk),
    .enable     (walk_enable),
    .write      (walk_write),
    .address    (walk_address),
    .write_data (walk_write_data),
    .read_data  (walk_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign ser_clearing = clearing;

  // Ring writes into clk_ser
  // The ring passes only valid addresses: WALK at 0x1000 + e and AGE_LIMIT
  // at 0x2002. A walk write that finds R1 busy for 16 cycles stops R0 for
  // one cycle.
  assign steal = state == WALK && wait_count == 5'(STEAL_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      wait_count     <= 5'd0;
      ser_write_done <= 1'b0;
      age_limit      <= AGE_LIMIT_MAX;
    end else begin
      ser_write_done <= 1'b0;
      case (state)
        IDLE: begin
          wait_count <= 5'd0;
          if (ser_write_valid) begin
            if (ser_write_address[12]) begin
              state <= WALK;
            end else begin
              age_limit      <= ser_write_data[11:0] > AGE_LIMIT_MAX ? AGE_LIMIT_MAX : ser_write_data[11:0];
              ser_write_done <= 1'b1;
              state          <= FINISH;
            end
          end
        end
        WALK: begin
          if (walk_write_now) begin
            ser_write_done <= 1'b1;
            state          <= FINISH;
          end else if (!steal) begin
            wait_count <= wait_count + 5'd1;
          end
        end
        default: begin
          if (!ser_write_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // R2: word and walk entry into the skid buffer
  // The walk entry arrives late from its SRAM, so the subtraction waits until
  // the word moves on into rd_word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid[i] <= 53'd0;
      end
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (r2_valid) begin
        skid[skid_write] <= {r2_column, r2_pixel, r2_quarter, r2_tot, r2_time, walk_read_data};
        skid_write       <= skid_write == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write + 2'd1;
      end
      if (load) begin
        skid_read <= skid_read == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + {1'd0, r2_valid} - {1'd0, load};
    end
  end

  // Walk correction into rd_word
  assign head = skid[skid_read];
  assign corrected = head[32:16] - {1'b0, head[15:0]};
  assign pop = rd_valid && rd_ready;
  assign load = skid_count != 2'd0 && (!rd_valid || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_word  <= 37'd0;
    end else if (load) begin
      rd_valid <= 1'b1;
      rd_word  <= {head[52:33], corrected};
    end else if (pop) begin
      rd_valid <= 1'b0;
    end
  end

  // Stale discards per column, in Gray code for clk_tdc
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        stale_count[c] <= 5'd0;
      end
    end else if (!tdc_running) begin
      for (int c = 0; c < COLUMNS; c++) begin
        stale_count[c] <= 5'd0;
      end
    end else if (r2_stale) begin
      stale_count[r2_column] <= gray_increment(stale_count[r2_column]);
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_stale
    assign stale_gray[5*c +: 5] = stale_count[c];
  end

endmodule
