// Bank gates of the top, one group of them per proof (the .sby file defines
// which), on a model in which those gates stay open.
module top_banks (
  input clk_tdc,
  input clk_ser,
  input clk_ring,
  input clk_scan,
  input rst_tdc_n,
  input rst_ser_n,
  input rst_ring_n,
  input test_mode,
  input scan_en
);
  localparam LANES = 2;
  localparam GROUPS = 4;
  localparam COLUMNS = 10;

  wire                         lane_clock;
  wire                         lane_reset_n;
  wire [LANES-1:0]             head_enable;
  wire [40*LANES-1:0]          head_bank;
  wire [LANES-1:0]             tail_enable;
  wire [40*LANES-1:0]          tail_bank;
  wire                         snapshot_clock;
  wire                         snapshot_reset_n;
  wire                         snapshot_enable;
  wire [30:0]                  snapshot_bank;
  wire [GROUPS-1:0]            group_clock;
  wire                         group_reset_n;
  wire [GROUPS*COLUMNS-1:0]    hit_enable;
  wire [24*GROUPS*COLUMNS-1:0] hit_bank;
  wire [GROUPS*COLUMNS-1:0]    drop_enable;
  wire [24*GROUPS*COLUMNS-1:0] drop_bank;
  wire [GROUPS-1:0]            copy_enable;
  wire [24*GROUPS-1:0]         copy_bank;

  power_top_tap u_tap (
    .clk_tdc          (clk_tdc),
    .clk_ser          (clk_ser),
    .clk_ring         (clk_ring),
    .clk_scan         (clk_scan),
    .rst_tdc_n        (rst_tdc_n),
    .rst_ser_n        (rst_ser_n),
    .rst_ring_n       (rst_ring_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lane_clock       (lane_clock),
    .lane_reset_n     (lane_reset_n),
    .head_enable      (head_enable),
    .head_bank        (head_bank),
    .tail_enable      (tail_enable),
    .tail_bank        (tail_bank),
    .snapshot_clock   (snapshot_clock),
    .snapshot_reset_n (snapshot_reset_n),
    .snapshot_enable  (snapshot_enable),
    .snapshot_bank    (snapshot_bank),
    .group_clock      (group_clock),
    .group_reset_n    (group_reset_n),
    .hit_enable       (hit_enable),
    .hit_bank         (hit_bank),
    .drop_enable      (drop_enable),
    .drop_bank        (drop_bank),
    .copy_enable      (copy_enable),
    .copy_bank        (copy_bank)
  );

  // Power-up with all three resets low, functional mode throughout. The
  // control starts from any state, as the partition's controls do.
`ifndef CONTROL
  initial assume (!rst_tdc_n && !rst_ser_n && !rst_ring_n);
`endif
  always @* assume (!test_mode && !scan_en);

  genvar i;

`ifdef LANES
  for (i = 0; i < LANES; i = i + 1) begin : g_lane
    gate_check #(.WIDTH (40)) u_head (
      .clock (lane_clock), .reset_n (lane_reset_n), .enable (head_enable[i]), .bank (head_bank[40*i +: 40]));
    gate_check #(.WIDTH (40)) u_tail (
      .clock (lane_clock), .reset_n (lane_reset_n), .enable (tail_enable[i]), .bank (tail_bank[40*i +: 40]));
  end
`endif

`ifdef SNAPSHOT
  gate_check #(.WIDTH (31)) u_check (
    .clock (snapshot_clock), .reset_n (snapshot_reset_n), .enable (snapshot_enable), .bank (snapshot_bank));
`endif

`ifdef COUNTERS
  for (i = 0; i < GROUPS*COLUMNS; i = i + 1) begin : g_counter
    gate_check #(.WIDTH (24)) u_hit (
      .clock (group_clock[i/COLUMNS]), .reset_n (group_reset_n), .enable (hit_enable[i]), .bank (hit_bank[24*i +: 24]));
    gate_check #(.WIDTH (24)) u_drop (
      .clock (group_clock[i/COLUMNS]), .reset_n (group_reset_n), .enable (drop_enable[i]), .bank (drop_bank[24*i +: 24]));
  end
`endif

`ifdef COUNTER_COPY
  for (i = 0; i < GROUPS; i = i + 1) begin : g_copy
    gate_check #(.WIDTH (24)) u_check (
      .clock (group_clock[i]), .reset_n (group_reset_n), .enable (copy_enable[i]), .bank (copy_bank[24*i +: 24]));
  end
`endif

endmodule
