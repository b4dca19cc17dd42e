// eoc_top with the clocks, resets and mode as ports and the snapshot
// sequence of the counters brought out. Every other input is left open and
// is free in the proofs.
module top_tap (
  input  logic       clk_tdc,
  input  logic       clk_ser,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       rst_tdc_n,
  input  logic       rst_ser_n,
  input  logic       rst_ring_n,
  input  logic       test_mode,

  output logic       counters_clock,
  output logic       counters_reset_n,
  output logic       accept,
  output logic [3:0] index_column,
  output logic [3:0] column,
  output logic [3:0] request
);

  eoc_top u_top (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode)
  );

  // Snapshot sequence of the counters
  assign counters_clock = u_top.u_counters.clk;
  assign counters_reset_n = u_top.u_counters.rst_n;
  assign accept = u_top.u_counters.accept;
  assign index_column = u_top.u_counters.index_column;
  assign column = u_top.u_counters.column;
  assign request = u_top.u_counters.request;

endmodule
