// eoc_partition with every clock gate's intended clock, enable and gated
// clock brought out, each taken from the nets in the gate's parent rather
// than from the gate's pins, so that a gate wired to the wrong net is seen.
module power_clock_tap #(
  parameter int PAIRS = 5,
  parameter int GATES = 15 + 4*PAIRS
) (
  input  logic             clk_tdc,
  input  logic             clk_ser,
  input  logic             clk_ring,
  input  logic             clk_scan,
  input  logic             rst_tdc_n,
  input  logic             rst_ser_n,
  input  logic             rst_ring_n,
  input  logic             test_mode,
  input  logic             scan_en,

  output logic [GATES-1:0] clock,
  output logic [GATES-1:0] enable,
  output logic [GATES-1:0] gated
);

  eoc_partition u_partition (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Read side
  for (genvar i = 0; i < 3; i++) begin : g_skid
    assign clock[i] = u_partition.u_read_side.clk;
    assign enable[i] = u_partition.u_read_side.skid_open[i];
    assign gated[i] = u_partition.u_read_side.skid_clk[i];
  end

  assign clock[3] = u_partition.u_read_side.clk;
  assign enable[3] = u_partition.u_read_side.word_open;
  assign gated[3] = u_partition.u_read_side.word_clk;

  assign clock[4] = u_partition.u_read_side.clk;
  assign enable[4] = u_partition.u_read_side.stale_open;
  assign gated[4] = u_partition.u_read_side.stale_clk;

  assign clock[5] = u_partition.u_read_side.clk;
  assign enable[5] = u_partition.u_read_side.passed_open;
  assign gated[5] = u_partition.u_read_side.passed_clk;

  assign clock[6] = u_partition.u_read_side.clk;
  assign enable[6] = u_partition.u_read_side.write_open;
  assign gated[6] = u_partition.u_read_side.write_clk;

  // clk_tdc branches of the partition
  assign clock[7] = u_partition.tdc_root_clk;
  assign enable[7] = 1'b1;
  assign gated[7] = u_partition.tdc_balance_clk;

  assign clock[8] = u_partition.tdc_balance_clk;
  assign enable[8] = 1'b1;
  assign gated[8] = u_partition.tdc_clk;

  assign clock[9] = u_partition.tdc_root_clk;
  assign enable[9] = u_partition.partition_open;
  assign gated[9] = u_partition.partition_clk;

  assign clock[10] = u_partition.tdc_balance_clk;
  assign enable[10] = u_partition.register_active;
  assign gated[10] = u_partition.register_clk;

  assign clock[11] = u_partition.tdc_balance_clk;
  assign enable[11] = u_partition.drops_open;
  assign gated[11] = u_partition.drops_clk;

  // Ring handshakes
  assign clock[12] = u_partition.u_ring.clk_tdc;
  assign enable[12] = 1'b1;
  assign gated[12] = u_partition.u_ring.tdc_clk;

  assign clock[13] = u_partition.u_ring.clk_tdc;
  assign enable[13] = u_partition.u_ring.tdc_capture;
  assign gated[13] = u_partition.u_ring.tdc_payload_clk;

  assign clock[14] = u_partition.u_ring.clk_ser;
  assign enable[14] = u_partition.u_ring.ser_capture;
  assign gated[14] = u_partition.u_ring.ser_payload_clk;

  // Pairs: pair gate, mark, pointer, ahead
  for (genvar n = 0; n < PAIRS; n++) begin : g_pair
    assign clock[15 + 4*n] = u_partition.g_pair[n].u_pair.partition_clk;
    assign enable[15 + 4*n] = u_partition.g_pair[n].u_pair.enable;
    assign gated[15 + 4*n] = u_partition.g_pair[n].u_pair.gated_clk;

    assign clock[16 + 4*n] = u_partition.g_pair[n].u_pair.partition_clk;
    assign enable[16 + 4*n] = u_partition.g_pair[n].u_pair.mark_open;
    assign gated[16 + 4*n] = u_partition.g_pair[n].u_pair.mark_clk;

    assign clock[17 + 4*n] = u_partition.g_pair[n].u_pair.ser_clk;
    assign enable[17 + 4*n] = u_partition.g_pair[n].u_pair.pointer_open;
    assign gated[17 + 4*n] = u_partition.g_pair[n].u_pair.pointer_clk;

    assign clock[18 + 4*n] = u_partition.g_pair[n].u_pair.ser_clk;
    assign enable[18 + 4*n] = u_partition.g_pair[n].u_pair.ahead_open;
    assign gated[18 + 4*n] = u_partition.g_pair[n].u_pair.ahead_clk;
  end

endmodule
