// Column pair: two column front ends sharing one two-clock SRAM FIFO.
// The write side runs on the pair's gated clk_tdc, which opens while either
// column has work, a mask write waits or the FIFO is being flushed. The read
// side keeps the read pointer, the occupancy and the mark counts on clk_ser.
// Pointers cross in Gray code through three flops, and either domain's reset
// flushes the FIFO on both sides. The arbiter drops a hit that has grown too
// old in its hit buffer instead of writing it.
module eoc_pair (
  input  logic        clk,
  input  logic        partition_clk,
  input  logic        rst_n,
  input  logic        rst_all_n,
  input  logic        scan_en,
  input  logic        ser_running,
  input  logic        ignore_req,
  input  logic        drop_all,
  input  logic [5:0]  split_low,
  input  logic [5:0]  split_high,

  input  logic [1:0]  col_req,
  output logic [1:0]  col_ack,
  input  logic [63:0] lead_phase,
  input  logic [63:0] trail_phase,
  input  logic [23:0] lead_gray_a,
  input  logic [23:0] lead_gray_b,
  input  logic [23:0] trail_gray_a,
  input  logic [23:0] trail_gray_b,
  input  logic [11:0] pixel,

  input  logic        mask_request,
  input  logic        mask_column,
  input  logic [1:0]  mask_word,
  input  logic [15:0] mask_data,
  output logic        mask_done,

  output logic        enable_next,
  input  logic        mark_load,
  input  logic [11:0] count_a,
  output logic [1:0]  ev_hit,
  output logic [1:0]  ev_drop,

  input  logic        ser_clk,
  input  logic        ser_rst_n,
  input  logic        tdc_running,
  input  logic        mark_event,
  input  logic        read,
  output logic [8:0]  occupancy,
  output logic        old_words,
  output logic [31:0] read_data
);

  // Stale from this age at the FIFO write. The read side's marks let a word
  // stay 3076 periods in the FIFO, and its age must stay below 4096 there.
  localparam logic [11:0] STALE_AGE = 12'd1016;

  function automatic logic [8:0] binary_to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    for (int i = 0; i < 9; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Words ahead of a mark: the 9-bit difference is negative when the read
  // side has already passed the mark, which a late mark toggle can cause.
  function automatic logic [8:0] words_ahead(input logic [8:0] mark, input logic [8:0] position);
    logic [8:0] difference;
    difference = mark - position;
    if (difference[8] && difference[7:0] != 8'd0) begin
      return 9'd0;
    end
    return difference;
  endfunction

  function automatic logic [8:0] less_one(input logic [8:0] count);
    return count == 9'd0 ? 9'd0 : count - 9'd1;
  endfunction

  logic        enable;
  logic        gated_clk;
  logic [1:0]  pending;
  logic [1:0]  busy;
  logic [1:0]  mask_write;
  logic        mask_waiting;

  logic [1:0]  hit_valid;
  logic [30:0] hit_data [2];
  logic [1:0]  hit_old;
  logic [1:0]  hit_pop;

  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_gray_seen;
  logic        full;
  logic        take;
  logic        stale;
  logic [11:0] write_age;
  logic        write;
  logic        select;
  logic        last_column;

  logic [8:0]  read_pointer;
  logic [8:0]  read_position;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_sync;
  logic [8:0]  write_seen;
  logic [8:0]  available;
  logic [8:0]  occupancy_kept;
  logic [8:0]  occupancy_taken;
  logic        read_last;
  logic [8:0]  mark_pointer;
  logic [8:0]  ahead [3];
  logic [8:0]  ahead_now [3];
  logic [8:0]  mark_ahead;

  // Pair enable and gate
  assign mask_waiting = mask_request ^ mask_done;
  assign enable_next = |pending || |busy || mask_waiting || !ser_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  eoc_clock_gate u_clock_gate (
    .clk         (partition_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Mask write
  assign mask_write[0] = mask_waiting && !mask_column;
  assign mask_write[1] = mask_waiting && mask_column;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_done <= 1'b0;
    end else begin
      mask_done <= mask_request;
    end
  end

  // Columns
  for (genvar k = 0; k < 2; k++) begin : g_column
    eoc_column u_column (
      .clk          (clk),
      .gated_clk    (gated_clk),
      .rst_n        (rst_n),
      .rst_all_n    (rst_all_n),
      .ignore_req   (ignore_req),
      .drop_all     (drop_all),
      .split_low    (split_low),
      .split_high   (split_high),
      .col_req      (col_req[k]),
      .col_ack      (col_ack[k]),
      .lead_phase   (lead_phase[32*k +: 32]),
      .trail_phase  (trail_phase[32*k +: 32]),
      .lead_gray_a  (lead_gray_a[12*k +: 12]),
      .lead_gray_b  (lead_gray_b[12*k +: 12]),
      .trail_gray_a (trail_gray_a[12*k +: 12]),
      .trail_gray_b (trail_gray_b[12*k +: 12]),
      .pixel        (pixel[6*k +: 6]),
      .mask_write   (mask_write[k]),
      .mask_word    (mask_word),
      .mask_data    (mask_data),
      .mark         (mark_load),
      .pending      (pending[k]),
      .busy         (busy[k]),
      .hit_valid    (hit_valid[k]),
      .hit_data     (hit_data[k]),
      .hit_old      (hit_old[k]),
      .hit_pop      (hit_pop[k]),
      .hit_stale    (stale),
      .ev_hit       (ev_hit[k]),
      .ev_drop      (ev_drop[k])
    );
  end

  // Read pointer into clk_tdc
  eoc_sync3 #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign read_gray_seen = ser_running ? read_gray_sync : 9'd0;

  // Pair arbiter
  // The column not written last goes first when both hold a word. A stale hit
  // takes its slot and leaves the buffer without a write.
  assign full = write_gray == {~read_gray_seen[8:7], read_gray_seen[6:0]};
  assign take = ser_running && !full && |hit_valid;
  assign select = &hit_valid ? !last_column : hit_valid[1];
  assign hit_pop[0] = take && !select;
  assign hit_pop[1] = take && select;

  assign write_age = count_a - hit_data[select][16:5];
  assign stale = hit_old[select] || write_age >= STALE_AGE;
  assign write = take && !stale;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
      last_column   <= 1'b0;
    end else if (!ser_running) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
    end else if (take) begin
      if (!stale) begin
        write_pointer <= write_pointer + 9'd1;
        write_gray    <= binary_to_gray(write_pointer + 9'd1);
      end
      last_column <= select;
    end
  end

  eoc_fifo_ram u_fifo_ram (
    .write_clk     (gated_clk),
    .write_enable  (write),
    .write_address (write_pointer[7:0]),
    .write_data    ({select, hit_data[select]}),
    .read_clk      (ser_clk),
    .read_enable   (read),
    .read_address  (read_position[7:0]),
    .read_data     (read_data)
  );

  // Mark register
  // Taken on the ungated clock, so a stalled FIFO is marked too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pointer <= 9'd0;
    end else if (!ser_running) begin
      mark_pointer <= 9'd0;
    end else if (mark_load) begin
      mark_pointer <= write_pointer;
    end
  end

  // Write pointer into clk_ser
  eoc_sync3 #(
    .WIDTH (9)
  ) u_write_sync (
    .clk   (ser_clk),
    .rst_n (ser_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_seen = tdc_running ? gray_to_binary(write_gray_sync) : 9'd0;

  // Read pointer, occupancy and mark counts
  // The read strobe comes late in the cycle from the arbiter, so it reaches
  // only the SRAM and read_last. The pointer and the mark counts take each
  // read one edge later, and read_position, occupancy and ahead_now give
  // their values with that read counted.
  assign read_position = read_last ? read_pointer + 9'd1 : read_pointer;
  assign available = write_seen - read_position;

  always_ff @(posedge ser_clk or negedge ser_rst_n) begin
    if (!ser_rst_n) begin
      read_pointer    <= 9'd0;
      read_gray       <= 9'd0;
      occupancy_kept  <= 9'd0;
      occupancy_taken <= 9'd0;
      read_last       <= 1'b0;
    end else if (!tdc_running) begin
      read_pointer    <= 9'd0;
      read_gray       <= 9'd0;
      occupancy_kept  <= 9'd0;
      occupancy_taken <= 9'd0;
      read_last       <= 1'b0;
    end else begin
      read_pointer    <= read_position;
      read_gray       <= binary_to_gray(read_position);
      occupancy_kept  <= available;
      occupancy_taken <= available - 9'd1;
      read_last       <= read;
    end
  end

  assign occupancy = read_last ? occupancy_taken : occupancy_kept;

  // ahead_now[i] is the number of words written before the (i+1)-th most
  // recent mark that are still in the FIFO.
  for (genvar i = 0; i < 3; i++) begin : g_ahead
    assign ahead_now[i] = read_last ? less_one(ahead[i]) : ahead[i];
  end

  assign mark_ahead = words_ahead(mark_pointer, read_position);

  always_ff @(posedge ser_clk or negedge ser_rst_n) begin
    if (!ser_rst_n) begin
      for (int i = 0; i < 3; i++) begin
        ahead[i] <= 9'd0;
      end
    end else if (!tdc_running) begin
      for (int i = 0; i < 3; i++) begin
        ahead[i] <= 9'd0;
      end
    end else if (mark_event) begin
      ahead[0] <= mark_ahead;
      ahead[1] <= ahead_now[0];
      ahead[2] <= ahead_now[1];
    end else begin
      for (int i = 0; i < 3; i++) begin
        ahead[i] <= ahead_now[i];
      end
    end
  end

  assign old_words = ahead_now[2] != 9'd0;

endmodule
