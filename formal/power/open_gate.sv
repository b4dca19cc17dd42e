// A clock gate taken as always open. The proofs give this type to the bank
// gates, so that the registers behind them load on every edge as in 1.3.
module eoc_clock_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
