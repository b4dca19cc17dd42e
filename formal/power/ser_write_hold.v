// A ring write or WALK copy into clk_ser stays presented to the read side
// until the read side's done, so the handshake's acknowledge never returns
// before the write has taken effect. The proof starts from any state. The
// control drops the done from the rule and must fail.
module ser_write_hold (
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
  wire write_valid;
  wire write_done;

  power_ser_write_tap u_tap (
    .clk_tdc     (clk_tdc),
    .clk_ser     (clk_ser),
    .clk_ring    (clk_ring),
    .clk_scan    (clk_scan),
    .rst_tdc_n   (rst_tdc_n),
    .rst_ser_n   (rst_ser_n),
    .rst_ring_n  (rst_ring_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_done  (write_done)
  );

  reg started = 0;

  // Functional mode: no scan shift, and clk_ser at the destination
  always @* begin
    assume (!test_mode && !scan_en);
  end

  always @($global_clock) begin
    started <= 1;
    if (started && $rose(clk_ser) && rst_ser_n && $past(rst_ser_n) && $past(write_valid)) begin
`ifdef CONTROL
      assert (write_valid);
`else
      if (!$past(write_done)) begin
        assert (write_valid);
      end
`endif
    end
  end

endmodule
