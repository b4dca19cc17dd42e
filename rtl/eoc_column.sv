// Column front end. The toggle request is synchronized on the ungated clock,
// and the hit is captured on the gated edge after the pair enable register
// has loaded the pending flag (E3), where col_ack toggles. E4 turns both phase
// codes and Gray counts into 17-bit times, and E5 forms the ToT, checks the
// pixel mask and writes the four-entry hit buffer or drops the hit. A hit that
// the pair arbiter finds stale leaves the buffer without a FIFO write and is
// counted as a drop.
module eoc_column (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        rst_all_n,
  input  logic        ignore_req,
  input  logic        drop_all,
  input  logic [5:0]  split_low,
  input  logic [5:0]  split_high,
  input  logic        col_req,
  output logic        col_ack,
  input  logic [31:0] lead_phase,
  input  logic [31:0] trail_phase,
  input  logic [11:0] lead_gray_a,
  input  logic [11:0] lead_gray_b,
  input  logic [11:0] trail_gray_a,
  input  logic [11:0] trail_gray_b,
  input  logic [5:0]  pixel,
  input  logic        mask_write,
  input  logic [1:0]  mask_word,
  input  logic [15:0] mask_data,
  input  logic        mark,
  output logic        pending,
  output logic        busy,
  output logic        hit_valid,
  output logic [30:0] hit_data,
  output logic        hit_old,
  input  logic        hit_pop,
  input  logic        hit_stale,
  output logic        ev_hit,
  output logic        ev_drop
);

  // Request synchronizer and pending flag (E0, E1)
  logic request_synced;
  logic pending_seen;
  logic capture;

  eoc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (col_req),
    .q     (request_synced)
  );

  assign pending = (request_synced ^ col_ack) & ~ignore_req;

  // Pending flag as the pair enable register loaded it (E2)
  // The pair gate can already be open for the other column when a request
  // becomes pending. Capture waits for this copy, so col_ack always toggles at
  // E3 and never before the enable register has seen the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
    end else begin
      pending_seen <= pending;
    end
  end

  assign capture = pending & pending_seen;

  // Acknowledge
  // Only rst_all_n clears col_ack, so it keeps its level through a reset of
  // clk_tdc alone and the periphery never sees a false toggle.
  always_ff @(posedge gated_clk or negedge rst_all_n) begin
    if (!rst_all_n) begin
      col_ack <= 1'b0;
    end else if (capture) begin
      col_ack <= ~col_ack;
    end
  end

  // Raw capture (E3)
  // The data registers load on every gated edge without an enable, which
  // saves a multiplexer per bit. Only a stage marked valid is ever used.
  logic        e3_valid;
  logic        e3_drop;
  logic [31:0] e3_lead_phase;
  logic [31:0] e3_trail_phase;
  logic [11:0] e3_lead_gray_a;
  logic [11:0] e3_lead_gray_b;
  logic [11:0] e3_trail_gray_a;
  logic [11:0] e3_trail_gray_b;
  logic [5:0]  e3_pixel;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_drop <= 1'b0;
      e3_lead_phase <= '0;
      e3_trail_phase <= '0;
      e3_lead_gray_a <= '0;
      e3_lead_gray_b <= '0;
      e3_trail_gray_a <= '0;
      e3_trail_gray_b <= '0;
      e3_pixel <= '0;
    end else begin
      e3_valid <= capture;
      e3_drop <= drop_all;
      e3_lead_phase <= lead_phase;
      e3_trail_phase <= trail_phase;
      e3_lead_gray_a <= lead_gray_a;
      e3_lead_gray_b <= lead_gray_b;
      e3_trail_gray_a <= trail_gray_a;
      e3_trail_gray_b <= trail_gray_b;
      e3_pixel <= pixel;
    end
  end

  // Edge times (E4)
  logic [16:0] lead_time;
  logic [16:0] trail_time;

  eoc_edge_time u_lead_time (
    .code       (e3_lead_phase),
    .gray_a     (e3_lead_gray_a),
    .gray_b     (e3_lead_gray_b),
    .split_low  (split_low),
    .split_high (split_high),
    .edge_time  (lead_time)
  );

  eoc_edge_time u_trail_time (
    .code       (e3_trail_phase),
    .gray_a     (e3_trail_gray_a),
    .gray_b     (e3_trail_gray_b),
    .split_low  (split_low),
    .split_high (split_high),
    .edge_time  (trail_time)
  );

  logic        e4_valid;
  logic        e4_drop;
  logic [16:0] e4_lead_time;
  logic [16:0] e4_trail_time;
  logic [5:0]  e4_pixel;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_drop <= 1'b0;
      e4_lead_time <= '0;
      e4_trail_time <= '0;
      e4_pixel <= '0;
    end else begin
      e4_valid <= e3_valid;
      e4_drop <= e3_drop;
      e4_lead_time <= lead_time;
      e4_trail_time <= trail_time;
      e4_pixel <= e3_pixel;
    end
  end

  // Time over threshold (E5)
  logic [11:0] periods;
  logic [7:0]  tot;

  assign periods = 12'((e4_trail_time - e4_lead_time) >> 5);
  assign tot = (periods[11:8] != 4'd0) ? 8'hff : periods[7:0];

  // Pixel mask
  // The check below reads the mask as it stands before this edge's write.
  logic [63:0] mask;
  logic        masked;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (mask_write) begin
      for (int word = 0; word < 4; word++) begin
        if (mask_word == 2'(word)) begin
          mask[16*word +: 16] <= mask_data;
        end
      end
    end
  end

  assign masked = mask[e4_pixel];

  // Hit buffer write or drop
  // A full buffer still takes the hit when the pair arbiter pops on the same
  // edge.
  logic buffer_full;
  logic buffer_push;
  logic hit_drop;

  assign buffer_push = e4_valid & ~e4_drop & ~masked & (~buffer_full | hit_pop);
  assign hit_drop = e4_valid & (e4_drop | (~masked & buffer_full & ~hit_pop));

  eoc_hit_buffer u_hit_buffer (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (buffer_push),
    .push_data  ({e4_pixel, tot, e4_lead_time}),
    .pop        (hit_pop),
    .mark       (mark),
    .full       (buffer_full),
    .head_valid (hit_valid),
    .head_data  (hit_data),
    .head_old   (hit_old)
  );

  // Events
  // A stale pop and a front-end drop never meet: a pop lets a full buffer take
  // the new hit, and the buffer stays empty through the post-reset window.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_hit <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      ev_hit <= buffer_push;
      ev_drop <= hit_drop | (hit_pop & hit_stale);
    end
  end

  stale_pop_alone: assert property (@(posedge gated_clk) hit_pop && hit_stale |-> !hit_drop);

  // Gate request
  // The events need no term here: the edge that clears them was already
  // enabled by e4_valid.
  assign busy = e3_valid | e4_valid | hit_valid;

endmodule
