// eoc_partition with the clocks, resets and mode as ports and the nodes that
// the partition proofs watch brought out. Every other input is left open and
// is free in the proofs.
module partition_tap (
  input  logic       clk_tdc,
  input  logic       clk_ser,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       rst_tdc_n,
  input  logic       rst_ser_n,
  input  logic       rst_ring_n,
  input  logic       test_mode,

  output logic       walk_write_now,
  output logic [1:0] walk_state,
  output logic       r1_valid,
  output logic       clearing,

  output logic       request_clock,
  output logic       request_reset_n,
  output logic       request,
  output logic       request_stage1
);

  eoc_partition u_partition (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode)
  );

  // Read side's walk write
  assign walk_write_now = u_partition.u_read_side.walk_write_now;
  assign walk_state = u_partition.u_read_side.state;
  assign r1_valid = u_partition.u_read_side.r1_valid;
  assign clearing = u_partition.u_read_side.clearing;

  // Request synchronizer of the clk_tdc register handshake
  assign request_clock = u_partition.u_ring.u_tdc_destination.u_request_sync.clk;
  assign request_reset_n = u_partition.u_ring.u_tdc_destination.u_request_sync.rst_n;
  assign request = u_partition.u_ring.u_tdc_destination.u_request_sync.d;
  assign request_stage1 = u_partition.u_ring.u_tdc_destination.u_request_sync.stage1;

endmodule
