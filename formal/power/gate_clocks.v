// Every clock gate of the partition, with the kit's cell as its function: on
// every rising edge of the gate's clock with the enable high in the step
// before, the gated clock rises. The bank proofs take these gates as always
// open, and with this proof the open model holds for the real cells too.
module gate_clocks (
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
  localparam PAIRS = 5;
  localparam GATES = 15 + 4*PAIRS;

  wire [GATES-1:0] clock;
  wire [GATES-1:0] enable;
  wire [GATES-1:0] gated;

  power_clock_tap u_tap (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clock      (clock),
    .enable     (enable),
    .gated      (gated)
  );

  genvar i;

  for (i = 0; i < GATES; i = i + 1) begin : g_gate
    gate_pulse u_check (.clock (clock[i]), .enable (enable[i]), .gated (gated[i]));
  end

endmodule

// The control asks for a pulse on every edge, closed gate or not, and must fail
module gate_pulse (
  input clock,
  input enable,
  input gated
);
  reg started = 0;

  always @($global_clock) begin
    started <= 1;
`ifdef CONTROL
    if (started && $rose(clock)) begin
`else
    if (started && $rose(clock) && $past(enable)) begin
`endif
      assert (gated && !$past(gated));
    end
  end
endmodule
