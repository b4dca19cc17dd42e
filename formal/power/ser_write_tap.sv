// eoc_partition with the clk_ser write handshake's valid and the read side's
// done brought out
module power_ser_write_tap (
  input  logic clk_tdc,
  input  logic clk_ser,
  input  logic clk_ring,
  input  logic clk_scan,
  input  logic rst_tdc_n,
  input  logic rst_ser_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  input  logic scan_en,

  output logic write_valid,
  output logic write_done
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

  assign write_valid = u_partition.u_ring.ser_write_valid;
  assign write_done = u_partition.u_read_side.ser_write_done;

endmodule
