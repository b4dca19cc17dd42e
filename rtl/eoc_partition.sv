// Partition of the end-of-column digitizer: COLUMNS columns in pairs, each
// pair with its own SRAM FIFO and clock gate, one read side with the walk
// table, the Gray counts, the pass-through register and the ring node.
module eoc_partition #(
  parameter int COLUMNS = 10
) (
  input  logic                  clk_tdc,
  input  logic                  clk_ser,
  input  logic                  clk_ring,
  input  logic                  clk_scan,
  input  logic                  rst_tdc_n,
  input  logic                  rst_ser_n,
  input  logic                  rst_ring_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic [COLUMNS-1:0]    col_req,
  output logic [COLUMNS-1:0]    col_ack,
  input  logic [32*COLUMNS-1:0] col_lead_phase,
  input  logic [32*COLUMNS-1:0] col_trail_phase,
  input  logic [12*COLUMNS-1:0] col_lead_gray_a,
  input  logic [12*COLUMNS-1:0] col_lead_gray_b,
  input  logic [12*COLUMNS-1:0] col_trail_gray_a,
  input  logic [12*COLUMNS-1:0] col_trail_gray_b,
  input  logic [6*COLUMNS-1:0]  col_pixel,
  output logic [11:0]           gray_a,
  output logic [11:0]           gray_b,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [36:0]           rd_word,
  output logic [3:0]            rd_level,
  output logic [COLUMNS-1:0]    ev_hit,
  output logic [COLUMNS-1:0]    ev_drop,

  input  logic [127:0]          bm_in,
  output logic [127:0]          bm_out,

  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data
);

  localparam int PAIRS = COLUMNS / 2;

  logic                   tdc_root_clk;
  logic                   tdc_balance_clk;
  logic                   tdc_clk;
  logic                   ser_clk;
  logic                   ring_clk;
  logic                   partition_clk;
  logic                   rst_all_n;
  logic                   ser_running;
  logic                   tdc_running;

  logic                   ignore_req;
  logic                   drop_all;
  logic                   mark_load;
  logic                   mark_toggle;
  logic [11:0]            count_a;
  logic                   mark_event;
  logic [5:0]             split_low;
  logic [5:0]             split_high;

  logic [PAIRS-1:0]       enable_next;
  logic                   partition_enable;
  logic [PAIRS-1:0]       mask_request;
  logic [PAIRS-1:0]       mask_done;
  logic                   mask_column;
  logic [1:0]             mask_word;
  logic [15:0]            mask_data;
  logic [COLUMNS-1:0]     front_hit;
  logic [COLUMNS-1:0]     front_drop;
  logic [COLUMNS-1:0]     stale_strobe;

  logic [9*PAIRS-1:0]     occupancy;
  logic [PAIRS-1:0]       old_words;
  logic [PAIRS-1:0]       read;
  logic [32*PAIRS-1:0]    read_data;
  logic [5*COLUMNS-1:0]   stale_gray;

  logic                   tdc_write_valid;
  logic [15:0]            tdc_write_address;
  logic [15:0]            tdc_write_data;
  logic                   tdc_write_done;
  logic                   ser_write_valid;
  logic [15:0]            ser_write_address;
  logic [15:0]            ser_write_data;
  logic                   ser_write_done;
  logic                   ser_clearing;

  // Test clock muxes
  eoc_clock_mux u_tdc_clock_mux (
    .functional_clk (clk_tdc),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (tdc_root_clk)
  );

  eoc_clock_mux u_ser_clock_mux (
    .functional_clk (clk_ser),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (ser_clk)
  );

  eoc_clock_mux u_ring_clock_mux (
    .functional_clk (clk_ring),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (ring_clk)
  );

  // Ungated clk_tdc branch
  // Two gates that never close stand where the partition gate and a pair gate
  // stand on the gated branch, so that both branches are built of the same
  // cells and keep one latency at the slow and the fast corner alike.
  eoc_clock_gate u_balance_gate (
    .clk         (tdc_root_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (tdc_balance_clk)
  );

  eoc_clock_gate u_balance_pair_gate (
    .clk         (tdc_balance_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (tdc_clk)
  );

  assign scan_out = 8'd0;

  // Resets
  // col_ack is cleared only while all three domains are in reset.
  assign rst_all_n = rst_tdc_n || rst_ser_n || rst_ring_n;

  eoc_sync u_ser_reset_sync (
    .clk   (tdc_clk),
    .rst_n (rst_tdc_n),
    .d     (rst_ser_n),
    .q     (ser_running)
  );

  eoc_sync u_tdc_reset_sync (
    .clk   (ser_clk),
    .rst_n (rst_ser_n),
    .d     (rst_tdc_n),
    .q     (tdc_running)
  );

  // Gray counts and post-reset sequence
  eoc_timebase u_timebase (
    .clk         (tdc_clk),
    .rst_n       (rst_tdc_n),
    .test_mode   (test_mode),
    .ser_running (ser_running),
    .count       (count_a),
    .gray_a      (gray_a),
    .gray_b      (gray_b),
    .ignore_req  (ignore_req),
    .drop_all    (drop_all),
    .mark_load   (mark_load),
    .mark_toggle (mark_toggle)
  );

  // Partition clock gate
  // Loaded on the same edge as the pair enable registers, so it is open
  // whenever any pair gate below it is.
  always_ff @(posedge tdc_clk or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      partition_enable <= 1'b0;
    end else begin
      partition_enable <= |enable_next;
    end
  end

  eoc_clock_gate u_clock_gate (
    .clk         (tdc_root_clk),
    .enable      (partition_enable),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  // Column pairs
  for (genvar n = 0; n < PAIRS; n++) begin : g_pair
    eoc_pair u_pair (
      .clk           (tdc_clk),
      .partition_clk (partition_clk),
      .rst_n         (rst_tdc_n),
      .rst_all_n     (rst_all_n),
      .scan_en       (scan_en),
      .ser_running   (ser_running),
      .ignore_req    (ignore_req),
      .drop_all      (drop_all),
      .split_low     (split_low),
      .split_high    (split_high),
      .col_req       (col_req[2*n +: 2]),
      .col_ack       (col_ack[2*n +: 2]),
      .lead_phase    (col_lead_phase[64*n +: 64]),
      .trail_phase   (col_trail_phase[64*n +: 64]),
      .lead_gray_a   (col_lead_gray_a[24*n +: 24]),
      .lead_gray_b   (col_lead_gray_b[24*n +: 24]),
      .trail_gray_a  (col_trail_gray_a[24*n +: 24]),
      .trail_gray_b  (col_trail_gray_b[24*n +: 24]),
      .pixel         (col_pixel[12*n +: 12]),
      .mask_request  (mask_request[n]),
      .mask_column   (mask_column),
      .mask_word     (mask_word),
      .mask_data     (mask_data),
      .mask_done     (mask_done[n]),
      .enable_next   (enable_next[n]),
      .mark_load     (mark_load),
      .count_a       (count_a),
      .ev_hit        (front_hit[2*n +: 2]),
      .ev_drop       (front_drop[2*n +: 2]),
      .ser_clk       (ser_clk),
      .ser_rst_n     (rst_ser_n),
      .tdc_running   (tdc_running),
      .mark_event    (mark_event),
      .read          (read[n]),
      .occupancy     (occupancy[9*n +: 9]),
      .old_words     (old_words[n]),
      .read_data     (read_data[32*n +: 32])
    );
  end

  // Split taps and mask writes
  eoc_tdc_registers #(
    .COLUMNS (COLUMNS)
  ) u_tdc_registers (
    .clk           (tdc_clk),
    .rst_n         (rst_tdc_n),
    .write_valid   (tdc_write_valid),
    .write_address (tdc_write_address),
    .write_data    (tdc_write_data),
    .write_done    (tdc_write_done),
    .split_low     (split_low),
    .split_high    (split_high),
    .mask_request  (mask_request),
    .mask_done     (mask_done),
    .mask_column   (mask_column),
    .mask_word     (mask_word),
    .mask_data     (mask_data)
  );

  // Read side
  eoc_read_side #(
    .COLUMNS (COLUMNS)
  ) u_read_side (
    .clk               (ser_clk),
    .rst_n             (rst_ser_n),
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

  // Events
  for (genvar c = 0; c < COLUMNS; c++) begin : g_stale
    eoc_stale_drops u_stale_drops (
      .clk         (tdc_clk),
      .rst_n       (rst_tdc_n),
      .ser_running (ser_running),
      .count_gray  (stale_gray[5*c +: 5]),
      .front_drop  (front_drop[c]),
      .strobe      (stale_strobe[c])
    );
  end

  always_ff @(posedge tdc_clk or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      ev_hit  <= '0;
      ev_drop <= '0;
    end else begin
      ev_hit  <= front_hit;
      ev_drop <= front_drop | stale_strobe;
    end
  end

  // Pass-through
  always_ff @(posedge tdc_clk or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      bm_out <= 128'd0;
    end else begin
      bm_out <= bm_in;
    end
  end

  // Ring node
  eoc_ring_partition #(
    .COLUMNS (COLUMNS)
  ) u_ring (
    .clk_ring          (ring_clk),
    .rst_ring_n        (rst_ring_n),
    .clk_tdc           (tdc_clk),
    .rst_tdc_n         (rst_tdc_n),
    .clk_ser           (ser_clk),
    .rst_ser_n         (rst_ser_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .tdc_write_valid   (tdc_write_valid),
    .tdc_write_address (tdc_write_address),
    .tdc_write_data    (tdc_write_data),
    .tdc_write_done    (tdc_write_done),
    .ser_write_valid   (ser_write_valid),
    .ser_write_address (ser_write_address),
    .ser_write_data    (ser_write_data),
    .ser_write_done    (ser_write_done),
    .ser_clearing      (ser_clearing)
  );

endmodule
