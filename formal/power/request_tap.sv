// eoc_partition with the three stages of the ring's clk_tdc request
// synchronizer brought out
module power_request_tap (
  input  logic       clk_tdc,
  input  logic       clk_ser,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       rst_tdc_n,
  input  logic       rst_ser_n,
  input  logic       rst_ring_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic [2:0] stages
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

  assign stages = {u_partition.u_ring.u_tdc_destination.u_request_sync.stage3,
                   u_partition.u_ring.u_tdc_destination.u_request_sync.stage2,
                   u_partition.u_ring.u_tdc_destination.u_request_sync.stage1};

endmodule
