// The ring's clk_tdc request synchronizer reads 0 in all three stages while
// rst_tdc_n is low, so the destination leaves reset with no request pending.
// The proof starts from any state. The control also asks for 0 in the step
// before the reset falls and must fail.
module request_reset (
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
  wire [2:0] stages;

  power_request_tap u_tap (
    .clk_tdc    (clk_tdc),
    .clk_ser    (clk_ser),
    .clk_ring   (clk_ring),
    .clk_scan   (clk_scan),
    .rst_tdc_n  (rst_tdc_n),
    .rst_ser_n  (rst_ser_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .stages     (stages)
  );

  always @* begin
    if (!rst_tdc_n) begin
      assert (stages == 3'b000);
    end
  end

`ifdef CONTROL
  reg started = 0;

  always @($global_clock) begin
    started <= 1;
    if (started && $fell(rst_tdc_n)) begin
      assert ($past(stages) == 3'b000);
    end
  end
`endif

endmodule
